// Register slice against a reference queue: order, full rate and back-pressure.
module register_slice_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic        in_valid;
  logic        in_ready;
  logic [15:0] in_data;
  logic        out_valid;
  logic        out_ready;
  logic [15:0] out_data;

  register_slice #(.WIDTH(16)) dut (.*);

  int sent = 0;
  int received = 0;
  int errors = 0;
  int full_rate = 0;
  int cycle = 0;

  // STIMULUS
  // Both sides run flat out for the first 1,000 cycles, then stall at random.
  initial begin
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    repeat (3) @(posedge clk);
    if (in_ready) begin
      $display("FAIL register_slice: ready during reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (5000) begin
      @(negedge clk);
      cycle++;
      out_ready = cycle < 1000 || $urandom_range(2) != 0;
      if (!in_valid || in_ready) begin
        in_valid = cycle < 1000 || $urandom_range(3) != 0;
        in_data = 16'(sent);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    out_ready = 1'b1;
    repeat (4) @(negedge clk);
    if (errors == 0 && received == sent && full_rate >= 995)
      $display("PASS register_slice: %0d words, %0d in the first 1000 cycles", received, full_rate);
    else
      $display("FAIL register_slice: sent %0d, received %0d, %0d errors, %0d at full rate",
               sent, received, errors, full_rate);
    $finish;
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n && in_valid && in_ready) sent <= sent + 1;
    if (rst_n && out_valid && out_ready) begin
      if (out_data != 16'(received)) errors <= errors + 1;
      received <= received + 1;
      if (cycle < 1000) full_rate <= full_rate + 1;
    end
  end

endmodule
