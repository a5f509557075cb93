// Shift register whose clock can be left on fabric routing.
module shift_register (input clk, input d, output q);
  reg [255:0] stages;

  always @(posedge clk) stages <= {stages[254:0], d};

  assign q = ^stages;
endmodule
