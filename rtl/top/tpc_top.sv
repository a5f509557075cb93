// Board top level of the eight-link TPC cluster-finder readout.
module tpc_top #(
  parameter int VARIANT = tpc_pkg::VARIANT_PHYSICS,
  parameter int PHY_RESET_LOG2 = 19
) (
  input  logic        clk50,
  input  logic [7:0]  link_clk,
  input  logic [23:0] link_data,
  input  logic        trigger_in,
  output logic        busy_out,
  output logic [3:0]  fe_command,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        programn_out,
  output logic [3:0]  led
);

  // CLOCKS
  logic core_clk;
  logic memory_clk;
  logic capture_clk;
  logic control_clk;
  logic tx_clk;
  logic pll_a_locked;
  logic pll_b_locked;

  clock_generator clocks (
    .clk50, .core_clk, .memory_clk, .capture_clk, .control_clk, .tx_clk,
    .pll_a_locked, .pll_b_locked
  );

  // RESETS
  logic control_rst_n;
  logic memory_rst_n;
  logic core_rst_n;
  logic tx_rst_n;
  logic rx_rst_n;
  logic [7:0] link_rst_n;

  // I/O RING
  logic [7:0][2:0] pair_rise;
  logic [7:0][2:0] pair_fall;
  logic [3:0] rxd_rise;
  logic [3:0] rxd_fall;
  logic rx_ctl_rise;
  logic rx_ctl_fall;
  logic [3:0] txd_rise;
  logic [3:0] txd_fall;
  logic tx_ctl_rise;
  logic tx_ctl_fall;
  logic sd_cke;
  logic sd_cs_n;
  logic sd_ras_n;
  logic sd_cas_n;
  logic sd_we_n;
  logic [1:0] sd_ba;
  logic [11:0] sd_a;
  logic [3:0] sd_dqm;
  logic [31:0] sd_dq_out;
  logic sd_dq_oe;
  logic [31:0] sd_dq_in;
  logic mdio_out;
  logic mdio_oe;
  logic mdio_in;
  logic flash_clock;
  logic flash_clock_tristate;

  io_ring pins (
    .link_clk, .link_data, .pair_rise, .pair_fall,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rxd_rise, .rxd_fall, .rx_ctl_rise, .rx_ctl_fall,
    .tx_clk, .txd_rise, .txd_fall, .tx_ctl_rise, .tx_ctl_fall,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .memory_clk, .memory_rst_n, .capture_clk,
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
    .sd_dq_out, .sd_dq_oe, .sd_dq_in,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .mdio_out, .mdio_oe, .mdio_in, .phy_mdio,
    .flash_clock, .flash_clock_tristate
  );

  // CONTROL
  logic master_req;
  logic [23:0] master_addr;
  logic master_write;
  logic [31:0] master_wdata;
  logic master_ack;
  logic [31:0] master_rdata;
  logic master_error;
  logic eth_reg_req;
  logic [23:0] eth_reg_addr;
  logic eth_reg_write;
  logic [31:0] eth_reg_wdata;
  logic eth_reg_ack;
  logic [31:0] eth_reg_rdata;
  logic eth_reg_error;
  logic core_reg_req;
  logic [23:0] core_reg_addr;
  logic core_reg_write;
  logic [31:0] core_reg_wdata;
  logic core_reg_ack;
  logic [31:0] core_reg_rdata;
  logic core_reg_error;
  logic builder_reg_req;
  logic [23:0] builder_reg_addr;
  logic builder_reg_write;
  logic [31:0] builder_reg_wdata;
  logic builder_reg_ack;
  logic [31:0] builder_reg_rdata;
  logic builder_reg_error;
  logic trigger_valid;
  logic [23:0] trigger_event;
  logic [31:0] trigger_time;
  logic reserve_busy;
  logic [7:0] link_locked;
  logic [7:0] link_clock_toggle;
  logic [7:0] link_included;
  logic [7:0] image_variant;
  logic buffer_reg_req;
  logic [7:0] buffer_reg_addr;
  logic buffer_reg_write;
  logic [31:0] buffer_reg_wdata;
  logic buffer_reg_ack;
  logic [31:0] buffer_reg_rdata;
  logic buffer_reg_error;
  logic refused_reserve_toggle;

  control_unit #(.PHY_RESET_LOG2(PHY_RESET_LOG2)) control (
    .control_clk, .memory_clk, .core_clk, .tx_clk, .rx_clk(rgmii_rxc), .link_clk,
    .pll_a_locked, .pll_b_locked, .image_variant,
    .control_rst_n, .memory_rst_n, .core_rst_n, .tx_rst_n, .rx_rst_n, .link_rst_n,
    .phy_reset_n,
    .master_req, .master_addr, .master_write, .master_wdata,
    .master_ack, .master_rdata, .master_error,
    .eth_reg_req, .eth_reg_addr, .eth_reg_write, .eth_reg_wdata,
    .eth_reg_ack, .eth_reg_rdata, .eth_reg_error,
    .core_reg_req, .core_reg_addr, .core_reg_write, .core_reg_wdata,
    .core_reg_ack, .core_reg_rdata, .core_reg_error,
    .builder_reg_req, .builder_reg_addr, .builder_reg_write, .builder_reg_wdata,
    .builder_reg_ack, .builder_reg_rdata, .builder_reg_error,
    .buffer_reg_req, .buffer_reg_addr, .buffer_reg_write, .buffer_reg_wdata,
    .buffer_reg_ack, .buffer_reg_rdata, .buffer_reg_error,
    .trigger_in, .busy_out, .fe_command,
    .trigger_valid, .trigger_event, .trigger_time, .reserve_busy, .refused_reserve_toggle,
    .link_locked, .link_clock_toggle, .link_included,
    .flash_clock, .flash_clock_tristate, .flash_cs_n, .flash_mosi, .flash_miso,
    .programn_out, .status_led(led),
    .mdc(phy_mdc), .mdio_out, .mdio_oe, .mdio_in
  );

  // LINK RECEIVERS
  logic [7:0] fifo_valid;
  logic [7:0] fifo_ready;
  logic [7:0][15:0] fifo_data;

  for (genvar k = 0; k < 8; k++) begin : link
    logic read_rst_n;

    reset_copy read_reset (.clk(core_clk), .rst_n(core_rst_n), .unit_rst_n(read_rst_n));

    link_receiver receiver (
      .link_clk(link_clk[k]), .link_rst_n(link_rst_n[k]),
      .pair_rise(pair_rise[k]), .pair_fall(pair_fall[k]),
      .core_clk, .core_rst_n(read_rst_n),
      .fifo_valid(fifo_valid[k]), .fifo_ready(fifo_ready[k]), .fifo_data(fifo_data[k]),
      .locked(link_locked[k]), .clock_toggle(link_clock_toggle[k]),
      .crc_errors(), .frames()
    );
  end

  // READOUT CORE
  logic [7:0] link_flush;
  logic [7:0] rec_valid;
  logic [7:0] rec_ready;
  logic [7:0][1:0] rec_kind;
  logic [7:0][95:0] rec_data;

  readout_core #(.VARIANT(VARIANT)) core (
    .clk(core_clk), .rst_n(core_rst_n),
    .fifo_valid, .fifo_ready, .fifo_data, .link_flush,
    .rec_valid, .rec_ready, .rec_kind, .rec_data,
    .reg_req(core_reg_req), .reg_addr(core_reg_addr), .reg_write(core_reg_write),
    .reg_wdata(core_reg_wdata), .reg_ack(core_reg_ack), .reg_rdata(core_reg_rdata),
    .reg_error(core_reg_error), .image_variant
  );

  // EVENT BUILDER
  logic blk_valid;
  logic blk_ready;
  logic [31:0] blk_data;
  logic blk_last;
  logic [23:0] free_words;

  event_builder builder (
    .clk(core_clk), .rst_n(core_rst_n),
    .rec_valid, .rec_ready, .rec_kind, .rec_data, .link_flush,
    .trigger_valid, .trigger_event, .trigger_time, .link_included,
    .blk_valid, .blk_ready, .blk_data, .blk_last, .open_events(), .free_words,
    .reserve_busy,
    .reg_req(builder_reg_req), .reg_addr(builder_reg_addr), .reg_write(builder_reg_write),
    .reg_wdata(builder_reg_wdata), .reg_ack(builder_reg_ack), .reg_rdata(builder_reg_rdata),
    .reg_error(builder_reg_error)
  );

  // SDRAM BUFFER
  logic rd_req_valid;
  logic rd_req_ready;
  logic [22:0] rd_req_addr;
  logic [9:0] rd_req_len;
  logic rd_valid;
  logic rd_ready;
  logic [31:0] rd_data;
  logic [23:0] wr_ptr;
  logic [23:0] ack_ptr;
  logic        ack_ahead;
  logic [23:0] ack_held;
  logic        ring_ready;

  // Read data reaches sd_dq_in seven cycles after the READ leaves sd_*: the
  // command register of the I/O ring, the inverted SDRAM clock, CAS latency 3,
  // the capture register and the two-stage move back to memory_clk.
  logic buffer_core_rst_n;

  logic buffer_tx_rst_n;

  reset_copy buffer_core_reset (.clk(core_clk), .rst_n(core_rst_n), .unit_rst_n(buffer_core_rst_n));
  reset_copy buffer_tx_reset (.clk(tx_clk), .rst_n(tx_rst_n), .unit_rst_n(buffer_tx_rst_n));

  sdram_buffer #(.READ_LATENCY(7)) buffer (
    .sdram_clk(memory_clk), .sdram_rst_n(memory_rst_n),
    .core_clk, .core_rst_n(buffer_core_rst_n),
    .blk_valid, .blk_ready, .blk_data, .blk_last,
    .tx_clk, .tx_rst_n(buffer_tx_rst_n),
    .rd_req_valid, .rd_req_ready, .rd_req_addr, .rd_req_len,
    .rd_valid, .rd_ready, .rd_data, .wr_ptr, .ack_ptr, .ack_ahead, .free_words,
    .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
    .sd_dq_out, .sd_dq_oe, .sd_dq_in, .ack_held, .ring_ready,
    .reg_req(buffer_reg_req), .reg_addr(buffer_reg_addr), .reg_write(buffer_reg_write),
    .reg_wdata(buffer_reg_wdata), .reg_ack(buffer_reg_ack), .reg_rdata(buffer_reg_rdata),
    .reg_error(buffer_reg_error), .reserve_busy, .refused_reserve_toggle
  );

  // ETHERNET
  ethernet_unit ethernet (
    .rx_clk(rgmii_rxc), .rx_rst_n,
    .rxd_rise, .rxd_fall, .rx_ctl_rise, .rx_ctl_fall,
    .tx_clk, .tx_rst_n,
    .txd_rise, .txd_fall, .tx_ctl_rise, .tx_ctl_fall,
    .rd_req_valid, .rd_req_ready, .rd_req_addr, .rd_req_len,
    .rd_valid, .rd_ready, .rd_data, .wr_ptr, .ack_ptr, .ack_ahead,
    .control_clk, .control_rst_n,
    .master_req, .master_addr, .master_write, .master_wdata,
    .master_ack, .master_rdata, .master_error,
    .reg_req(eth_reg_req), .reg_addr(eth_reg_addr), .reg_write(eth_reg_write),
    .reg_wdata(eth_reg_wdata), .reg_ack(eth_reg_ack), .reg_rdata(eth_reg_rdata),
    .reg_error(eth_reg_error),
    .session_rst_n(control_rst_n), .ack_held, .ring_ready
  );

endmodule
