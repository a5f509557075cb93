// Behavioural ECP5 output DDR register, D0 in the high half of SCLK.
`timescale 1ns / 1ps
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  reg high_half;
  reg low_half;
  reg low_held;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      high_half <= 1'b0;
      low_half <= 1'b0;
    end else begin
      high_half <= D0;
      low_half <= D1;
    end

  // Hold D1 through the low half so a late D1 change cannot glitch Q
  always @(negedge SCLK or posedge RST)
    if (RST) low_held <= 1'b0;
    else low_held <= low_half;

  assign Q = SCLK ? high_half : low_held;

endmodule
