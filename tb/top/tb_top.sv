// Board-level testbench: the top level with its link sources, SDRAM, PHY and trigger.
`timescale 1ns / 1ps
module tb_top;

  import "DPI-C" function void tb_sdram_errors(input int count);
  import "DPI-C" function void tb_board_status(input int busy, input int leds);

  parameter int VARIANT = 0;
  parameter int PHY_RESET_LOG2 = 6;

  // Assumed board figures: FPGA output buffer and trace to the SDRAM clock
  // pin, and SDRAM output, trace and FPGA input buffer on the way back
  parameter real SDRAM_CLOCK_DELAY = 2.0;
  parameter real SDRAM_DATA_DELAY = 2.0;

  // BOARD OSCILLATOR
  logic clk50 = 1'b0;
  always #10 clk50 = ~clk50;

  // BOARD NETS
  logic [7:0]  link_clk;
  logic [23:0] link_data;
  logic        trigger_in;
  logic        busy_out;
  logic [3:0]  fe_command;
  logic        sdram_clk;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [11:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic        rgmii_txc;
  logic        rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        rgmii_rxc;
  logic        rgmii_rx_ctl;
  logic [3:0]  rgmii_rxd;
  logic        phy_mdc;
  wire         phy_mdio;
  logic        phy_reset_n;
  logic        flash_cs_n;
  logic        flash_mosi;
  wire         flash_miso;
  logic        programn_out;
  logic [3:0]  led;

  // MDIO pull-up, as on the board
  assign (weak0, weak1) phy_mdio = 1'b1;

  // DEVICE UNDER TEST
  // A synthesized netlist (GATE_NETLIST) has its parameters built in.
`ifdef GATE_NETLIST
  tpc_top board (
`else
  tpc_top #(.VARIANT(VARIANT), .PHY_RESET_LOG2(PHY_RESET_LOG2)) board (
`endif
    .clk50, .link_clk, .link_data, .trigger_in, .busy_out, .fe_command,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .flash_cs_n, .flash_mosi, .flash_miso, .programn_out, .led
  );

  // FRONT-END LINKS
  // Links 0 to 3 listen to fe_command[1:0], links 4 to 7 to fe_command[3:2].
  for (genvar k = 0; k < 8; k++) begin : link
    link_source #(.INDEX(k)) source (
      .link_clk(link_clk[k]),
      .link_data(link_data[3*k +: 3]),
      .trigger_line(fe_command[k < 4 ? 0 : 2]),
      .command_line(fe_command[k < 4 ? 1 : 3])
    );
  end

  // SDRAM
  logic sdram_clk_at_device;
  assign #(SDRAM_CLOCK_DELAY) sdram_clk_at_device = sdram_clk;

  sdram_model #(.T_RETURN(SDRAM_DATA_DELAY)) memory (
    .clk(sdram_clk_at_device), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq(sdram_dq)
  );

  always @(memory.errors) tb_sdram_errors(int'(memory.errors));

  // ETHERNET PHY
  rgmii_phy phy (
    .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
    .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd)
  );

  // PHY MANAGEMENT
  import "DPI-C" function void tb_mdio_errors(input int count);

  mdio_phy #(.ADDRESS(5'd1)) management (.mdc(phy_mdc), .mdio(phy_mdio), .driving());

  always @(management.errors) tb_mdio_errors(management.errors);

  // TRIGGER
  logic source_trigger;

  trigger_source trigger (.trigger(source_trigger), .busy(busy_out));

  // The busy scenario fires triggers of its own while the board holds busy
  import "DPI-C" function int tb_busy_probe();

  logic busy_probe = 1'b0;
  logic reset_probe = 1'b0;
  assign trigger_in = source_trigger | busy_probe | reset_probe;

  initial forever begin
    #1000;
    if (tb_busy_probe() != 0) begin
      busy_probe = 1'b1;
      #100;
      busy_probe = 1'b0;
    end
  end

  // CONFIGURATION FLASH
  // SCK is the MCLK of the USRMCLK model, which a netlist names differently,
  // so the gate-level build leaves the flash unclocked.
  import "DPI-C" function void tb_programn(input int level);
  import "DPI-C" function void tb_flash_errors(input int count);

  wire flash_sck;
  assign (weak0, weak1) flash_miso = 1'b1;
