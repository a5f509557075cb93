// Distributed-RAM FIFO with a two-entry registered head.
module finder_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [WIDTH-1:0]    in_data,
  output logic                head_valid,
  output logic [WIDTH-1:0]    head_data,
  input  logic                pop,
  output logic [ADDR_WIDTH:0] fill
);

  logic             fifo_valid;
  logic             fifo_ready;
  logic [WIDTH-1:0] fifo_data;
  logic [1:0]       count;
  logic [1:0]       kept;
  logic             take;
  logic [WIDTH-1:0] spare;

  sync_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) fifo (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(fifo_valid),
    .out_ready(fifo_ready),
    .out_data(fifo_data),
    .fill(fill)
  );

  // The FIFO is read on the registered count alone, so a pop does not reach
  // the read pointer in the same cycle.
  assign fifo_ready = count != 2'd2;
  assign take = fifo_ready && fifo_valid;
  assign kept = count - 2'(pop);
  assign head_valid = count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) count <= '0;
    else count <= kept + 2'(take);
  end

  always_ff @(posedge clk) begin
    if (kept == 2'd0) head_data <= fifo_data;
    else if (pop) head_data <= spare;
    if (kept == 2'd1) spare <= fifo_data;
  end

endmodule
