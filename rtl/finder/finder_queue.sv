// Distributed-RAM FIFO with a registered head.
module finder_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic             fifo_valid;
  logic             fifo_ready;
  logic [WIDTH-1:0] fifo_data;

  sync_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) fifo (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(fifo_valid),
    .out_ready(fifo_ready),
    .out_data(fifo_data),
    .fill()
  );

  assign fifo_ready = !head_valid || pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) head_valid <= 1'b0;
    else if (fifo_ready) head_valid <= fifo_valid;
  end

  always_ff @(posedge clk) begin
    if (fifo_ready && fifo_valid) head_data <= fifo_data;
  end

endmodule
