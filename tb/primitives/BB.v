// Behavioural ECP5 bidirectional pad, driven while T is low.
`timescale 1ns / 1ps
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
