// Single-clock first-word-fall-through FIFO.
module sync_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [WIDTH-1:0]    in_data,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [WIDTH-1:0]    out_data,
  output logic [ADDR_WIDTH:0] fill
);

  logic [WIDTH-1:0] mem [DEPTH];
  logic [ADDR_WIDTH:0] write_ptr;
  logic [ADDR_WIDTH:0] read_ptr;

  assign fill = write_ptr - read_ptr;
  assign in_ready = fill != (ADDR_WIDTH+1)'(DEPTH) && rst_n;
  assign out_valid = fill != '0;
  assign out_data = mem[read_ptr[ADDR_WIDTH-1:0]];

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) mem[write_ptr[ADDR_WIDTH-1:0]] <= in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (in_valid && in_ready) write_ptr <= write_ptr + 1'b1;
      if (out_valid && out_ready) read_ptr <= read_ptr + 1'b1;
    end
  end

endmodule
