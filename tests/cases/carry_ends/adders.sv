// Adders, counters and compares of odd and even widths for flow/carry_ends.py.
module adders (
  input  logic [9:0]  a, b,
  input  logic [8:0]  c, d,
  input  logic [15:0] e, f,
  input  logic [6:0]  g,
  input  logic        subtract,
  output logic        a_below,
  output logic        c_not_below,
  output logic        signed_below,
  output logic [9:0]  sum,
  output logic [8:0]  difference,
  output logic [15:0] next,
  output logic [6:0]  previous,
  output logic [16:0] wide,
  output logic [15:0] either,
  output logic        offset_five
);
  assign a_below = a < b;
  assign c_not_below = c >= d;
  assign signed_below = $signed(e) < $signed(f);
  assign sum = a + b;
  assign difference = c - d;
  assign next = e + 1'b1;
  assign previous = g - 1'b1;
  assign wide = e + f;
  assign either = subtract ? e - f : e + f;
  assign offset_five = (e - f) == 16'd5;
endmodule
