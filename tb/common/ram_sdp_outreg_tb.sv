// Read latency and data of the output-registered block RAM against a cycle model, for four shapes.
`timescale 1ns / 1ps

module ram_sdp_outreg_check #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 512,
  parameter int SEED = 1,
  parameter int CYCLES = 6000
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);

  logic                  wen = 1'b0;
  logic [ADDR_WIDTH-1:0] waddr = '0;
  logic [WIDTH-1:0]      wdata = '0;
  logic                  ren = 1'b0;
  logic [ADDR_WIDTH-1:0] raddr = '0;
  logic                  oce = 1'b0;
  logic [WIDTH-1:0]      rdata;

  ram_sdp_outreg #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (
    .wclk(clk), .wen, .waddr, .wdata, .rclk(clk), .ren, .raddr, .oce, .rdata
  );

  // MODEL
  logic [WIDTH-1:0] model_memory [DEPTH];
  bit               written [DEPTH];
  logic [WIDTH-1:0] model_latch = '0;
  bit               latch_known = 1'b0;
  bit               latch_collided = 1'b0;
  logic [WIDTH-1:0] model_output = '0;
  bit               output_known = 1'b0;
  bit               output_collided = 1'b0;

  int checked = 0;
  int collisions_checked = 0;
  int shown = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (shown < 10) $display("FAIL ram_sdp_outreg %0dx%0d cycle %0d: %s", WIDTH, DEPTH, cycle, message);
    shown++;
  endfunction

  // STIMULUS
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(SEED) * 64'hBF58_476D_1CE4_E5B9);

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // Addresses from a small window part of the time, so that reads meet
  // recent writes and collisions occur
  function automatic logic [ADDR_WIDTH-1:0] address(logic [63:0] bits);
    if (bits[3:0] < 4'd6) return ADDR_WIDTH'(bits[63:32] % 8);
    return ADDR_WIDTH'(bits[63:32] % DEPTH);
  endfunction

  task automatic edge_and_check();
    @(posedge clk);
    if (oce) begin
      model_output = model_latch;
      output_known = latch_known;
      output_collided = latch_collided;
    end
    if (ren) begin
      latch_collided = wen && waddr == raddr;
      latch_known = written[raddr] && !latch_collided;
      model_latch = model_memory[raddr];
    end
    if (wen) begin
      model_memory[waddr] = wdata;
      written[waddr] = 1'b1;
    end
    #1;
    if (output_known) begin
      checked++;
      if (rdata !== model_output) fail($sformatf("rdata %h, expected %h", rdata, model_output));
    end
`ifndef VERILATOR
    // Four-state only: a colliding read must come out unknown
    if (output_collided) begin
      collisions_checked++;
      if (!$isunknown(rdata)) fail($sformatf("colliding read gave %h, expected unknown bits", rdata));
    end
`endif
  endtask

  // Latency: the word read by ren on one edge is in rdata after the next
  // edge with oce high, not after the read edge, and holds while oce is low.
  task automatic directed_latency();
    logic [WIDTH-1:0] word;

    word = WIDTH'(next_random()) | WIDTH'(1);
    wen = 1'b1; waddr = ADDR_WIDTH'(DEPTH - 1); wdata = word; ren = 1'b0; oce = 1'b0;
    edge_and_check();
    wen = 1'b0; ren = 1'b1; raddr = ADDR_WIDTH'(DEPTH - 1); oce = 1'b1;
    edge_and_check();
    if (rdata === word) fail("rdata showed the word on the read edge");
    ren = 1'b0;
    edge_and_check();
    if (rdata !== word) fail($sformatf("rdata %h two edges after the read, expected %h", rdata, word));
    ren = 1'b1; raddr = '0; oce = 1'b0;
    edge_and_check();
    if (rdata !== word) fail("rdata moved without oce");
    ren = 1'b0;
  endtask

  initial begin
    logic [63:0] bits;

    done = 1'b0;
    errors = 0;
    for (int i = 0; i < DEPTH; i++) written[i] = 1'b0;
    #3;
    directed_latency();

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      #2;
      bits = next_random();
      wen = bits[9:0] < 10'd600;
      ren = bits[19:10] < 10'd700;
      oce = bits[29:20] < 10'd700;
      bits = next_random();
      waddr = address(bits);
      bits = next_random();
      raddr = address(bits);
      bits = next_random();
      wdata = WIDTH'({bits, next_random()});
      edge_and_check();
    end

    if (checked < CYCLES / 4) fail($sformatf("only %0d checks", checked));
`ifndef VERILATOR
    if (collisions_checked == 0) fail("no collision checked");
`endif
    $display("ram_sdp_outreg %0dx%0d: %0d checks, %0d collision checks, %0d errors",
             WIDTH, DEPTH, checked, collisions_checked, errors);
    done = 1'b1;
  end

endmodule

module ram_sdp_outreg_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // One DP16KD column pair, three banks, 4-bit tiles and one 9-bit tile
  logic [3:0] done;
  int errors [4];

  ram_sdp_outreg_check #(.WIDTH(33), .DEPTH(512), .SEED(1)) wide (.clk, .done(done[0]), .errors(errors[0]));
  ram_sdp_outreg_check #(.WIDTH(18), .DEPTH(3000), .SEED(2)) banked (.clk, .done(done[1]), .errors(errors[1]));
  ram_sdp_outreg_check #(.WIDTH(5), .DEPTH(4096), .SEED(3)) narrow (.clk, .done(done[2]), .errors(errors[2]));
  ram_sdp_outreg_check #(.WIDTH(9), .DEPTH(2048), .SEED(4)) byte_wide (.clk, .done(done[3]), .errors(errors[3]));

  initial begin
    int total;
    wait (&done);
    total = errors[0] + errors[1] + errors[2] + errors[3];
    if (total == 0) $display("PASS ram_sdp_outreg");
    else $display("FAIL ram_sdp_outreg: %0d errors", total);
    $finish(total != 0);
  end

endmodule
