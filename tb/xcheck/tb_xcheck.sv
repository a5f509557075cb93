// Four-state check of the board outputs after power-up reset.
`timescale 1ns / 1ps
module tb_xcheck;

  // Release of the last domain reset, derived in runs/release_checks.md
  parameter real RELEASE_NS = 4800.0;
  parameter real MARGIN_NS = 1000.0;
  parameter real WINDOW_NS = 230000.0;    // past the SDRAM power-up wait of 200 us
  parameter real STEP_NS = 1.0;

  // BOARD OSCILLATOR
  reg clk50 = 1'b0;
  always #10 clk50 = ~clk50;

  // LINK CLOCKS AND IDLE WORDS
  // Each link clock has its own period near 8.333 ns, and each link sends
  // the idle word 0x0BC, bits 11:6 in the first clock of a word.
  localparam [11:0] WORD_IDLE = 12'h0BC;

  reg  [7:0]  link_clk = 8'h00;
  reg  [23:0] link_data = 24'h0;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : link
      real half_period;
      reg second_half = 1'b0;
      wire [5:0] half_word = second_half ? WORD_IDLE[5:0] : WORD_IDLE[11:6];

      initial begin
        half_period = 4.1667 * (1.0 + (k - 3.5) * 40.0e-6);
        #(0.7 * k);
        forever begin
          link_data[3*k +: 3] = {half_word[1], half_word[3], half_word[5]};
          #(half_period / 2.0);
          link_clk[k] = 1'b1;
          #(half_period / 2.0);
          link_data[3*k +: 3] = {half_word[0], half_word[2], half_word[4]};
          #(half_period / 2.0);
          link_clk[k] = 1'b0;
          #(half_period / 2.0);
          second_half = !second_half;
        end
      end
    end
  endgenerate

  // RGMII RECEIVE IDLE
  reg rgmii_rxc = 1'b0;
  always #4 rgmii_rxc = ~rgmii_rxc;

  // BOARD NETS
  wire        busy_out;
  wire [3:0]  fe_command;
  wire        sdram_clk;
  wire        sdram_cke;
  wire        sdram_cs_n;
  wire        sdram_ras_n;
  wire        sdram_cas_n;
  wire        sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [11:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  wire        rgmii_txc;
  wire        rgmii_tx_ctl;
  wire [3:0]  rgmii_txd;
  wire        phy_mdc;
  wire        phy_mdio;
  wire        phy_reset_n;
  wire        flash_cs_n;
  wire        flash_mosi;
  wire        programn_out;
  wire [3:0]  led;

  // Pull-ups on the SDRAM data bus and MDIO stand in for the board
  assign (weak0, weak1) sdram_dq = 32'hFFFF_FFFF;
  assign (weak0, weak1) phy_mdio = 1'b1;

  tpc_top board (
    .clk50(clk50), .link_clk(link_clk), .link_data(link_data), .trigger_in(1'b0),
    .busy_out(busy_out), .fe_command(fe_command),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0),
    .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_reset_n(phy_reset_n),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(1'b1),
    .programn_out(programn_out), .led(led)
  );

  // WAKE-UP
  // The PLL models hold LOCK low from time zero, which the asynchronous
  // reset synchronizers never see as an edge. LOCK is made unknown for one
  // picosecond and then low again, so that the first reset is asserted as the
  // global set/reset does it on the device, and nothing else is initialised.
  initial begin
    #0.001;
    board.\clocks.pll_a .LOCK = 1'bx;
    board.\clocks.pll_b .LOCK = 1'bx;
    #0.001;
    board.\clocks.pll_a .LOCK = 1'b0;
    board.\clocks.pll_b .LOCK = 1'b0;
  end

  // TRISTATE OUTPUTS
  // The SDRAM data pins and the flash clock (through USRMCLK, with no port of
  // its own) are checked only while driven, but their enables always.
  wire dq_tristate = board.pins.dq_tristate;
  wire mclk_tristate = board.pins.flash_clock_pin.USRMCLKTS;
  wire mclk_in = board.pins.flash_clock_pin.USRMCLKI;
  wire sdram_dq_driven = dq_tristate === 1'b0;

  // OUTPUT GROUPS
  localparam GROUPS = 12;
  reg [8*16-1:0] group_name [0:GROUPS-1];
  reg [GROUPS-1:0] group_bad;
  integer bad_samples [0:GROUPS-1];
  integer dq_driven_samples;
  integer commands;
  integer samples;
  integer g;

  initial begin
    group_name[0] = "sdram_command";
    group_name[1] = "sdram_address";
    group_name[2] = "sdram_dqm";
    group_name[3] = "sdram_clk_cke";
    group_name[4] = "sdram_dq";
    group_name[5] = "rgmii_tx";
    group_name[6] = "busy_out";
    group_name[7] = "fe_command";
    group_name[8] = "flash";
    group_name[9] = "phy";
    group_name[10] = "programn_out";
    group_name[11] = "led";
  end

  // A reduction XOR is X for any X or Z bit
  always @* begin
    group_bad[0] = ^{sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} === 1'bx;
    group_bad[1] = ^{sdram_ba, sdram_a} === 1'bx;
    group_bad[2] = ^sdram_dqm === 1'bx;
    group_bad[3] = ^{sdram_clk, sdram_cke} === 1'bx;
    group_bad[4] = ^dq_tristate === 1'bx || (sdram_dq_driven && ^sdram_dq === 1'bx);
    group_bad[5] = ^{rgmii_txc, rgmii_tx_ctl, rgmii_txd} === 1'bx;
    group_bad[6] = ^busy_out === 1'bx;
    group_bad[7] = ^fe_command === 1'bx;
    group_bad[8] = ^{flash_cs_n, flash_mosi, mclk_tristate} === 1'bx ||
                   (mclk_tristate === 1'b0 && ^mclk_in === 1'bx);
    group_bad[9] = ^{phy_mdc, phy_reset_n} === 1'bx;
    group_bad[10] = ^programn_out === 1'bx;
    group_bad[11] = ^led === 1'bx;
  end

  // DOMAIN RESETS
  // Every domain must be out of reset when the window opens, or the window
  // would check outputs held by a reset.
  task check_released;
    begin
      if (board.control_rst_n !== 1'b1 || board.memory_rst_n !== 1'b1 ||
          board.core_rst_n !== 1'b1 || board.tx_rst_n !== 1'b1 ||
          board.rx_rst_n !== 1'b1 || board.link_rst_n !== 8'hFF) begin
        $display("FAIL: domain resets not released at %0t ns: control %b memory %b core %b tx %b rx %b links %b",
                 $realtime, board.control_rst_n, board.memory_rst_n, board.core_rst_n,
                 board.tx_rst_n, board.rx_rst_n, board.link_rst_n);
        $finish(1);
      end
    end
  endtask

  realtime released_at [0:5];
  always @(posedge board.control_rst_n) released_at[0] = $realtime;
  always @(posedge board.memory_rst_n) released_at[1] = $realtime;
  always @(posedge board.core_rst_n) released_at[2] = $realtime;
  always @(posedge board.tx_rst_n) released_at[3] = $realtime;
  always @(posedge board.rx_rst_n) released_at[4] = $realtime;
  always @(posedge (&board.link_rst_n)) released_at[5] = $realtime;

  // SDRAM commands in the window, counted where the device samples them
  reg window_open = 1'b0;
  always @(posedge sdram_clk)
    if (window_open && sdram_cs_n === 1'b0 && {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111)
      commands = commands + 1;

  // SAMPLING WINDOW
  integer failures;

  initial begin
    failures = 0;
    samples = 0;
    dq_driven_samples = 0;
    commands = 0;
    for (g = 0; g < GROUPS; g = g + 1) bad_samples[g] = 0;

    #(RELEASE_NS);
    check_released;
    $display("resets released (ns): control %0.1f memory %0.1f core %0.1f tx %0.1f rx %0.1f links %0.1f",
             released_at[0], released_at[1], released_at[2], released_at[3], released_at[4],
             released_at[5]);
    #(MARGIN_NS);
    $display("window from %0.1f ns for %0.1f ns, one sample every %0.2f ns",
             $realtime, WINDOW_NS, STEP_NS);

    window_open = 1'b1;
    #(STEP_NS / 4.0);
    repeat ($rtoi(WINDOW_NS / STEP_NS)) begin
      samples = samples + 1;
      if (sdram_dq_driven) dq_driven_samples = dq_driven_samples + 1;
      for (g = 0; g < GROUPS; g = g + 1)
        if (group_bad[g]) begin
          if (bad_samples[g] < 5) $display("FAIL: %0s unknown at %0.2f ns", group_name[g], $realtime);
          bad_samples[g] = bad_samples[g] + 1;
        end
      #(STEP_NS);
    end

    check_released;
    $display("%0d samples, SDRAM data driven in %0d, %0d SDRAM commands other than NOP",
             samples, dq_driven_samples, commands);
    $display("levels at the end: cke %b cs_n %b busy %b fe_command %b phy_reset_n %b flash_cs_n %b programn %b led %b",
             sdram_cke, sdram_cs_n, busy_out, fe_command, phy_reset_n, flash_cs_n, programn_out, led);
    for (g = 0; g < GROUPS; g = g + 1) begin
      $display("%-16s %0d unknown samples", group_name[g], bad_samples[g]);
      if (bad_samples[g] != 0) failures = failures + 1;
    end
    if (failures != 0) begin
      $display("RESULT FAIL (%0d output groups unknown after reset)", failures);
      $finish(1);
    end
    $display("RESULT PASS");
    $finish(0);
  end

endmodule
