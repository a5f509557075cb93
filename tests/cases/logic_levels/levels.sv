// Two clocks with parity trees of known depth for flow/logic_levels.py.
module levels (
  input  logic        clk_wide,
  input  logic        clk_narrow,
  input  logic [1023:0] wide_in,
  input  logic [15:0] narrow_in,
  output logic        wide_parity,
  output logic        narrow_parity
);
  logic [1023:0] wide_q;
  logic [15:0] narrow_q;

  // 1,024 inputs need at least five LUT4 levels
  always_ff @(posedge clk_wide) begin
    wide_q <= wide_in;
    wide_parity <= ^wide_q;
  end

  // 16 inputs need two
  always_ff @(posedge clk_narrow) begin
    narrow_q <= narrow_in;
    narrow_parity <= ^narrow_q;
  end
endmodule
