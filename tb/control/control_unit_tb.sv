// Self-checking testbench of the control unit.
`timescale 1ns / 1ps
module control_unit_tb;

  import tpc_pkg::*;

  localparam int BUS_TIMEOUT = 256;
  localparam int PHY_RESET_LOG2 = 8;

  // CLOCKS
  logic control_clk = 1'b0;
  logic memory_clk = 1'b0;
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic [7:0] link_clk = '0;
  logic [7:0] link_running = '1;

  always #10.0 control_clk = !control_clk;
  always #5.0 memory_clk = !memory_clk;
  always #6.667 core_clk = !core_clk;
  always #4.0 tx_clk = !tx_clk;
  always #4.01 rx_clk = !rx_clk;

  for (genvar k = 0; k < 8; k++) begin : link_clock
    always begin
      #(4.1667 + 0.003 * k);
      if (link_running[k]) link_clk[k] = !link_clk[k];
    end
  end

  // DUT
  logic pll_a_locked = 1'b0;
  logic pll_b_locked = 1'b0;
  logic control_rst_n, memory_rst_n, core_rst_n, tx_rst_n, rx_rst_n, phy_reset_n;
  logic [7:0] link_rst_n;
  logic master_req = 1'b0;
  logic [23:0] master_addr = '0;
  logic master_write = 1'b0;
  logic [31:0] master_wdata = '0;
  logic master_ack;
  logic [31:0] master_rdata;
  logic master_error;
  logic eth_reg_req, eth_reg_write, eth_reg_ack, eth_reg_error;
  logic [23:0] eth_reg_addr;
  logic [31:0] eth_reg_wdata, eth_reg_rdata;
  logic core_reg_req, core_reg_write, core_reg_ack, core_reg_error;
  logic [23:0] core_reg_addr;
  logic [31:0] core_reg_wdata, core_reg_rdata;
  logic builder_reg_req, builder_reg_write, builder_reg_ack, builder_reg_error;
  logic [23:0] builder_reg_addr;
  logic [31:0] builder_reg_wdata, builder_reg_rdata;
  logic trigger_in = 1'b0;
  logic busy_out;
  logic [3:0] fe_command;
  logic trigger_valid;
  logic [23:0] trigger_event;
  logic [31:0] trigger_time;
  logic reserve_busy = 1'b0;
  logic [7:0] link_locked;
  logic [7:0] link_clock_toggle;
  logic [7:0] link_included;
  logic flash_clock, flash_clock_tristate, flash_cs_n, flash_mosi, programn_out;
  logic [3:0] status_led;

  logic buffer_reg_req, buffer_reg_write;
  logic [7:0] buffer_reg_addr;
  logic [31:0] buffer_reg_wdata;
  logic refused_reserve_toggle, mdc, mdio_out, mdio_oe;

  control_unit #(
    .PHY_RESET_LOG2(PHY_RESET_LOG2), .BUS_TIMEOUT(BUS_TIMEOUT)
  ) dut (
    .control_clk, .memory_clk, .core_clk, .tx_clk, .rx_clk, .link_clk,
    .pll_a_locked, .pll_b_locked, .image_variant(8'(VARIANT_PHYSICS)),
    .control_rst_n, .memory_rst_n, .core_rst_n, .tx_rst_n, .rx_rst_n, .link_rst_n, .phy_reset_n,
    .master_req, .master_addr, .master_write, .master_wdata,
    .master_ack, .master_rdata, .master_error,
    .eth_reg_req, .eth_reg_addr, .eth_reg_write, .eth_reg_wdata,
    .eth_reg_ack, .eth_reg_rdata, .eth_reg_error,
    .core_reg_req, .core_reg_addr, .core_reg_write, .core_reg_wdata,
    .core_reg_ack, .core_reg_rdata, .core_reg_error,
    .builder_reg_req, .builder_reg_addr, .builder_reg_write, .builder_reg_wdata,
    .builder_reg_ack, .builder_reg_rdata, .builder_reg_error,
    .buffer_reg_req, .buffer_reg_addr, .buffer_reg_write, .buffer_reg_wdata,
    .buffer_reg_ack(1'b0), .buffer_reg_rdata(32'd0), .buffer_reg_error(1'b0),
    .trigger_in, .busy_out, .fe_command,
    .trigger_valid, .trigger_event, .trigger_time, .reserve_busy, .refused_reserve_toggle,
    .link_locked, .link_clock_toggle, .link_included,
    .flash_clock, .flash_clock_tristate, .flash_cs_n, .flash_mosi, .flash_miso(1'b0),
    .programn_out, .status_led,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(1'b1)
  );

  // CHECKING
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // LINK SOURCES
  // A receiver toggles every 32 link clocks and reports lock while out of reset.
  logic [7:0] lock_wanted = '1;

  for (genvar k = 0; k < 8; k++) begin : link_source
    logic [4:0] count;
    logic toggle;
    always_ff @(posedge link_clk[k] or negedge link_rst_n[k]) begin
      if (!link_rst_n[k]) begin
        count <= '0;
        toggle <= 1'b0;
      end else begin
        count <= count + 1'b1;
        if (count == 5'd31) toggle <= !toggle;
      end
    end
    assign link_clock_toggle[k] = toggle;
    assign link_locked[k] = lock_wanted[k] && link_rst_n[k];
  end

  // ETHERNET SLAVE
  int eth_requests = 0;

  always_ff @(posedge control_clk) begin
    eth_reg_ack <= 1'b0;
    if (eth_reg_req) begin
      eth_requests <= eth_requests + 1;
      eth_reg_ack <= 1'b1;
      eth_reg_rdata <= {8'hE0, eth_reg_addr};
      eth_reg_error <= 1'b0;
    end
  end

  // READOUT CORE SLAVE
  // Answers one cycle after the request, never while in reset, and errors on
  // the histogram window as the physics image does. core_hang holds the answer.
  int core_requests = 0;
  logic core_hang = 1'b0;
  logic core_pending;
  logic [23:0] core_last_addr;
  logic [31:0] core_last_write;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_pending <= 1'b0;
      core_reg_ack <= 1'b0;
      core_reg_rdata <= '0;
      core_reg_error <= 1'b0;
    end else begin
      core_reg_ack <= 1'b0;
      if (core_reg_req) begin
        core_requests <= core_requests + 1;
        core_pending <= 1'b1;
        core_last_addr <= core_reg_addr;
        if (core_reg_write) core_last_write <= core_reg_wdata;
      end
      if (core_pending && !core_hang) begin
        core_pending <= 1'b0;
        core_reg_ack <= 1'b1;
        core_reg_rdata <= {8'hC0, core_last_addr};
        core_reg_error <= core_last_addr >= 24'h008000;
      end
    end
  end

  // EVENT BUILDER SLAVE
  // Answers three cycles after the request, as the event builder does.
  int builder_requests = 0;
  logic [2:0]  builder_stage;
  logic [31:0] builder_answer [3];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) builder_stage <= '0;
    else builder_stage <= {builder_stage[1:0], builder_reg_req};
  end

  always_ff @(posedge core_clk) begin
    builder_answer[0] <= {8'hB0, builder_reg_addr};
    builder_answer[1] <= builder_answer[0];
    builder_answer[2] <= builder_answer[1];
  end

  assign builder_reg_ack = builder_stage[2];
  assign builder_reg_rdata = builder_stage[2] ? builder_answer[2] : '0;
  assign builder_reg_error = 1'b0;

  always_ff @(posedge core_clk) if (builder_reg_req) builder_requests <= builder_requests + 1;

  // TRIGGER RECORDS
  int records = 0;
  logic [23:0] record_event;
  logic [31:0] record_time;

  always_ff @(posedge core_clk) begin
    if (trigger_valid) begin
      records <= records + 1;
      record_event <= trigger_event;
      record_time <= trigger_time;
    end
  end

  `include "register_bus.svh"

  task automatic expect_read(input logic [23:0] address, input logic [31:0] value);
    access(address, 1'b0, '0, rdata, error);
    check(!error && rdata == value,
          $sformatf("read %06h gave %08h error %0b, expected %08h", address, rdata, error, value));
  endtask

  task automatic expect_error(input logic [23:0] address, input logic write);
    access(address, write, 32'h5A5A_5A5A, rdata, error);
    check(error, $sformatf("%s %06h did not answer an error", write ? "write" : "read", address));
  endtask

  task automatic write_register(input logic [23:0] address, input logic [31:0] value);
    access(address, 1'b1, value, rdata, error);
    check(!error, $sformatf("write %06h answered an error", address));
  endtask

  task automatic pulse_trigger();
    @(negedge control_clk);
    trigger_in = 1'b1;
    repeat (3) @(negedge control_clk);
    trigger_in = 1'b0;
  endtask

  // Serial line capture: wait for the start bit, then take the bits after it.
  task automatic capture_line(input int line, input int bits, output logic [63:0] value,
                              output bit twin_equal);
    int guard = 0;
    value = '0;
    twin_equal = 1'b1;
    while (!fe_command[line] && guard < 200) begin
      @(negedge control_clk);
      guard++;
    end
    check(guard < 200, $sformatf("no start bit on line %0d", line));
    for (int i = 0; i < bits; i++) begin
      @(negedge control_clk);
      value = {value[62:0], fe_command[line]};
      if (fe_command[line] != fe_command[line + 2]) twin_equal = 1'b0;
    end
  endtask

  // RESET EDGES
  realtime control_up, memory_up, core_up, tx_up, rx_up;

  always @(posedge control_rst_n) control_up = $realtime;
  always @(posedge memory_rst_n) memory_up = $realtime;
  always @(posedge core_rst_n) core_up = $realtime;
  always @(posedge tx_rst_n) tx_up = $realtime;
  always @(posedge rx_rst_n) rx_up = $realtime;

  // Counts falling edges of each domain reset, to show that a reset stays alone.
  int falls [6];

  always @(negedge memory_rst_n) falls[0]++;
  always @(negedge core_rst_n) falls[1]++;
  always @(negedge tx_rst_n) falls[2]++;
  always @(negedge rx_rst_n) falls[3]++;
  always @(negedge control_rst_n) falls[4]++;
  always @(negedge link_rst_n[2]) falls[5]++;

  task automatic expect_falls(input int memory, input int core, input int tx, input int rx,
                              input int control, input int link2, input string label);
    check(falls[0] == memory && falls[1] == core && falls[2] == tx && falls[3] == rx
          && falls[4] == control && falls[5] == link2,
          $sformatf("%s: reset falls memory %0d core %0d tx %0d rx %0d control %0d link2 %0d",
                    label, falls[0], falls[1], falls[2], falls[3], falls[4], falls[5]));
  endtask

  // Waits for the rising edge of a reset, then returns at the next falling
  // control edge, which drives a request into the first cycle after the reset.
  task automatic wait_release(input int domain);
    case (domain)
      0: @(posedge memory_rst_n);
      1: @(posedge core_rst_n);
      2: @(posedge tx_rst_n);
      default: @(posedge control_rst_n);
    endcase
  endtask

  // UNKNOWN OUTPUTS
  // Meaningful in a four-state simulator: no control output may be unknown
  // once its domain has left reset.
  bit powered = 1'b0;

  always @(negedge control_clk) begin
    if (powered && control_rst_n)
      check(^{busy_out, fe_command, master_ack, master_error, eth_reg_req,
                         status_led, phy_reset_n, flash_cs_n, flash_mosi, flash_clock,
                         flash_clock_tristate, programn_out, mdc, mdio_out, mdio_oe,
                         refused_reserve_toggle} !== 1'bx,
            $sformatf("unknown control-domain output %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b", busy_out, fe_command, master_ack, master_error, eth_reg_req, status_led, phy_reset_n, flash_cs_n, flash_mosi, flash_clock, flash_clock_tristate, programn_out, mdc, mdio_out, mdio_oe, refused_reserve_toggle));
  end

  always @(negedge core_clk) begin
    if (powered && core_rst_n)
      check(^{trigger_valid, link_included, core_reg_req, builder_reg_req} !== 1'bx,
            $sformatf("unknown core-domain output %b %b %b %b", trigger_valid, link_included, core_reg_req, builder_reg_req));
  end

  always @(negedge control_clk) begin
    if (powered)
      check(^{control_rst_n, memory_rst_n, core_rst_n, tx_rst_n, rx_rst_n, link_rst_n} !== 1'bx,
            $sformatf("unknown domain reset %b %b %b %b %b %b", control_rst_n, memory_rst_n, core_rst_n, tx_rst_n, rx_rst_n, link_rst_n));
  end

  // SOFT RESET PULSE LENGTH
  // A host reset pulse lasts exactly 64 control clocks after its last start.
  int pulse_cycles [11];
  int pulses_timed = 0;

  always @(negedge control_clk) begin
    if (control_rst_n) begin
      for (int d = 0; d < 11; d++) begin
        if (dut.resets.soft_start[d]) begin
          pulse_cycles[d] = 0;
        end else if (dut.resets.soft_active[d]) begin
          pulse_cycles[d]++;
        end else if (pulse_cycles[d] != 0) begin
          check(pulse_cycles[d] == 64, $sformatf("soft reset pulse %0d lasted %0d cycles", d, pulse_cycles[d]));
          pulses_timed++;
          pulse_cycles[d] = 0;
        end
      end
    end else begin
      for (int d = 0; d < 11; d++) pulse_cycles[d] = 0;
    end
  end

  // TRIGGER PATH ROUND TRIP
  // The record handshake must finish inside the trigger message, so it never
  // adds dead time of its own.
  always @(negedge control_clk) begin
    if (control_rst_n && dut.trigger.trigger_edge && dut.record_pending
        && dut.trigger.dead_count == '0 && dut.trigger.trigger_bits_left == '0)
      check(1'b0, "trigger edge refused only by the record handshake");
  end

  // TESTS
  logic [63:0] line_bits;
  bit twin;
  logic [31:0] value;
  logic [31:0] accepted_before;
  realtime start;
  int count_before;

  initial begin
    $timeformat(-9, 0, " ns", 0);

    // POWER-UP ORDER
    #200 pll_a_locked = 1'b1;
    #400 pll_b_locked = 1'b1;
    wait (core_rst_n && tx_rst_n && rx_rst_n && memory_rst_n);
    wait_cycles(2);
    for (int i = 0; i < 6; i++) falls[i] = 0;
    powered = 1'b1;
    check(control_up < memory_up && control_up < core_up && control_up < tx_up && control_up < rx_up,
          $sformatf("control did not leave reset first: %0.0f %0.0f %0.0f %0.0f %0.0f",
                    control_up, memory_up, core_up, tx_up, rx_up));
    check(tx_up > 600.0, "tx left reset before PLL B locked");
    check(!phy_reset_n, "PHY reset released too early");
    wait_cycles(1 << PHY_RESET_LOG2);
    check(phy_reset_n, "PHY reset not released");
    check(busy_out, "busy not asserted with the run stopped");
    check(flash_cs_n && programn_out, "flash selected or PROGRAMN driven");

    // REGISTER DECODE
    expect_read(24'h000000, {ID_MAGIC, ID_VERSION, 8'(VARIANT_PHYSICS)});
    expect_read(24'h000001, 32'd0);
    expect_read(24'h000002, 32'd0);
    expect_read(24'h000003, 32'h0000_007F);
    expect_read(24'h000100, 32'd50);
    expect_read(24'h000106, 32'd0);
    expect_read(24'h000107, 32'h0000_0003);
    expect_read(24'h000111, 32'h0000_00FF);
    expect_read(24'h000112, 32'd1);
    expect_error(24'h000000, 1'b1);
    write_register(24'h000004, 32'hDEAD_BEEF);
    expect_read(24'h000004, 32'hDEAD_BEEF);
    expect_error(24'h000005, 1'b0);
    expect_error(24'h0000FF, 1'b1);
    expect_error(24'h000102, 1'b1);
    expect_error(24'h000200, 1'b0);
    expect_error(24'h0002FF, 1'b1);
    expect_error(24'h000407, 1'b0);
    expect_error(24'h000500, 1'b0);
    expect_error(24'h000FFF, 1'b0);
    expect_error(24'h001900, 1'b0);
    expect_error(24'h002000, 1'b0);
    expect_error(24'h007FFF, 1'b0);
    expect_error(24'h010000, 1'b0);
    expect_error(24'hFFFFFF, 1'b1);
    check(eth_requests == 0 && core_requests == 0 && builder_requests == 0,
          "an unmapped address reached a slave");

    expect_read(24'h000300, 32'hE000_0300);
    expect_read(24'h0003FF, 32'hE000_03FF);
    check(eth_requests == 2, "Ethernet slave requests");
    expect_read(24'h001000, 32'hC000_1000);
    expect_read(24'h0017FF, 32'hC000_17FF);
    write_register(24'h001234, 32'h1234_5678);
    check(core_last_addr == 24'h001234 && core_last_write == 32'h1234_5678, "core write not delivered");
    expect_error(24'h008000, 1'b0);
    expect_error(24'h00FFFF, 1'b0);
    check(core_requests == 5, $sformatf("core slave saw %0d requests, expected 5", core_requests));
    expect_read(24'h001800, 32'hB000_1800);
    expect_read(24'h0018FF, 32'hB000_18FF);
    check(builder_requests == 2 && core_requests == 5, "builder window routed to the wrong slave");

    // TRIGGER REFUSED WHILE BUSY
    pulse_trigger();
    wait_cycles(40);
    check(fe_command == 4'b0000, "trigger line moved with the run stopped");
    expect_read(24'h000103, 32'd1);
    expect_read(24'h000102, 32'd0);

    write_register(24'h000001, 32'd1);
    wait_cycles(5);
    expect_read(24'h000103, 32'd0);
    expect_read(24'h000001, 32'd1);
    expect_read(24'h000107, 32'd0);
    check(!busy_out, "busy asserted in a run");

    write_register(24'h000001, 32'd3);
    pulse_trigger();
    wait_cycles(5);
    check(busy_out, "busy force not seen on busy_out");
    write_register(24'h000001, 32'd1);

    @(negedge core_clk) reserve_busy = 1'b1;
    wait_cycles(6);
    check(busy_out, "reserve busy not seen on busy_out");
    pulse_trigger();
    wait_cycles(5);
    @(negedge core_clk) reserve_busy = 1'b0;
    wait_cycles(6);
    expect_read(24'h000103, 32'd2);
    expect_read(24'h000102, 32'd0);
    check(records == 0, "a refused trigger reached the core domain");

    // TRIGGER MESSAGE AND RECORD
    write_register(24'h000101, 32'h00A5_C3F0);
    fork
      pulse_trigger();
      capture_line(0, 25, line_bits, twin);
    join
    check(line_bits[24:1] == 24'hA5C3F0, $sformatf("trigger message carried %06h", line_bits[24:1]));
    check(^line_bits[24:0] == 1'b1, "trigger message parity is not odd");
    check(twin, "trigger lines 0 and 2 differ");
    wait_cycles(10);
    check(fe_command == 4'b0000, "trigger line not idle low after the message");
    check(records == 1 && record_event == 24'hA5C3F0, "trigger record missing or wrong in the core domain");
    read_register(24'h000105, value);
    check(record_time != 0 && record_time < value, "trigger time stamp out of order");
    expect_read(24'h000101, 32'h00A5_C3F1);
    expect_read(24'h000102, 32'd1);

    // DEAD TIME
    write_register(24'h000100, 32'd200);
    wait_cycles(60);
    start = $realtime;
    pulse_trigger();
    wait_cycles(100);
    pulse_trigger();
    wait (!busy_out);
    check(($realtime - start) / 20.0 >= 200.0 && ($realtime - start) / 20.0 <= 206.0,
          $sformatf("dead time lasted %0.1f cycles", ($realtime - start) / 20.0));
    pulse_trigger();
    wait_cycles(30);
    expect_read(24'h000104, 32'd1);
    expect_read(24'h000102, 32'd3);
    check(records == 3, "accepted triggers and records differ");
    write_register(24'h000100, 32'd50);

    // TRIGGERS AT THE MESSAGE RATE
    // With no dead time the 26-clock message alone spaces the triggers, and
    // every record must have crossed to the core before the next one.
    write_register(24'h000100, 32'd0);
    wait_cycles(250);
    repeat (8) begin
      pulse_trigger();
      wait_cycles(24);
    end
    wait_cycles(30);
    expect_read(24'h000104, 32'd1);
    expect_read(24'h000102, 32'd11);
    check(records == 11 && record_event == 24'hA5C3FA,
          $sformatf("%0d records at the message rate, last event %06h", records, record_event));
    write_register(24'h000100, 32'd50);

    // COMMAND MESSAGE
    wait_cycles(250);
    fork
      write_register(24'h000106, 32'h0212_3456);
      capture_line(1, 33, line_bits, twin);
    join
    check(line_bits[32:1] == 32'h0212_3456, $sformatf("command message carried %08h", line_bits[32:1]));
    check(^line_bits[32:0] == 1'b1, "command message parity is not odd");
    check(twin, "command lines 1 and 3 differ");
    write_register(24'h000106, 32'h0100_0000);
    expect_error(24'h000106, 1'b1);
    wait_cycles(40);

    // LINK MONITOR
    write_register(24'h000112, 32'd4);
    wait (link_included == 8'hFF);
    expect_read(24'h000110, 32'h00FF_FFFF);

    @(negedge link_clk[3]) lock_wanted[3] = 1'b0;
    start = $realtime;
    wait (!link_included[3]);
    check($realtime - start < 10000.0, $sformatf("lock loss excluded after %0.0f ns", $realtime - start));
    $display("lock loss to exclusion: %0.0f ns", $realtime - start);
    check(link_included == 8'hF7, "another link left on lock loss of link 3");
    wait_cycles(20);
    lock_wanted[3] = 1'b1;
    start = $realtime;
    wait (link_included[3]);
    check($realtime - start >= 3000.0, "link 3 rejoined before the stable time");

    link_running[5] = 1'b0;
    start = $realtime;
    wait (!link_included[5]);
    check($realtime - start < 10000.0, $sformatf("clock loss excluded after %0.0f ns", $realtime - start));
    $display("clock loss to exclusion: %0.0f ns", $realtime - start);
    wait (!link_rst_n[5]);
    wait_cycles(200);
    link_running[5] = 1'b1;
    wait (link_included[5]);
    check(link_included == 8'hFF, "links not all included after the rejoins");
    expect_read(24'h000118 + 24'd3, 32'd1);
    expect_read(24'h000118 + 24'd5, 32'd1);
    expect_read(24'h000118 + 24'd0, 32'd0);

    // LINK ENABLE
    write_register(24'h000111, 32'h0000_00BF);
    wait_cycles(5);
    check(link_included == 8'hBF, "a disabled link stayed included");
    write_register(24'h000111, 32'h0000_00FF);
    wait (link_included == 8'hFF);
    expect_read(24'h000118 + 24'd6, 32'd1);

    // RESET OF EACH DOMAIN ALONE
    // Each reset is started by the host, an access is made during it, and a
    // second access is driven into the first control cycle after it ends.
    expect_falls(0, 0, 0, 0, 0, 0, "before soft resets");

    write_register(24'h000002, 32'h0000_0002);
    count_before = core_requests;
    expect_read(24'h001004, 32'hC000_1004);
    check(core_requests == count_before + 1, "access during core reset not run once after it");
    count_before = records;
    pulse_trigger();
    wait_cycles(5);
    fork
      begin
        write_register(24'h000002, 32'h0000_0002);
        wait_cycles(2);
        pulse_trigger();
      end
      begin
        wait_release(1);
        @(negedge control_clk);
        expect_read(24'h001008, 32'hC000_1008);
      end
    join
    expect_falls(0, 2, 0, 0, 0, 0, "core reset");
    wait_cycles(60);
    check(records == count_before + 1, "a trigger during the core reset reached the core domain");

    write_register(24'h000002, 32'h0000_0001);
    wait_release(0);
    @(negedge control_clk);
    expect_read(24'h000004, 32'hDEAD_BEEF);
    expect_falls(1, 2, 0, 0, 0, 0, "memory reset");

    write_register(24'h000002, 32'h0000_0004);
    wait_release(2);
    @(negedge control_clk);
    expect_read(24'h000310, 32'hE000_0310);
    wait (rx_rst_n);
    expect_falls(1, 2, 1, 1, 0, 0, "Ethernet reset");

    write_register(24'h000002, 32'h0000_0400);
    wait (!link_rst_n[2]);
    wait (link_rst_n[2]);
    expect_falls(1, 2, 1, 1, 0, 1, "link 2 reset");
    wait (link_included == 8'hFF);
    check(link_rst_n == 8'hFF, "link resets not released");

    // CORE ACCESS TIME-OUT AND CANCEL
    core_hang = 1'b1;
    count_before = core_requests;
    expect_error(24'h001010, 1'b0);
    expect_error(24'h001014, 1'b0);
    check(core_requests == count_before + 1, "a refused access reached the core slave");
    core_hang = 1'b0;
    wait_cycles(20);
    expect_read(24'h001018, 32'hC000_1018);

    // CONTROL DOMAIN RESET
    // Control clocks every other domain, so its reset takes all of them along.
    @(negedge control_clk) pll_a_locked = 1'b0;
    #100 pll_a_locked = 1'b1;
    wait_release(3);
    @(negedge control_clk);
    expect_read(24'h000000, {ID_MAGIC, ID_VERSION, 8'(VARIANT_PHYSICS)});
    expect_read(24'h000004, 32'd0);
    expect_falls(2, 3, 2, 2, 1, 2, "control reset");
    wait (core_rst_n);
    expect_read(24'h00100C, 32'hC000_100C);
    check(pulses_timed >= 4, $sformatf("only %0d soft reset pulses timed", pulses_timed));

    if (errors == 0) $display("PASS control_unit_tb");
    else $display("FAILED control_unit_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #3ms;
    $display("FAILED control_unit_tb: time-out");
    $finish;
  end

  final if (errors != 0) $fatal(1, "control_unit_tb failed");

endmodule
