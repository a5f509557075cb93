// Control unit testbench for PHY management, the buffer window crossing and the refused-trigger toggle.
`timescale 1ns / 1ps
module management_tb;

  localparam int BUS_TIMEOUT = 256;
  localparam int PHY_RESET_LOG2 = 6;
  localparam logic [4:0]  PHY_ADDRESS = 5'd1;
  localparam logic [31:0] PHY_IDENTIFIER = 32'h7C50_0D10;
  localparam logic [7:0]  IMAGE_VARIANT = 8'd2;

  localparam logic [23:0] MDIO_COMMAND = 24'h000010;
  localparam logic [23:0] MDIO_DATA = 24'h000011;

  // CLOCKS
  logic control_clk = 1'b0;
  logic memory_clk = 1'b0;
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic [7:0] link_clk = '0;

  always #10.0 control_clk = !control_clk;
  always #5.0 memory_clk = !memory_clk;
  always #6.667 core_clk = !core_clk;
  always #4.0 tx_clk = !tx_clk;
  always #4.01 rx_clk = !rx_clk;
  always #4.1667 link_clk = ~link_clk;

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
  logic eth_reg_req, eth_reg_write;
  logic [23:0] eth_reg_addr;
  logic [31:0] eth_reg_wdata;
  logic core_reg_req, core_reg_write, core_reg_ack, core_reg_error;
  logic [23:0] core_reg_addr;
  logic [31:0] core_reg_wdata, core_reg_rdata;
  logic builder_reg_req, builder_reg_write;
  logic [23:0] builder_reg_addr;
  logic [31:0] builder_reg_wdata;
  logic buffer_reg_req, buffer_reg_write, buffer_reg_ack, buffer_reg_error;
  logic [7:0] buffer_reg_addr;
  logic [31:0] buffer_reg_wdata, buffer_reg_rdata;
  logic trigger_in = 1'b0;
  logic busy_out;
  logic [3:0] fe_command;
  logic trigger_valid;
  logic [23:0] trigger_event;
  logic [31:0] trigger_time;
  logic reserve_busy = 1'b0;
  logic refused_reserve_toggle;
  logic [7:0] link_included;
  logic flash_clock, flash_clock_tristate, flash_cs_n, flash_mosi, programn_out;
  logic [3:0] status_led;
  logic mdc, mdio_out, mdio_oe, mdio_in;

  control_unit #(.PHY_RESET_LOG2(PHY_RESET_LOG2), .BUS_TIMEOUT(BUS_TIMEOUT)) dut (
    .control_clk, .memory_clk, .core_clk, .tx_clk, .rx_clk, .link_clk,
    .pll_a_locked, .pll_b_locked,
    .control_rst_n, .memory_rst_n, .core_rst_n, .tx_rst_n, .rx_rst_n, .link_rst_n, .phy_reset_n,
    .image_variant(IMAGE_VARIANT),
    .master_req, .master_addr, .master_write, .master_wdata,
    .master_ack, .master_rdata, .master_error,
    .eth_reg_req, .eth_reg_addr, .eth_reg_write, .eth_reg_wdata,
    .eth_reg_ack(eth_reg_req), .eth_reg_rdata({8'hE0, eth_reg_addr}), .eth_reg_error(1'b0),
    .core_reg_req, .core_reg_addr, .core_reg_write, .core_reg_wdata,
    .core_reg_ack, .core_reg_rdata, .core_reg_error,
    .builder_reg_req, .builder_reg_addr, .builder_reg_write, .builder_reg_wdata,
    .builder_reg_ack(builder_reg_req), .builder_reg_rdata({8'hB0, builder_reg_addr}),
    .builder_reg_error(1'b0),
    .buffer_reg_req, .buffer_reg_addr, .buffer_reg_write, .buffer_reg_wdata,
    .buffer_reg_ack, .buffer_reg_rdata, .buffer_reg_error,
    .trigger_in, .busy_out, .fe_command,
    .trigger_valid, .trigger_event, .trigger_time, .reserve_busy, .refused_reserve_toggle,
    .link_locked(link_rst_n), .link_clock_toggle(link_clk), .link_included,
    .flash_clock, .flash_clock_tristate, .flash_cs_n, .flash_mosi, .flash_miso(1'b1),
    .programn_out, .status_led,
    .mdc, .mdio_out, .mdio_oe, .mdio_in
  );

  // CHECKING
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // PHY ON THE BOARD NET
  wire mdio;
  logic phy_driving;

  assign mdio = mdio_oe ? mdio_out : 1'bz;
  assign (weak0, weak1) mdio = 1'b1;
  assign mdio_in = mdio;

  mdio_phy #(.ADDRESS(PHY_ADDRESS), .IDENTIFIER(PHY_IDENTIFIER)) phy (.mdc, .mdio, .driving(phy_driving));

  always @(mdio_oe or phy_driving)
    check(!(mdio_oe && phy_driving), "board and PHY both drive MDIO");

  always @(negedge control_clk)
    if (!control_rst_n || !phy_reset_n) check(!mdc && !mdio_oe, "MDC or MDIO active in reset");

  // MDC PERIOD AND FRAME LENGTH
  // MDC is the control clock divided by 20 inside a frame of 64 MDC cycles,
  // and the frame length is checked per command, so the period is taken
  // from the second rising edge of each frame on
  realtime last_mdc_rise = 0.0;
  int mdc_rises = 0;

  always @(posedge mdc) begin
    if (mdc_rises % 64 != 0)
      check($realtime - last_mdc_rise > 399.9 && $realtime - last_mdc_rise < 400.1,
            $sformatf("MDC period %.1f ns, expected 400", $realtime - last_mdc_rise));
    last_mdc_rise = $realtime;
    mdc_rises++;
  end

  // BUFFER SLAVE, MEMORY DOMAIN
  // Answers two cycles after the rising edge of the request with the offset
  // in the data, and an error for offsets from 0x80 up.
  int buffer_requests = 0;
  realtime buffer_request_time = 0.0;
  logic [7:0] buffer_last_addr;
  logic [31:0] buffer_last_write;
  logic buffer_last_was_write;
  logic [1:0] buffer_wait = '0;
  logic buffer_req_seen = 1'b0;

  always_ff @(posedge memory_clk) begin
    buffer_reg_ack <= 1'b0;
    buffer_req_seen <= buffer_reg_req;
    if (buffer_reg_req && !buffer_req_seen) begin
      buffer_requests <= buffer_requests + 1;
      buffer_request_time <= $realtime;
      buffer_last_addr <= buffer_reg_addr;
      buffer_last_was_write <= buffer_reg_write;
      if (buffer_reg_write) buffer_last_write <= buffer_reg_wdata;
      buffer_wait <= 2'd2;
    end
    if (buffer_wait == 2'd1) begin
      buffer_reg_ack <= 1'b1;
      buffer_reg_rdata <= {8'hB5, 16'h0000, buffer_last_addr};
      buffer_reg_error <= buffer_last_addr >= 8'h80;
    end
    if (buffer_wait != 0) buffer_wait <= buffer_wait - 1'b1;
  end

  // READOUT CORE SLAVE, ANSWERS AFTER ONE CYCLE
  always_ff @(posedge core_clk) begin
    core_reg_ack <= core_reg_req && !core_reg_ack;
    core_reg_rdata <= {8'hC0, core_reg_addr};
    core_reg_error <= core_reg_addr >= 24'h008000;
  end

  // REFUSED TRIGGER TOGGLES
  int toggles = 0;
  always @(refused_reserve_toggle) if (control_rst_n) toggles++;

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
    repeat (3) @(negedge control_clk);
  endtask

  // MDIO FRAMES
  function automatic logic [31:0] mdio_command(input bit write, input logic [4:0] address,
                                               input logic [4:0] register, input logic [15:0] data);
    return {5'b0, write, address, register, data};
  endfunction

  // Polls MDIO_COMMAND until the frame is done; returns its duration
  task automatic wait_frame(output realtime duration);
    realtime start = $realtime;
    int polls = 0;
    do begin
      access(MDIO_COMMAND, 1'b0, '0, rdata, error);
      check(!error && rdata[31:1] == '0, $sformatf("MDIO_COMMAND reads %08h error %0b", rdata, error));
      polls++;
    end while (rdata[0] && polls < 2000);
    check(polls < 2000, "MDIO frame never finished");
    duration = $realtime - start;
  endtask

  task automatic mdio_read(input logic [4:0] address, input logic [4:0] register,
                           input logic [15:0] value);
    realtime duration;
    int rises_before = mdc_rises;
    write_register(MDIO_COMMAND, mdio_command(1'b0, address, register, 16'hA5A5));
    wait_frame(duration);
    expect_read(MDIO_DATA, {16'h0000, value});
    check(mdc_rises - rises_before == 64,
          $sformatf("read frame of %0d MDC cycles, expected 64", mdc_rises - rises_before));
  endtask

  task automatic mdio_write(input logic [4:0] address, input logic [4:0] register,
                            input logic [15:0] value);
    realtime duration;
    int rises_before = mdc_rises;
    write_register(MDIO_COMMAND, mdio_command(1'b1, address, register, value));
    wait_frame(duration);
    check(mdc_rises - rises_before == 64,
          $sformatf("write frame of %0d MDC cycles, expected 64", mdc_rises - rises_before));
  endtask

  // The PHY read and write sequence, run at one PHY output delay
  task automatic phy_sequence(input real delay);
    realtime duration;
    int reads_before, writes_before, elsewhere_before;
    phy.output_delay = delay;
    reads_before = phy.frames_read;
    writes_before = phy.frames_written;
    elsewhere_before = phy.frames_elsewhere;
    $display("PHY output delay %.0f ns", delay);

    // Identifier and status
    mdio_read(PHY_ADDRESS, 5'd2, PHY_IDENTIFIER[31:16]);
    mdio_read(PHY_ADDRESS, 5'd3, PHY_IDENTIFIER[15:0]);
    mdio_read(PHY_ADDRESS, 5'd1, 16'h796D);

    // Read-write register, then MDIO_DATA keeps the last read across a write frame
    mdio_write(PHY_ADDRESS, 5'd4, 16'h0DE1 ^ 16'(int'(delay)));
    check(phy.registers[4] == (16'h0DE1 ^ 16'(int'(delay))),
          $sformatf("PHY register 4 holds %04h after the write", phy.registers[4]));
    expect_read(MDIO_DATA, 32'h0000_796D);
    mdio_read(PHY_ADDRESS, 5'd4, 16'h0DE1 ^ 16'(int'(delay)));
    mdio_write(PHY_ADDRESS, 5'd31, 16'h8001);
    mdio_read(PHY_ADDRESS, 5'd31, 16'h8001);
    mdio_write(PHY_ADDRESS, 5'd31, 16'h0000);

    // Read-only register, unimplemented register, another PHY address
    mdio_write(PHY_ADDRESS, 5'd2, 16'h0000);
    mdio_read(PHY_ADDRESS, 5'd2, PHY_IDENTIFIER[31:16]);
    mdio_read(PHY_ADDRESS, 5'd20, 16'h0000);
    mdio_read(5'd31, 5'd2, 16'hFFFF);
    mdio_write(5'd0, 5'd4, 16'h1234);
    check(phy.registers[4] == (16'h0DE1 ^ 16'(int'(delay))), "a write to PHY address 0 reached PHY 1");

    check(phy.frames_read - reads_before == 7 && phy.frames_written - writes_before == 4
          && phy.frames_elsewhere - elsewhere_before == 2,
          $sformatf("PHY counted %0d reads, %0d writes, %0d for other addresses",
                    phy.frames_read - reads_before, phy.frames_written - writes_before,
                    phy.frames_elsewhere - elsewhere_before));
  endtask

  // TESTS
  realtime duration;
  int frames_before;
  int buffer_before;

  initial begin
    $timeformat(-9, 0, " ns", 0);

    // POWER-UP
    #200 pll_a_locked = 1'b1;
    #400 pll_b_locked = 1'b1;
    wait (core_rst_n && tx_rst_n && rx_rst_n && memory_rst_n);
    wait_cycles(2);
    check(!mdc && !mdio_oe, "MDC or MDIO active after reset");
    wait (phy_reset_n);
    wait_cycles(2);

    // IDENTIFICATION CARRIES THE IMAGE VARIANT
    access(24'h000000, 1'b0, '0, rdata, error);
    check(!error && rdata[31:16] == 16'h7C50 && rdata[7:0] == IMAGE_VARIANT,
          $sformatf("identification %08h with image_variant %0d", rdata, IMAGE_VARIANT));

    // MDIO REGISTERS AT RESET
    expect_read(MDIO_COMMAND, 32'h0);
    expect_read(MDIO_DATA, 32'h0);
    expect_error(MDIO_DATA, 1'b1);
    check(mdc_rises == 0, "MDC toggled before any command");

    // FRAMES AT THE SHORTEST AND LONGEST PHY OUTPUT DELAY
    phy_sequence(10.0);
    phy_sequence(290.0);

    // BUSY REFUSAL
    // A second command during a frame answers an error and starts nothing
    frames_before = phy.frames_read + phy.frames_written;
    write_register(MDIO_COMMAND, mdio_command(1'b0, PHY_ADDRESS, 5'd3, '0));
    expect_read(MDIO_COMMAND, 32'h1);
    expect_error(MDIO_COMMAND, 1'b1);
    wait_cycles(400);
    expect_read(MDIO_COMMAND, 32'h1);
    access(MDIO_COMMAND, 1'b1, mdio_command(1'b1, PHY_ADDRESS, 5'd4, 16'hFFFF), rdata, error);
    check(error, "MDIO write command accepted while busy");
    wait_frame(duration);
    check(duration < 30000.0, $sformatf("frame took %.0f ns after the refused commands", duration));
    expect_read(MDIO_DATA, {16'h0, PHY_IDENTIFIER[15:0]});
    check(phy.frames_read + phy.frames_written - frames_before == 1,
          $sformatf("%0d frames after one command and two refused ones",
                    phy.frames_read + phy.frames_written - frames_before));
    check(phy.registers[4] != 16'hFFFF, "refused write command reached the PHY");
    wait_cycles(100);
    check(!mdc && !mdio_oe, "MDC or MDIO not idle after the frames");

    // BUFFER WINDOW
    // Offsets 0x00 to 0xFF reach the memory-domain slave, with its data and errors
    buffer_before = buffer_requests;
    expect_read(24'h000200, 32'hB500_0000);
    expect_read(24'h00027F, 32'hB500_007F);
    expect_error(24'h000280, 1'b0);
    expect_error(24'h0002FF, 1'b0);
    write_register(24'h00020F, 32'hCAFE_F00D);
    check(buffer_last_addr == 8'h0F && buffer_last_was_write && buffer_last_write == 32'hCAFE_F00D,
          $sformatf("buffer write arrived as offset %02h write %0b data %08h", buffer_last_addr,
                    buffer_last_was_write, buffer_last_write));
    expect_error(24'h0002C3, 1'b1);
    check(buffer_last_addr == 8'hC3 && buffer_last_was_write, "buffer write offset C3 not delivered");
    check(buffer_requests - buffer_before == 6,
          $sformatf("buffer slave saw %0d requests, expected 6", buffer_requests - buffer_before));

    // ACCESS DURING A MEMORY RESET
    // The crossing holds the request until the memory domain leaves reset
    begin
      realtime memory_released;
      fork
        begin
          @(negedge memory_rst_n);
          @(posedge memory_rst_n);
          memory_released = $realtime;
        end
        begin
          write_register(24'h000002, 32'h1);
          expect_read(24'h000205, 32'hB500_0005);
        end
      join
      $display("access during the memory reset reached the buffer %.0f ns after the release",
               buffer_request_time - memory_released);
      check(buffer_request_time > memory_released,
            $sformatf("buffer request at %.0f ns, memory reset released at %.0f ns",
                      buffer_request_time, memory_released));
    end

    // REFUSED TRIGGER TOGGLE
    // One toggle per trigger refused while the reserve holds busy, none for
    // triggers refused for another cause
    write_register(24'h000001, 32'd1);
    wait_cycles(10);
    access(24'h000103, 1'b0, '0, rdata, error);
    check(!error, "TRIGGERS_BUSY read answered an error");
    begin
      logic [31:0] busy_before = rdata;
      int toggles_before = toggles;
      @(negedge core_clk) reserve_busy = 1'b1;
      wait_cycles(10);
      expect_read(24'h000107, 32'h0000_0009);
      repeat (5) pulse_trigger();
      wait_cycles(10);
      check(toggles - toggles_before == 5,
            $sformatf("%0d toggles for 5 triggers refused by the reserve", toggles - toggles_before));
      @(negedge core_clk) reserve_busy = 1'b0;
      wait_cycles(10);
      write_register(24'h000001, 32'd3);
      wait_cycles(10);
      repeat (3) pulse_trigger();
      wait_cycles(10);
      write_register(24'h000001, 32'd1);
      check(toggles - toggles_before == 5,
            $sformatf("%0d toggles after 3 triggers refused by busy force", toggles - toggles_before));
      expect_read(24'h000103, busy_before + 32'd8);
    end

    check(phy.errors == 0, $sformatf("the PHY model reported %0d frame errors", phy.errors));
    if (errors == 0) $display("PASS management_tb");
    else $display("FAIL management_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL management_tb: time limit");
    $finish;
  end

endmodule
