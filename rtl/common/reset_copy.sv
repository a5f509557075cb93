// Registered copy of a reset for the flip-flops of one unit.
module reset_copy (
  input  logic clk,
  input  logic rst_n,
  output logic unit_rst_n
);

  // The keep stops synthesis from merging the copies back into one net of
  // some 15,000 loads across the die.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) unit_rst_n <= 1'b0;
    else unit_rst_n <= 1'b1;
  end

endmodule
