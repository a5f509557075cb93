// Register access from the control domain into another clock domain by request and acknowledge toggles.
module register_crossing (
  input  logic        src_clk,
  input  logic        src_rst_n,
  input  logic        src_req,
  input  logic [23:0] src_addr,
  input  logic        src_write,
  input  logic [31:0] src_wdata,
  output logic        src_ack,
  output logic [31:0] src_rdata,
  output logic        src_error,

  input  logic        dst_clk,
  input  logic        dst_rst_n,
  output logic        dst_req,
  output logic [23:0] dst_addr,
  output logic        dst_write,
  output logic [31:0] dst_wdata,
  input  logic        dst_ack,
  input  logic [31:0] dst_rdata,
  input  logic        dst_error
);

  // RESET HANDSHAKE
  // Both sides reset together when either domain resets, so a toggle left
  // over from an aborted access is never taken for a new request.
  logic src_side_rst_n;
  logic dst_side_rst_n;

  reset_sync src_reset (.clk(src_clk), .arst_n(src_rst_n & dst_rst_n), .rst_n(src_side_rst_n));
  reset_sync dst_reset (.clk(dst_clk), .arst_n(src_rst_n & dst_rst_n), .rst_n(dst_side_rst_n));

  // SOURCE SIDE
  // Address and data stay in these registers until the acknowledge returns,
  // so the destination reads them only while they are stable.
  logic [23:0] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        request_toggle;
  logic        ack_toggle;
  logic        ack_toggle_seen;
  logic        ack_toggle_sync;
  logic        busy;
  logic [31:0] reply_rdata;
  logic        reply_error;

  sync_bits #(.WIDTH(1)) sync_ack (
    .clk(src_clk), .rst_n(src_side_rst_n), .d(ack_toggle), .q(ack_toggle_sync)
  );

  logic src_side_up;

  always_ff @(posedge src_clk or negedge src_side_rst_n) begin
    if (!src_side_rst_n) src_side_up <= 1'b0;
    else src_side_up <= 1'b1;
  end

  // A request that finds the other domain in reset or a request still in
  // flight is refused with an error in the next cycle.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_ack <= 1'b0;
      src_error <= 1'b0;
      src_rdata <= '0;
    end else begin
      src_ack <= 1'b0;
      if (src_req && (!src_side_up || busy)) begin
        src_ack <= 1'b1;
        src_error <= 1'b1;
        src_rdata <= '0;
      end else if (busy && ack_toggle_sync != ack_toggle_seen) begin
        src_ack <= 1'b1;
        src_error <= reply_error;
        src_rdata <= reply_rdata;
      end
    end
  end

  always_ff @(posedge src_clk or negedge src_side_rst_n) begin
    if (!src_side_rst_n) begin
      hold_addr <= '0;
      hold_write <= 1'b0;
      hold_wdata <= '0;
      request_toggle <= 1'b0;
      ack_toggle_seen <= 1'b0;
      busy <= 1'b0;
    end else if (!busy && src_req) begin
      hold_addr <= src_addr;
      hold_write <= src_write;
      hold_wdata <= src_wdata;
      request_toggle <= !request_toggle;
      busy <= 1'b1;
    end else if (busy && ack_toggle_sync != ack_toggle_seen) begin
      ack_toggle_seen <= ack_toggle_sync;
      busy <= 1'b0;
    end
  end

  // DESTINATION SIDE
  logic request_toggle_sync;
  logic request_toggle_seen;
  logic active;

  sync_bits #(.WIDTH(1)) sync_request (
    .clk(dst_clk), .rst_n(dst_side_rst_n), .d(request_toggle), .q(request_toggle_sync)
  );

  assign dst_addr = hold_addr;
  assign dst_write = hold_write;
  assign dst_wdata = hold_wdata;

  always_ff @(posedge dst_clk or negedge dst_side_rst_n) begin
    if (!dst_side_rst_n) begin
      request_toggle_seen <= 1'b0;
      active <= 1'b0;
      dst_req <= 1'b0;
      ack_toggle <= 1'b0;
      reply_rdata <= '0;
      reply_error <= 1'b0;
    end else begin
      dst_req <= 1'b0;
      if (!active && request_toggle_sync != request_toggle_seen) begin
        request_toggle_seen <= request_toggle_sync;
        active <= 1'b1;
        dst_req <= 1'b1;
      end else if (active && dst_ack) begin
        reply_rdata <= dst_rdata;
        reply_error <= dst_error;
        ack_toggle <= !ack_toggle;
        active <= 1'b0;
      end
    end
  end

endmodule
