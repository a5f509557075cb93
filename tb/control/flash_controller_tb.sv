// Self-checking testbench of the flash controller and reload through the control unit's register bus.
`timescale 1ns / 1ps
module flash_controller_tb;

  import tpc_pkg::*;

  localparam int BUS_TIMEOUT = 256;
  localparam logic [23:0] FLASH_COMMAND = 24'h000400;
  localparam logic [23:0] FLASH_ADDRESS = 24'h000401;
  localparam logic [23:0] FLASH_STATUS = 24'h000402;
  localparam logic [23:0] FLASH_ID = 24'h000403;
  localparam logic [23:0] FLASH_REFUSED = 24'h000404;
  localparam logic [23:0] RELOAD = 24'h000405;
  localparam logic [23:0] FLASH_PROTECTED = 24'h000406;
  localparam logic [23:0] FLASH_PAGE = 24'h000440;
  localparam int PROGRAM_TIMEOUT = 1 << 19;
  localparam int RELOAD_DELAY = 10_000;
  localparam int RELOAD_WIDTH = 50;
  localparam int PAGE_TRANSFER = 260 * 8 * 4;       // clocks to send a command, address and 256 bytes

  // CLOCKS
  // The link clocks stay stopped: the flash lives in the control domain.
  logic control_clk = 1'b0;
  logic memory_clk = 1'b0;
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rx_clk = 1'b0;

  always #10.0 control_clk = !control_clk;
  always #5.0 memory_clk = !memory_clk;
  always #6.667 core_clk = !core_clk;
  always #4.0 tx_clk = !tx_clk;
  always #4.01 rx_clk = !rx_clk;

  // DUT
  logic pll_a_locked = 1'b0;
  logic pll_b_locked = 1'b0;
  logic [7:0] image_variant = 8'(VARIANT_PHYSICS);
  logic control_rst_n, memory_rst_n, core_rst_n, tx_rst_n, rx_rst_n, phy_reset_n;
  logic [7:0] link_rst_n;
  logic master_req = 1'b0;
  logic [23:0] master_addr = '0;
  logic master_write = 1'b0;
  logic [31:0] master_wdata = '0;
  logic master_ack;
  logic [31:0] master_rdata;
  logic master_error;
  logic eth_reg_req, eth_reg_write;
  logic [23:0] eth_reg_addr;
  logic [31:0] eth_reg_wdata;
  logic core_reg_req, core_reg_write;
  logic [23:0] core_reg_addr;
  logic [31:0] core_reg_wdata;
  logic builder_reg_req, builder_reg_write;
  logic [23:0] builder_reg_addr;
  logic [31:0] builder_reg_wdata;
  logic busy_out;
  logic [3:0] fe_command;
  logic trigger_valid;
  logic [23:0] trigger_event;
  logic [31:0] trigger_time;
  logic [7:0] link_included;
  logic flash_clock, flash_clock_tristate, flash_cs_n, flash_mosi, programn_out;
  wire  flash_miso;
  logic [3:0] status_led;

  control_unit #(.PHY_RESET_LOG2(4), .BUS_TIMEOUT(BUS_TIMEOUT)) dut (
    .control_clk, .memory_clk, .core_clk, .tx_clk, .rx_clk, .link_clk(8'd0),
    .pll_a_locked, .pll_b_locked, .image_variant,
    .control_rst_n, .memory_rst_n, .core_rst_n, .tx_rst_n, .rx_rst_n, .link_rst_n, .phy_reset_n,
    .master_req, .master_addr, .master_write, .master_wdata,
    .master_ack, .master_rdata, .master_error,
    .eth_reg_req, .eth_reg_addr, .eth_reg_write, .eth_reg_wdata,
    .eth_reg_ack(1'b0), .eth_reg_rdata(32'd0), .eth_reg_error(1'b0),
    .core_reg_req, .core_reg_addr, .core_reg_write, .core_reg_wdata,
    .core_reg_ack(1'b0), .core_reg_rdata(32'd0), .core_reg_error(1'b0),
    .builder_reg_req, .builder_reg_addr, .builder_reg_write, .builder_reg_wdata,
    .builder_reg_ack(1'b0), .builder_reg_rdata(32'd0), .builder_reg_error(1'b0),
    .buffer_reg_req(), .buffer_reg_addr(), .buffer_reg_write(), .buffer_reg_wdata(),
    .buffer_reg_ack(1'b0), .buffer_reg_rdata(32'd0), .buffer_reg_error(1'b0),
    .trigger_in(1'b0), .busy_out, .fe_command,
    .trigger_valid, .trigger_event, .trigger_time, .reserve_busy(1'b0), .refused_reserve_toggle(),
    .link_locked(8'd0), .link_clock_toggle(8'd0), .link_included,
    .flash_clock, .flash_clock_tristate, .flash_cs_n, .flash_mosi, .flash_miso,
    .programn_out, .status_led,
    .mdc(), .mdio_out(), .mdio_oe(), .mdio_in(1'b1)
  );

  // FLASH
  USRMCLK flash_clock_pin (.USRMCLKI(flash_clock), .USRMCLKTS(flash_clock_tristate));

  spi_flash flash (.sck(flash_clock_pin.mclk), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

  // CHECKING
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // CONTROL CLOCK COUNT
  longint cycle = 0;
  always @(posedge control_clk) cycle++;

  // SCK RATE
  // SCK must be exactly a quarter of the control clock while the flash is selected.
  realtime last_sck_rise = 0.0;
  realtime shortest_sck = 1.0e9;

  always @(posedge flash_clock_pin.mclk) begin
    if (!flash_cs_n && $realtime - last_sck_rise < shortest_sck) shortest_sck = $realtime - last_sck_rise;
    last_sck_rise = $realtime;
  end

  // PROGRAMN
  // Every fall is timed from the acknowledge of the last accepted reload.
  longint reload_ack_cycle = -1;
  longint programn_fell = -1;
  int programn_falls = 0;
  int programn_width = 0;

  always @(negedge programn_out) begin
    programn_falls++;
    programn_fell = cycle;
  end

  always @(posedge programn_out) if (programn_fell >= 0) programn_width = int'(cycle - programn_fell);

  `include "register_bus.svh"

  task automatic expect_read(input logic [23:0] address, input logic [31:0] value, input string what);
    access(address, 1'b0, '0, rdata, error);
    check(!error && rdata == value,
          $sformatf("%s: read %06h gave %08h error %0b, expected %08h", what, address, rdata, error, value));
  endtask

  task automatic write_register(input logic [23:0] address, input logic [31:0] value, input string what);
    access(address, 1'b1, value, rdata, error);
    check(!error, $sformatf("%s: write %08h to %06h answered an error", what, value, address));
  endtask

  task automatic expect_refused(input logic [23:0] address, input logic [31:0] value, input string what);
    access(address, 1'b1, value, rdata, error);
    check(error, $sformatf("%s: write %08h to %06h did not answer an error", what, value, address));
  endtask

  // FLASH OPERATIONS
  logic [31:0] command_value;
  int busy_cycles;

  // Polls FLASH_COMMAND until busy clears, and returns the clocks it took
  task automatic wait_idle(input int limit, input string what);
    longint start;
    start = cycle;
    do begin
      wait_cycles(16);
      read_register(FLASH_COMMAND, command_value);
    end while (command_value[0] && cycle - start < limit);
    busy_cycles = int'(cycle - start);
    check(!command_value[0], $sformatf("%s: still busy after %0d clocks", what, busy_cycles));
  endtask

  task automatic run_operation(input int operation, input int limit, input string what);
    write_register(FLASH_COMMAND, operation, what);
    wait_idle(limit, what);
    check(command_value[7:4] == 4'(operation),
          $sformatf("%s: FLASH_COMMAND %08h gives the last operation as %0d", what, command_value, command_value[7:4]));
  endtask

  task automatic expect_completed(input string what);
    check(command_value[2:0] == 3'b000,
          $sformatf("%s: FLASH_COMMAND %08h, expected neither busy, refused nor timed out", what, command_value));
  endtask

  logic [31:0] page_words [64];

  // Icarus does not return an output argument into an array element, so
  // each word goes through a variable.
  task automatic read_page_buffer();
    logic [31:0] word;
    for (int i = 0; i < 64; i++) begin
      read_register(FLASH_PAGE + 24'(i), word);
      page_words[i] = word;
    end
  endtask

  function automatic logic [31:0] flash_word(input logic [23:0] address);
    return {flash.byte_at(address), flash.byte_at(address + 24'd1), flash.byte_at(address + 24'd2),
            flash.byte_at(address + 24'd3)};
  endfunction

  function automatic logic [31:0] pattern(input logic [23:0] page, input int word);
    return {page[23:8], 8'(word), 8'(~word)} ^ 32'h5A00_00A5;
  endfunction

  task automatic write_page_buffer(input logic [23:0] page);
    for (int i = 0; i < 64; i++) write_register(FLASH_PAGE + 24'(i), pattern(page, i), "page buffer");
  endtask

  task automatic expect_flash_page(input logic [23:0] page, input string what);
    int wrong = 0;
    for (int i = 0; i < 64; i++) if (flash_word(page + 24'(4 * i)) != pattern(page, i)) wrong++;
    check(wrong == 0, $sformatf("%s: %0d words of flash page %06h differ from what was programmed", what, wrong, page));
  endtask

  task automatic expect_page_buffer(input logic [23:0] page, input string what);
    int wrong = 0;
    read_page_buffer();
    for (int i = 0; i < 64; i++)
      if (page_words[i] != flash_word(page + 24'(4 * i))) begin
        if (wrong == 0)
          $display("  %s: word %0d reads %08h, flash %08h", what, i, page_words[i], flash_word(page + 24'(4 * i)));
        wrong++;
      end
    check(wrong == 0, $sformatf("%s: %0d page buffer words differ from flash page %06h", what, wrong, page));
  endtask

  // RELOAD
  function automatic logic [31:0] reload_word(input int image, input int expected, input logic [15:0] key = 16'h7C50);
    return {key, 8'(image), 8'(expected)};
  endfunction

  logic [31:0] refused_before;
  int selects_before;

  task automatic expect_reload_refused(input logic [31:0] word, input string what);
    int falls;
    falls = programn_falls;
    read_register(FLASH_REFUSED, refused_before);
    expect_refused(RELOAD, word, what);
    expect_read(FLASH_REFUSED, refused_before + 32'h0001_0000, {what, ", refused reload count"});
    wait_cycles(RELOAD_DELAY + 2 * RELOAD_WIDTH);
    check(programn_falls == falls && programn_out, $sformatf("%s: PROGRAMN moved after a refused reload", what));
  endtask

  // Boots the control domain afresh, as after a reconfiguration into another image
  task automatic power_up(input int variant);
    pll_a_locked = 1'b0;
    pll_b_locked = 1'b0;
    image_variant = 8'(variant);
    #200;
    check(flash_cs_n === 1'b1 && flash_mosi === 1'b0 && flash_clock_tristate === 1'b0 && flash_clock === 1'b0,
          $sformatf("in reset: CS %b MOSI %b USRMCLK %b tristate %b, expected deselected, low and driven low",
                    flash_cs_n, flash_mosi, flash_clock, flash_clock_tristate));
    check(programn_out === 1'b1, "PROGRAMN low in reset");
    pll_a_locked = 1'b1;
    #400 pll_b_locked = 1'b1;
    wait (control_rst_n && core_rst_n && tx_rst_n && memory_rst_n);
    wait_cycles(4);
    check(flash_cs_n === 1'b1 && flash_mosi === 1'b0 && flash_clock_tristate === 1'b0 && flash_clock === 1'b0,
          $sformatf("after reset: CS %b MOSI %b USRMCLK %b tristate %b, expected deselected, low and driven low",
                    flash_cs_n, flash_mosi, flash_clock, flash_clock_tristate));
    expect_read(24'h000000, {ID_MAGIC, ID_VERSION, 8'(variant)}, "identification register");
    expect_read(RELOAD, 32'd0, "no reload pending after power-up");
  endtask

  task automatic expect_reload_accepted(input int variant, input int image);
    string what;
    longint fell_at;
    int falls;
    what = $sformatf("reload of image %0d from variant %0d", image, variant);
    falls = programn_falls;
    write_register(RELOAD, reload_word(image, variant), what);
    reload_ack_cycle = cycle;
    check(programn_out, {what, ": PROGRAMN fell with the acknowledge"});
    expect_read(RELOAD, 32'd1, {what, ", pending"});
    read_register(FLASH_REFUSED, refused_before);
    expect_refused(RELOAD, reload_word(image, variant), {what, ", repeated while pending"});
    expect_read(FLASH_REFUSED, refused_before + 32'h0001_0000, {what, ", refused while pending, count"});
    selects_before = int'(flash.selects);
    expect_refused(FLASH_COMMAND, 32'd1, {what, ", identify while pending"});
    wait_cycles(100);
    check(int'(flash.selects) == selects_before, {what, ": identify while pending selected the flash"});
    wait (programn_falls != falls || cycle > reload_ack_cycle + 2 * RELOAD_DELAY);
    fell_at = programn_fell;
    check(programn_falls == falls + 1, {what, ": PROGRAMN did not fall"});
    if (programn_falls == falls + 1)
      check(fell_at - reload_ack_cycle >= RELOAD_DELAY - 1 && fell_at - reload_ack_cycle <= RELOAD_DELAY + 1,
            $sformatf("%s: PROGRAMN fell %0d clocks after the acknowledge, expected %0d", what,
                      fell_at - reload_ack_cycle, RELOAD_DELAY));
    wait (programn_out || cycle > fell_at + 4 * RELOAD_WIDTH);
    wait_cycles(2);
    check(programn_out && programn_width >= RELOAD_WIDTH - 1 && programn_width <= RELOAD_WIDTH + 1,
          $sformatf("%s: PROGRAMN low for %0d clocks, expected %0d", what, programn_width, RELOAD_WIDTH));
    $display("%s: PROGRAMN fell %0d clocks after the acknowledge, low for %0d", what,
             fell_at - reload_ack_cycle, programn_width);
    wait_cycles(2 * RELOAD_DELAY);
    check(programn_falls == falls + 1 && programn_out, {what, ": PROGRAMN pulsed again"});
    // In simulation the device does not reconfigure, so the request clears
    expect_read(RELOAD, 32'd0, {what, ", pending after the pulse"});
  endtask

  // TESTS
  logic [31:0] value;
  logic [31:0] refused;
  realtime started;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    power_up(VARIANT_PHYSICS);

    // REGISTERS AFTER RESET
    expect_read(FLASH_COMMAND, 32'd0, "FLASH_COMMAND after reset");
    expect_read(FLASH_PROTECTED, 32'h0040_0000, "FLASH_PROTECTED");
    expect_read(FLASH_REFUSED, 32'd0, "FLASH_REFUSED after reset");
    check(flash.selects == 0, "flash selected before any operation");

    // IDENTIFICATION AND STATUS
    run_operation(1, 4096, "identify");
    expect_completed("identify");
    expect_read(FLASH_ID, 32'h00EF_4018, "FLASH_ID");
    run_operation(2, 4096, "read status");
    expect_completed("read status");
    expect_read(FLASH_STATUS, 32'h0000_0000, "FLASH_STATUS of an idle flash");
    check(flash.selects == 2, $sformatf("identify and read status selected the flash %0d times", flash.selects));

    // PAGE BUFFER
    write_page_buffer(24'h123400);
    read_page_buffer();
    for (int i = 0; i < 64; i++)
      check(page_words[i] == pattern(24'h123400, i), $sformatf("page buffer word %0d reads %08h", i, page_words[i]));

    // READ PAGE
    // Bits 7:0 of the address are ignored, and byte 4i lands in bits 31:24 of word i.
    for (int i = 0; i < 256; i++) flash.preset(24'h4A5B00 + 24'(i), 8'(i * 7 + 3));
    write_register(FLASH_ADDRESS, 32'h004A_5BC3, "read page address");
    expect_read(FLASH_ADDRESS, 32'h004A_5BC3, "FLASH_ADDRESS");
    run_operation(3, 2 * PAGE_TRANSFER, "read page");
    expect_completed("read page");
    expect_page_buffer(24'h4A5B00, "read page");
    check(page_words[0] == 32'h030A_1118, $sformatf("read page word 0 is %08h, expected 030a1118", page_words[0]));

    // PROGRAM PAGE AND READ BACK
    flash.preset(24'h500100, 8'h00);
    write_page_buffer(24'h500100);
    write_register(FLASH_ADDRESS, 32'h0050_017F, "program address");
    started = $realtime;
    run_operation(4, PROGRAM_TIMEOUT, "program page");
    expect_completed("program page");
    check($realtime - started >= flash.program_time,
          $sformatf("program page busy for %0.0f ns, the flash for %0.0f ns", $realtime - started, flash.program_time));
    check(flash.programs == 1 && flash.ignored == 0, "program page did not reach the flash with write enable");
    check(flash_word(24'h500100) == (pattern(24'h500100, 0) & 32'h00FF_FFFF), "program page set a cleared bit");
    flash.preset(24'h500100, pattern(24'h500100, 0) >> 24);
    expect_flash_page(24'h500100, "program page");
    read_register(FLASH_STATUS, value);
    check(value[1:0] == 2'b00, $sformatf("FLASH_STATUS %02h after a program, expected WIP and WEL clear", value));
    write_page_buffer(24'h000000);
    run_operation(3, 2 * PAGE_TRANSFER, "read back");
    expect_page_buffer(24'h500100, "read back of the programmed page");

    // ERASE AND READ BACK
    flash.preset(24'h501000, 8'h12);
    flash.preset(24'h4FFFFF, 8'h34);
    write_register(FLASH_ADDRESS, 32'h0050_0ABC, "erase address");
    run_operation(5, 1 << 26, "erase sector");
    expect_completed("erase sector");
    check(flash.erases == 1, "erase did not reach the flash");
    write_register(FLASH_ADDRESS, 32'h0050_0100, "read back address");
    run_operation(3, 2 * PAGE_TRANSFER, "read back");
    read_page_buffer();
    begin
      int ones;
      ones = 0;
      for (int i = 0; i < 64; i++) if (page_words[i] == 32'hFFFF_FFFF) ones++;
      check(ones == 64, $sformatf("erased page reads back %0d words of all ones of 64", ones));
    end
    check(flash.byte_at(24'h501000) == 8'h12 && flash.byte_at(24'h4FFFFF) == 8'h34, "erase went past its sector");

    // GOLDEN REGION
    // Refused at the write, with nothing sent to the flash.
    selects_before = int'(flash.selects);
    write_register(FLASH_ADDRESS, 32'h003F_FF00, "golden program address");
    expect_refused(FLASH_COMMAND, 32'd4, "program of the golden image's last page");
    read_register(FLASH_COMMAND, value);
    check(!value[0] && value[1], $sformatf("FLASH_COMMAND %08h after a refused program, expected refused and idle", value));
    expect_read(FLASH_REFUSED, 32'd1, "golden program refusal count");
    write_register(FLASH_ADDRESS, 32'h0000_0000, "golden erase address");
    expect_refused(FLASH_COMMAND, 32'd5, "erase of the golden image's first sector");
    write_register(FLASH_ADDRESS, 32'h003F_FFFF, "golden erase address");
    expect_refused(FLASH_COMMAND, 32'd5, "erase of the golden image's last sector");
    read_register(FLASH_COMMAND, value);
    check(!value[0] && value[1], $sformatf("FLASH_COMMAND %08h after a refused erase", value));
    expect_read(FLASH_REFUSED, 32'd3, "golden refusal count");
    wait_cycles(200);
    check(int'(flash.selects) == selects_before, "a refused golden operation selected the flash");
    write_register(FLASH_ADDRESS, 32'h0040_0000, "first address outside the golden image");
    run_operation(5, 1 << 26, "erase of the physics image's first sector");
    expect_completed("erase at the protection boundary");
    write_page_buffer(24'h400000);
    run_operation(4, PROGRAM_TIMEOUT, "program of the physics image's first page");
    expect_completed("program at the protection boundary");
    expect_flash_page(24'h400000, "program at the protection boundary");
    expect_read(FLASH_REFUSED, 32'd3, "refusal count after accepted operations");

    // WRITES WHILE BUSY, UNKNOWN OPERATIONS
    flash.program_time = 200_000.0;
    write_register(FLASH_ADDRESS, 32'h0040_0100, "busy program address");
    write_page_buffer(24'h400100);
    write_register(FLASH_COMMAND, 32'd4, "program kept busy");
    wait_cycles(20);
    read_register(FLASH_COMMAND, value);
    check(value[0], "FLASH_COMMAND not busy right after a program started");
    selects_before = int'(flash.selects);
    expect_refused(FLASH_COMMAND, 32'd1, "identify while busy");
    expect_refused(FLASH_COMMAND, 32'd5, "erase while busy");
    access(FLASH_PAGE + 24'd5, 1'b0, '0, rdata, error);
    check(error, "page buffer read while busy did not answer an error");
    expect_refused(FLASH_PAGE + 24'd5, 32'hDEAD_BEEF, "page buffer write while busy");
    wait_idle(PROGRAM_TIMEOUT, "program kept busy");
    expect_completed("program kept busy");
    check(flash.erases == 2 && flash.programs == 3, "an operation refused while busy reached the flash");
    expect_flash_page(24'h400100, "program with refused page buffer accesses");
    expect_read(FLASH_PAGE + 24'd5, pattern(24'h400100, 5), "page buffer word written while busy");
    expect_read(FLASH_REFUSED, 32'd3, "refusal count after busy refusals");
    flash.program_time = flash.PROGRAM_TIME;
    selects_before = int'(flash.selects);
    for (int operation = 0; operation < 16; operation++)
      if (operation == 0 || operation > 5) expect_refused(FLASH_COMMAND, 32'(operation), $sformatf("operation %0d", operation));
    wait_cycles(100);
    check(int'(flash.selects) == selects_before, "an unknown operation selected the flash");

    // PAGE BUFFER WHILE READ PAGE FILLS IT
    write_register(FLASH_ADDRESS, 32'h004A_5B00, "read page address");
    write_register(FLASH_COMMAND, 32'd3, "read page with accesses");
    wait_cycles(40);
    access(FLASH_PAGE, 1'b0, '0, rdata, error);
    check(error, "page buffer read during read page did not answer an error");
    expect_refused(FLASH_PAGE + 24'd63, 32'h0BAD_0BAD, "page buffer write during read page");
    wait_idle(2 * PAGE_TRANSFER, "read page with accesses");
    expect_page_buffer(24'h4A5B00, "read page with refused accesses");

    // PROGRAM TIME-OUT
    // The flash stays busy past 2^19 clocks. The next operation waits for it.
    flash.program_time = 11_000_000.0;
    write_register(FLASH_ADDRESS, 32'h0040_0200, "time-out address");
    run_operation(4, 2 * PROGRAM_TIMEOUT, "program that times out");
    check(command_value[2] && !command_value[0],
          $sformatf("FLASH_COMMAND %08h after a program time-out, expected bit 2", command_value));
    // The limit may count from the write or from the end of the page transfer
    check(busy_cycles >= PROGRAM_TIMEOUT && busy_cycles <= PROGRAM_TIMEOUT + PAGE_TRANSFER + 1024,
          $sformatf("program timed out after %0d clocks, expected 2^19 after the write or the transfer", busy_cycles));
    $display("program time-out after %0d clocks", busy_cycles);
    wait (!flash.wip);
    flash.program_time = flash.PROGRAM_TIME;
    run_operation(2, 4096, "read status after the time-out");
    expect_completed("read status after the time-out");

    // ERASE LONGER THAN THE PROGRAM TIME-OUT
    flash.erase_time = 15_000_000.0;
    write_register(FLASH_ADDRESS, 32'h0040_1000, "long erase address");
    run_operation(5, 1 << 26, "erase of 15 ms");
    expect_completed("erase of 15 ms");
    flash.erase_time = flash.ERASE_TIME;

    // RELOAD REFUSED
    expect_reload_refused(reload_word(1, 0, 16'h7C51), "reload with a wrong key");
    expect_reload_refused(reload_word(1, 2), "reload expecting the golden variant in physics");
    expect_reload_refused(reload_word(1, 1), "reload expecting the calibration variant in physics");
    expect_reload_refused(reload_word(0, 0), "reload of physics from physics");
    expect_reload_refused(reload_word(2, 0), "reload of image 2");
    flash.erase_time = 500_000.0;
    write_register(FLASH_ADDRESS, 32'h0040_2000, "erase during reload");
    write_register(FLASH_COMMAND, 32'd5, "erase during reload");
    wait_cycles(200);
    expect_reload_refused(reload_word(1, 0), "reload during an erase");
    wait_idle(1 << 26, "erase during reload");
    flash.erase_time = flash.ERASE_TIME;
    flash.program_time = 300_000.0;
    write_register(FLASH_COMMAND, 32'd4, "program during reload");
    wait_cycles(200);
    expect_reload_refused(reload_word(1, 0), "reload during a program");
    wait_idle(PROGRAM_TIMEOUT, "program during reload");
    flash.program_time = flash.PROGRAM_TIME;
    expect_read(FLASH_REFUSED, 32'h0007_0003, "refusal counts");
    check(programn_falls == 0, "PROGRAMN fell before any reload was accepted");

    // RELOAD ACCEPTED, EACH VARIANT
    expect_reload_accepted(VARIANT_PHYSICS, 1);
    power_up(VARIANT_CALIBRATION);
    expect_read(FLASH_REFUSED, 32'd0, "FLASH_REFUSED after a reconfiguration");
    expect_reload_refused(reload_word(1, 1), "reload of calibration from calibration");
    expect_reload_refused(reload_word(0, 0), "reload expecting physics in calibration");
    expect_reload_accepted(VARIANT_CALIBRATION, 0);
    power_up(VARIANT_GOLDEN);
    expect_reload_refused(reload_word(1, 2), "reload of calibration from golden");
    expect_reload_refused(reload_word(0, 0), "reload expecting physics in golden");
    expect_reload_accepted(VARIANT_GOLDEN, 0);

    check(flash.errors == 0, $sformatf("%0d flash protocol errors", flash.errors));
    check(shortest_sck == 80.0, $sformatf("shortest SCK period %0.1f ns, expected 80 ns", shortest_sck));
    $display("%0d selects, %0d programs, %0d erases, shortest SCK period %0.1f ns", flash.selects,
             flash.programs, flash.erases, shortest_sck);
    if (errors == 0) $display("PASS flash_controller_tb");
    else $display("FAILED flash_controller_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAILED flash_controller_tb: time-out");
    $finish;
  end

  final if (errors != 0) $fatal(1, "flash_controller_tb failed");

endmodule
