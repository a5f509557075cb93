// Self-checking testbench of the SDRAM path through the clock generator and the I/O ring.
`timescale 1ns / 1ps
module io_ring_tb;

  localparam int READ_LATENCY = 7;
  localparam real ROUND_TRIP = `ifdef ROUND_TRIP `ROUND_TRIP `else 5.0 `endif;

  // CLOCKS
  logic clk50 = 1'b0;
  logic core_clk, memory_clk, capture_clk, control_clk, tx_clk, pll_a_locked, pll_b_locked;

  always #10.0 clk50 = !clk50;

  clock_generator clocks (
    .clk50, .core_clk, .memory_clk, .capture_clk, .control_clk, .tx_clk,
    .pll_a_locked, .pll_b_locked
  );

  // DUT
  logic memory_rst_n = 1'b0;
  logic sd_cke = 1'b0;
  logic sd_cs_n = 1'b1;
  logic sd_ras_n = 1'b1;
  logic sd_cas_n = 1'b1;
  logic sd_we_n = 1'b1;
  logic [1:0] sd_ba = '0;
  logic [11:0] sd_a = '0;
  logic [3:0] sd_dqm = '0;
  logic [31:0] sd_dq_out = '0;
  logic sd_dq_oe = 1'b0;
  logic [31:0] sd_dq_in;
  wire sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0] sdram_ba;
  wire [11:0] sdram_a;
  wire [3:0] sdram_dqm;
  wire [31:0] sdram_dq;
  wire phy_mdio;
  logic [7:0][2:0] pair_rise, pair_fall;
  logic [3:0] rxd_rise, rxd_fall;
  logic rx_ctl_rise, rx_ctl_fall, rgmii_txc, rgmii_tx_ctl, mdio_in;
  logic [3:0] rgmii_txd;

  io_ring pins (
    .link_clk(8'h00), .link_data(24'h000000), .pair_rise, .pair_fall,
    .rgmii_rxc(1'b0), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0),
    .rxd_rise, .rxd_fall, .rx_ctl_rise, .rx_ctl_fall,
    .tx_clk, .txd_rise(4'h0), .txd_fall(4'h0), .tx_ctl_rise(1'b0), .tx_ctl_fall(1'b0),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .memory_clk, .memory_rst_n, .capture_clk,
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
    .sd_dq_out, .sd_dq_oe, .sd_dq_in,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .mdio_out(1'b1), .mdio_oe(1'b0), .mdio_in, .phy_mdio,
    .flash_clock(1'b0), .flash_clock_tristate(1'b1)
  );

  // The model carries the board round trip that simulation otherwise lacks.
  sdram_model #(.T_INIT(2000.0), .T_RETURN(ROUND_TRIP)) memory (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq(sdram_dq)
  );

  // COMMANDS
  // Commands are set on the rising edge and hold for one cycle.
  localparam logic [2:0] PRECHARGE = 3'b010;
  localparam logic [2:0] REFRESH = 3'b001;
  localparam logic [2:0] LOAD_MODE = 3'b000;
  localparam logic [2:0] ACTIVATE = 3'b011;
  localparam logic [2:0] WRITE = 3'b100;
  localparam logic [2:0] READ = 3'b101;
  localparam logic [2:0] NOP = 3'b111;

  task automatic issue(input logic [2:0] command, input logic [11:0] address, input int gap);
    @(posedge memory_clk);
    {sd_ras_n, sd_cas_n, sd_we_n} <= command;
    sd_cs_n <= 1'b0;
    sd_a <= address;
    @(posedge memory_clk);
    {sd_ras_n, sd_cas_n, sd_we_n} <= NOP;
    repeat (gap) @(posedge memory_clk);
  endtask

  int errors = 0;
  logic [31:0] seen [24];

  initial begin
    wait (pll_a_locked);
    repeat (10) @(posedge memory_clk);
    memory_rst_n <= 1'b1;
    sd_cke <= 1'b1;
    #2500;

    // INITIALISATION, CAS LATENCY 3, BURST OF 8
    issue(PRECHARGE, 12'h400, 2);
    issue(REFRESH, 12'h000, 7);
    issue(REFRESH, 12'h000, 7);
    issue(LOAD_MODE, 12'h033, 2);
    issue(ACTIVATE, 12'h000, 2);

    // WRITE BURST, DATA WITH THE COMMAND
    @(posedge memory_clk);
    {sd_ras_n, sd_cas_n, sd_we_n} <= WRITE;
    sd_a <= 12'h000;
    sd_dq_oe <= 1'b1;
    sd_dq_out <= 32'hA500_0000;
    for (int i = 1; i < 8; i++) begin
      @(posedge memory_clk);
      {sd_ras_n, sd_cas_n, sd_we_n} <= NOP;
      sd_dq_out <= 32'hA500_0000 + 32'(i);
    end
    @(posedge memory_clk);
    sd_dq_oe <= 1'b0;
    repeat (4) @(posedge memory_clk);

    // READ BURST
    // The READ is on sd_* in cycle 0, and sd_dq_in is sampled in the middle
    // of each later cycle.
    @(posedge memory_clk);
    {sd_ras_n, sd_cas_n, sd_we_n} <= READ;
    for (int cycle = 0; cycle < 24; cycle++) begin
      @(negedge memory_clk);
      seen[cycle] = sd_dq_in;
      @(posedge memory_clk);
      {sd_ras_n, sd_cas_n, sd_we_n} <= NOP;
    end

    for (int i = 0; i < 8; i++) begin
      if (seen[READ_LATENCY + i] !== 32'hA500_0000 + 32'(i)) begin
        errors++;
        $display("FAIL word %0d in cycle %0d: %h", i, READ_LATENCY + i, seen[READ_LATENCY + i]);
      end
    end
    if (errors == 0) $display("PASS io_ring_tb, round trip %0.1f ns", ROUND_TRIP);
    else $display("FAILED io_ring_tb, round trip %0.1f ns: %0d errors", ROUND_TRIP, errors);
    $finish;
  end

  initial begin
    #50000;
    $display("FAILED io_ring_tb: time-out");
    $finish;
  end

endmodule
