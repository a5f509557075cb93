// Colliding reads of ram_sdp: old data when checked, a visible wrong word when declared collision-free.
module ram_sdp_tb;

  logic       clk = 1'b0;
  logic       wen, ren;
  logic [3:0] waddr, raddr;
  logic [7:0] wdata;
  logic [7:0] checked_data, unchecked_data;
  int         errors = 0;

  always #5 clk = ~clk;

  ram_sdp #(.WIDTH(8), .DEPTH(16)) checked (
    .wclk(clk), .wen, .waddr, .wdata, .rclk(clk), .ren, .raddr, .rdata(checked_data)
  );

  ram_sdp #(.WIDTH(8), .DEPTH(16), .COLLISION_FREE(1)) unchecked (
    .wclk(clk), .wen, .waddr, .wdata, .rclk(clk), .ren, .raddr, .rdata(unchecked_data)
  );

  // A write of 8'h5a to address 3, then a write of 8'h33 to address 3 in the
  // same cycle as a read of it, then a read of address 3 alone.
  task automatic step(input logic w, input logic [3:0] wa, input logic [7:0] wd,
                      input logic r, input logic [3:0] ra);
    @(negedge clk);
    wen = w; waddr = wa; wdata = wd; ren = r; raddr = ra;
    @(posedge clk);
    #1;
  endtask

  initial begin
    step(1'b1, 4'd3, 8'h5a, 1'b0, 4'd0);
    step(1'b1, 4'd3, 8'h33, 1'b1, 4'd3);
    if (checked_data !== 8'h5a) begin
      $display("FAIL: checked RAM returned %h on a colliding read, expected the old 5a", checked_data);
      errors++;
    end
    if (unchecked_data === 8'h5a || unchecked_data === 8'h33) begin
      $display("FAIL: collision-free RAM returned %h on a colliding read, expected a marked word", unchecked_data);
      errors++;
    end
    step(1'b0, 4'd0, 8'h00, 1'b1, 4'd3);
    if (checked_data !== 8'h33 || unchecked_data !== 8'h33) begin
      $display("FAIL: read after the write returned %h and %h, expected 33", checked_data, unchecked_data);
      errors++;
    end
    if (errors == 0) $display("PASS ram_sdp collisions");
    $finish(errors != 0);
  end

endmodule
