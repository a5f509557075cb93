// Request and acknowledge crossing for one register access at a time.
module eth_handshake #(
  parameter int REQUEST_WIDTH = 57,
  parameter int RESPONSE_WIDTH = 33
) (
  input  logic                      src_clk,
  input  logic                      src_rst_n,
  input  logic                      dst_clk,
  input  logic                      dst_rst_n,

  output logic                      src_up,       // crossing out of reset on the source side
  input  logic                      src_start,    // taken when src_up and not src_busy
  input  logic [REQUEST_WIDTH-1:0]  src_request,
  output logic                      src_busy,
  output logic                      src_done,
  output logic [RESPONSE_WIDTH-1:0] src_response,

  output logic                      dst_valid,    // held until dst_done
  output logic [REQUEST_WIDTH-1:0]  dst_request,
  input  logic                      dst_done,
  input  logic [RESPONSE_WIDTH-1:0] dst_response
);

  // RESETS
  // Both sides restart together whenever either domain is reset, so a stale
  // toggle can never look like a new request.
  logic dst_up;
  logic src_toggle;
  logic ack_in_src;
  logic dst_toggle;
  logic request_in_dst;
  logic [REQUEST_WIDTH-1:0]  dst_request_hold;
  logic [RESPONSE_WIDTH-1:0] response_hold;

  logic src_rst_cross_n;

  reset_sync src_reset (.clk(src_clk), .arst_n(src_rst_n & dst_rst_n), .rst_n(src_rst_cross_n));
  reset_sync dst_reset (.clk(dst_clk), .arst_n(src_rst_n & dst_rst_n), .rst_n(dst_up));

  always_ff @(posedge src_clk or negedge src_rst_cross_n) begin
    if (!src_rst_cross_n) src_up <= 1'b0;
    else src_up <= 1'b1;
  end

  // SOURCE SIDE

  sync_bits #(.WIDTH(1)) sync_ack (.clk(src_clk), .rst_n(src_rst_cross_n), .d(dst_toggle), .q(ack_in_src));

  always_ff @(posedge src_clk or negedge src_rst_cross_n) begin
    if (!src_rst_cross_n) begin
      src_toggle <= 1'b0;
      src_busy <= 1'b0;
      src_done <= 1'b0;
      dst_request_hold <= '0;
      src_response <= '0;
    end else begin
      src_done <= 1'b0;
      if (!src_busy && src_start) begin
        src_toggle <= ~src_toggle;
        src_busy <= 1'b1;
        dst_request_hold <= src_request;
      end else if (src_busy && ack_in_src == src_toggle) begin
        src_busy <= 1'b0;
        src_done <= 1'b1;
        src_response <= response_hold;
      end
    end
  end

  // DESTINATION SIDE
  // The request word is held in the source domain and read only after the
  // toggle has passed the synchronizer, so it is stable when sampled.
  sync_bits #(.WIDTH(1)) sync_request (.clk(dst_clk), .rst_n(dst_up), .d(src_toggle), .q(request_in_dst));

  assign dst_valid = dst_up && request_in_dst != dst_toggle;
  assign dst_request = dst_request_hold;

  always_ff @(posedge dst_clk or negedge dst_up) begin
    if (!dst_up) begin
      dst_toggle <= 1'b0;
      response_hold <= '0;
    end else if (dst_valid && dst_done) begin
      dst_toggle <= ~dst_toggle;
      response_hold <= dst_response;
    end
  end

endmodule
