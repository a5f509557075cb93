// Behavioural ECP5 input DDR register, rising-edge sample on Q0.
`timescale 1ns / 1ps
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output reg Q0,
  output reg Q1
);

  reg rise_sample;
  reg fall_sample;

  always @(posedge SCLK or posedge RST)
    if (RST) rise_sample <= 1'b0;
    else rise_sample <= D;

  always @(negedge SCLK or posedge RST)
    if (RST) fall_sample <= 1'b0;
    else fall_sample <= D;

  // Both halves of one clock period leave together on the next rising edge
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_sample;
      Q1 <= fall_sample;
    end

endmodule