`ifdef GATE_NETLIST
  assign flash_sck = 1'b0;
`else
  assign flash_sck = board.pins.flash_clock_pin.mclk;
`endif

  spi_flash flash (.sck(flash_sck), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

  always @(programn_out) tb_programn(int'(programn_out));
  always @(flash.errors) tb_flash_errors(int'(flash.errors));

  always @(busy_out or led) tb_board_status(int'(busy_out), int'(led));

  // The probes below reach signals that a flattened netlist renames or
  // removes, so the reset scenarios and the FIFO peak need the RTL.
`ifndef GATE_NETLIST
  // DOMAIN RESET RELEASES
  // The host is told when a domain leaves reset, so that it can start a frame
  // on the first receive clock, and the core records whether its elastic FIFO
  // read side moved a word in the first core cycle.
  import "DPI-C" function void tb_reset_released(input int domain, input int first_cycle_transfer);

  always @(posedge board.rx_rst_n) tb_reset_released(4, 0);
  always @(posedge board.memory_rst_n) tb_reset_released(0, 0);
  always @(posedge board.core_rst_n) begin
    @(posedge board.core_clk);
    #0.1 tb_reset_released(1, int'(|(board.fifo_valid & board.fifo_ready)));
  end
  for (genvar k = 0; k < 8; k++) begin : link_reset
    always @(posedge board.link_rst_n[k]) tb_reset_released(8 + k, 0);
  end

  // FIRST CYCLE AFTER A DOMAIN RESET
  // The host reads a register of the domain across its reset, and the bench
  // reports in which cycle after the release the request reaches the domain.
  // Cycle 1 is the first clock edge at which the domain's logic is out of reset.
  import "DPI-C" function void tb_first_access(input int domain, input int cycle, input int value);

  always @(posedge board.core_rst_n) begin : core_first_request
    for (int cycle = 1; cycle <= 256; cycle++) begin
      @(posedge board.core_clk);
      #0.1;
      if (board.core_reg_req || board.builder_reg_req) begin
        tb_first_access(1, cycle, int'(board.core_reg_addr));
        disable core_first_request;
      end
    end
    tb_first_access(1, 0, 0);
  end

  always @(posedge board.rx_rst_n) begin
    @(posedge rgmii_rxc);
    tb_first_access(4, 1, int'(rgmii_rx_ctl));
  end

  always @(posedge board.memory_rst_n) begin : memory_first_command
    for (int cycle = 1; cycle <= 256; cycle++) begin
      @(posedge board.memory_clk);
      #0.1;
      if (!board.sd_cs_n && !(board.sd_ras_n && board.sd_cas_n && board.sd_we_n)) begin
        tb_first_access(0, cycle, int'({board.sd_ras_n, board.sd_cas_n, board.sd_we_n}));
        disable memory_first_command;
      end
    end
    tb_first_access(0, 0, 0);
  end

  for (genvar k = 0; k < 8; k++) begin : link_first_word
    always @(posedge board.link_rst_n[k]) begin
      @(posedge link_clk[k]);
      #0.1;
      tb_first_access(8 + k, 1, int'(link_data[3*k +: 3]));
    end
  end

  // LINK TRAFFIC DURING A CORE RESET
  // At each release the host gets, per link, the link clocks of the pulse
  // spent inside a fragment and the words the elastic FIFO refused, and at
  // both edges the triggers fired so far.
  import "DPI-C" function void tb_core_reset_asserted(input int fired);
  import "DPI-C" function void tb_core_reset_traffic(input int link, input int clocks, input int refused,
                                                     input int fired);

  always @(negedge board.core_rst_n) tb_core_reset_asserted(trigger.fired);

  for (genvar k = 0; k < 8; k++) begin : core_reset_traffic
    int clocks = 0;
    int refused = 0;
    always @(posedge link_clk[k]) if (!board.core_rst_n) begin
      if (link[k].source.in_fragment) clocks++;
      if (board.link[k].receiver.write_valid && !board.link[k].receiver.write_ready) refused++;
    end
    always @(posedge board.core_rst_n) begin
      tb_core_reset_traffic(k, clocks, refused, trigger.fired);
      clocks = 0;
      refused = 0;
    end
  end

  // LINK EXCLUSION AND REJOIN
  // The host-visible included bit of LINK_STATUS and the builder's mode of
  // LINK_STATE k are reported on every change, so that exclusion times are
  // measured to the picosecond rather than to the host's polling.
  import "DPI-C" function void tb_link_state(input int link, input int source, input int value);

  for (genvar k = 0; k < 8; k++) begin : link_state
    always @(board.link_included[k]) tb_link_state(k, 0, int'(board.link_included[k]));
    always @(board.builder.mode_status[k]) tb_link_state(k, 1, int'(board.builder.mode_status[k]));
  end

  // RESETS WITHOUT A HOST REGISTER
  // Control resets on a loss of PLL A lock and transmit alone on a loss of
  // PLL B lock. Receive has no reset source of its own on the board, so its
  // request is forced for the 64 control clocks of a host pulse.
  import "DPI-C" function int tb_forced_reset();
  import "DPI-C" function void tb_forced_release(input int domain);
  import "DPI-C" function void tb_forced_first_access(input int domain, input int value);

  int forced_domain = 0;
  int forced_now;

  initial forever begin
    #1000;
    forced_now = tb_forced_reset();
    if (forced_now != 0) forced_domain = forced_now;
    case (forced_now)
      // A released lock net keeps its forced value in Verilator, so the
      // lock is forced high again rather than released
      1: begin force board.pll_a_locked = 1'b0; #2000; force board.pll_a_locked = 1'b1; end
      2: begin force board.pll_b_locked = 1'b0; #2000; force board.pll_b_locked = 1'b1; end
      3: begin
        force board.control.resets.rx_request_n = 1'b0;
        #1280;
        release board.control.resets.rx_request_n;
      end
      default: ;
    endcase
  end

  // A trigger on the first control clock after a control reset, a register
  // request on the first receive clock after a transmit or receive reset
  always @(posedge board.control_rst_n) if (forced_domain == 1) begin
    tb_forced_release(1);
    #1 reset_probe = !$test$plusargs("plant_no_trigger");
    @(posedge board.control_clk);
    #0.1 tb_forced_first_access(1, trigger_in ? 1 : 0);
    #100 reset_probe = 1'b0;
  end

  // The host places a byte 2 ns ahead of each receive clock, so a request
  // started by a release inside that window begins on the second clock
  always @(posedge board.tx_rst_n) if (forced_domain == 2) begin : transmit_first_request
    tb_forced_release(2);
    for (int cycle = 1; cycle <= 2; cycle++) begin
      @(posedge rgmii_rxc);
      #0.1;
      if (rgmii_rx_ctl || cycle == 2) begin
        tb_forced_first_access(2, rgmii_rx_ctl ? cycle : 0);
        disable transmit_first_request;
      end
    end
  end

  always @(posedge board.rx_rst_n) if (forced_domain == 3) begin
    tb_forced_release(3);
    @(posedge rgmii_rxc);
    #0.1 tb_forced_first_access(3, rgmii_rx_ctl ? 1 : 0);
  end

  // ELASTIC FIFO PEAK FILL
  import "DPI-C" function void tb_fifo_peak(input int link, input int fill);

  for (genvar k = 0; k < 8; k++) begin : fifo_peak
    int peak;
    initial peak = 0;
    always @(posedge link_clk[k])
      if (int'(board.link[k].receiver.write_fill) > peak) peak = int'(board.link[k].receiver.write_fill);
    final tb_fifo_peak(k, peak);
  end

  // LINK RATES (+rates)
  // Each receiver counts the words of its locked phase while its source is
  // inside a fragment, and the words its elastic FIFO passes to the core.
  // A fragment's rate runs from its first to its last word at the receiver.
  import "DPI-C" function void tb_link_rate(input int link, input int fragments, input longint words,
                                            input real span_ns, input real slowest, input longint written,
                                            input longint read, input int refused, input int lock_losses);

  bit rates_on;
  initial rates_on = $test$plusargs("rates");

  for (genvar k = 0; k < 8; k++) begin : link_rate
    longint words = 0;
    longint written = 0;
    longint read = 0;
    longint fragment_words = 0;
    real    first_ns;
    real    last_ns;
    real    span_ns = 0.0;
    real    slowest = 1.0e9;          // M words/s
    int     fragments = 0;
    int     refused = 0;
    int     lock_losses = 0;
    bit     was_locked = 1'b0;

    always @(posedge board.link[k].receiver.link_clk) if (rates_on) begin
      if (board.link[k].receiver.word_due && link[k].source.in_fragment) begin
        if (fragment_words == 0) first_ns = $realtime;
        last_ns = $realtime;
        fragment_words++;
      end else if (!link[k].source.in_fragment && fragment_words > 1) begin
        fragments++;
        words += fragment_words;
        span_ns += last_ns - first_ns;
        if (1.0e3 * real'(fragment_words - 1) / (last_ns - first_ns) < slowest)
          slowest = 1.0e3 * real'(fragment_words - 1) / (last_ns - first_ns);
        fragment_words = 0;
      end
      if (board.link[k].receiver.write_valid && board.link[k].receiver.write_ready) written++;
      if (board.link[k].receiver.write_valid && !board.link[k].receiver.write_ready) refused++;
      if (was_locked && !board.link[k].receiver.locked) lock_losses++;
      was_locked = board.link[k].receiver.locked;
    end

    always @(posedge board.core_clk)
      if (rates_on && board.fifo_valid[k] && board.fifo_ready[k]) read++;

    final if (rates_on) tb_link_rate(k, fragments, words, span_ns, slowest, written, read, refused, lock_losses);
  end

  // SDRAM RATES (+rates)
  // A memory clock is busy while the controller has a write or read it may
  // start, or a burst on the data bus. Useful words are the unmasked writes at
  // the device and the read words that enter the return FIFO.
  import "DPI-C" function void tb_sdram_rate(input longint busy_clocks, input longint clocks,
                                             input longint written, input longint read,
                                             input int busiest_write, input int busiest_read,
                                             input int busiest_total, input int window_us);

  localparam int RATE_WINDOW_US = 100;

  int     words_read_in_us [memory.RATE_SPAN_US];
  longint memory_clocks = 0;
  longint memory_busy = 0;
  longint memory_read = 0;

  always @(posedge board.memory_clk) if (rates_on) begin
    memory_clocks++;
    if (board.buffer.write_possible || board.buffer.read_possible || board.buffer.data_active) memory_busy++;
    if (board.buffer.return_push) begin
      memory_read++;
      if ($realtime / 1000.0 < memory.RATE_SPAN_US) words_read_in_us[int'($realtime / 1000.0)]++;
    end
  end

  final if (rates_on) begin
    int write_sum;
    int read_sum;
    int busiest_write;
    int busiest_read;
    int busiest_total;
    write_sum = 0;
    read_sum = 0;
    busiest_write = 0;
    busiest_read = 0;
    busiest_total = 0;
    for (int us = 0; us < memory.RATE_SPAN_US; us++) begin
      write_sum += memory.words_written_in_us[us];
      read_sum += words_read_in_us[us];
      if (us >= RATE_WINDOW_US) begin
        write_sum -= memory.words_written_in_us[us - RATE_WINDOW_US];
        read_sum -= words_read_in_us[us - RATE_WINDOW_US];
      end
      if (write_sum > busiest_write) busiest_write = write_sum;
      if (read_sum > busiest_read) busiest_read = read_sum;
      if (write_sum + read_sum > busiest_total) busiest_total = write_sum + read_sum;
    end
    tb_sdram_rate(memory_busy, memory_clocks, longint'(memory.words_written), memory_read,
                  busiest_write, busiest_read, busiest_total, RATE_WINDOW_US);
  end
`else
  initial $display("note: elastic FIFO fill is not probed in the netlist, its peaks read 0");
`endif

  // SDRAM WRITE RATE
  // The busiest 10 us of writes, reported with the total
  import "DPI-C" function void tb_sdram_writes(input int words, input int busiest_words, input int window_us);

  final begin
    int busiest;
    int sum;
    busiest = 0;
    sum = 0;
    for (int us = 0; us < memory.RATE_SPAN_US; us++) begin
      sum += memory.words_written_in_us[us];
      if (us >= 10) sum -= memory.words_written_in_us[us - 10];
      if (sum > busiest) busiest = sum;
    end
    tb_sdram_writes(int'(memory.words_written), busiest, 10);
  end

endmodule
