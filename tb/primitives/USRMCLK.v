// Behavioural ECP5 configuration clock access, MCLK exposed for a flash model.
`timescale 1ns / 1ps
module USRMCLK (
  input USRMCLKI,
  input USRMCLKTS
);

  wire mclk = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
