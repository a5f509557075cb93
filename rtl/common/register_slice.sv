// Two-entry register slice: cuts valid, data and ready between two units at full rate.
module register_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;

  assign in_ready = rst_n && !spare_valid;
  assign take = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= spare_valid || take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  // OUTPUT AND SPARE DATA
  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) out_data <= spare_valid ? spare_data : in_data;
    if (take && out_valid && !out_ready) spare_data <= in_data;
  end

endmodule
