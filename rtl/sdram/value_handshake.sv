// Multi-bit value carried to another clock by a request and acknowledge handshake.
module value_handshake #(
  parameter int WIDTH = 24,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_value,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_value
);

  // Both sides stay in reset until both resets have been seen, so a toggle
  // left over from before a one-sided reset never releases a stale value.
  logic src_side_rst_n;
  logic dst_side_rst_n;

  reset_sync sync_src_reset (.clk(src_clk), .arst_n(src_rst_n & dst_rst_n), .rst_n(src_side_rst_n));
  reset_sync sync_dst_reset (.clk(dst_clk), .arst_n(src_rst_n & dst_rst_n), .rst_n(dst_side_rst_n));

  // SOURCE
  logic             request;
  logic             acknowledge;
  logic             acknowledge_in_src;
  logic [WIDTH-1:0] held;

  sync_bits #(.WIDTH(1)) sync_acknowledge (
    .clk(src_clk), .rst_n(src_side_rst_n), .d(acknowledge), .q(acknowledge_in_src)
  );

  always_ff @(posedge src_clk or negedge src_side_rst_n) begin
    if (!src_side_rst_n) begin
      request <= 1'b0;
      held <= RESET_VALUE;
    end else if (acknowledge_in_src == request) begin
      held <= src_value;
      request <= ~request;
    end
  end

  // DESTINATION
  // held is stable from the request toggle until the acknowledge returns.
  logic request_in_dst;

  sync_bits #(.WIDTH(1)) sync_request (
    .clk(dst_clk), .rst_n(dst_side_rst_n), .d(request), .q(request_in_dst)
  );

  always_ff @(posedge dst_clk or negedge dst_side_rst_n) begin
    if (!dst_side_rst_n) begin
      acknowledge <= 1'b0;
      dst_value <= RESET_VALUE;
    end else if (request_in_dst != acknowledge) begin
      acknowledge <= request_in_dst;
      dst_value <= held;
    end
  end

endmodule
