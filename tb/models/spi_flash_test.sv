// Directed check of the SPI flash model: commands, program and erase rules, and one planted protocol error per fault code.
`timescale 1ns / 1ps
module spi_flash_test;

  // +fault=N plants one error: 1 command while WIP, 2 CS rising inside a
  // byte, 3 read clocked at 62.5 MHz, 4 SCK high when CS falls, 5 MOSI
  // changing with the rising edge, 6 CS high for 30 ns after a write enable
  int fault = 0;

  logic sck = 1'b0;
  logic cs_n = 1'b1;
  logic mosi = 1'b0;
  wire  miso;

  spi_flash #(.PROGRAM_TIME(5_000.0), .ERASE_TIME(12_000.0)) flash (.sck, .cs_n, .mosi, .miso);

  int mismatches = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      mismatches++;
      $display("MISMATCH %0t: %s", $time, message);
    end
  endtask

  // SPI MASTER, MODE 0
  // MOSI changes half a period before each rising edge and MISO is sampled on it.
  logic [7:0] sent [300];
  logic [7:0] received [300];
  real half_period = 40.0;

  task automatic transfer(input int count, input int stray_bits = 0);
    #(100);
    cs_n = 1'b0;
    #(half_period);
    for (int i = 0; i < count * 8 + stray_bits; i++) begin
      mosi = sent[i / 8][7 - i % 8];
      #(half_period);
      sck = 1'b1;
      received[i / 8][7 - i % 8] = miso;
      #(half_period);
      sck = 1'b0;
    end
    #(half_period);
    cs_n = 1'b1;
    mosi = 1'b0;
  endtask

  task automatic command(input logic [7:0] opcode);
    sent[0] = opcode;
    transfer(1);
  endtask

  task automatic read_status(output logic [7:0] status);
    sent[0] = 8'h05;
    transfer(2);
    status = received[1];
  endtask

  task automatic wait_ready();
    logic [7:0] status;
    do read_status(status); while (status[0]);
  endtask

  task automatic with_address(input logic [7:0] opcode, input logic [23:0] address);
    sent[0] = opcode;
    sent[1] = address[23:16];
    sent[2] = address[15:8];
    sent[3] = address[7:0];
  endtask

  task automatic read_bytes(input logic [23:0] address, input int count);
    with_address(8'h03, address);
    transfer(4 + count);
  endtask

  logic [7:0] status;
  real        started;

  initial begin
    void'($value$plusargs("fault=%d", fault));
    for (int i = 0; i < 300; i++) sent[i] = 8'h00;
    #(200);

    // IDENTIFICATION AND STATUS
    sent[0] = 8'h9F;
    transfer(4);
    check({received[1], received[2], received[3]} == 24'hEF4018,
          $sformatf("identification %02h%02h%02h", received[1], received[2], received[3]));
    read_status(status);
    check(status == 8'h00, $sformatf("status %02h after power-up", status));

    // ERASED AT START
    read_bytes(24'h400000, 4);
    check({received[4], received[5], received[6], received[7]} == 32'hFFFF_FFFF, "blank flash not erased");

    // PROGRAM WITHOUT WEL IS IGNORED
    wait_ready();
    with_address(8'h02, 24'h401000);
    sent[4] = 8'h00;
    sent[5] = 8'h00;
    transfer(6);
    read_status(status);
    check(status == 8'h00 && flash.ignored == 1, $sformatf("status %02h after an unenabled program", status));
    read_bytes(24'h401000, 2);
    check(received[4] == 8'hFF && received[5] == 8'hFF, "program without WEL changed the flash");

    // PROGRAM WITH WRAP INSIDE THE PAGE
    command(8'h06);
    read_status(status);
    check(status == 8'h02, $sformatf("status %02h after write enable", status));
    with_address(8'h02, 24'h4010F8);
    for (int i = 0; i < 16; i++) sent[4 + i] = 8'hA0 + 8'(i);
    started = $realtime;
    transfer(20);
    read_status(status);
    check(status == 8'h03, $sformatf("status %02h during a program", status));
    if (fault == 1) read_bytes(24'h401000, 1);
    wait_ready();
    check($realtime - started >= 5_000.0, $sformatf("program busy for %0.0f ns", $realtime - started));
    read_status(status);
    check(status == 8'h00, $sformatf("status %02h after a program, WEL not cleared", status));
    read_bytes(24'h401000, 256);
    for (int i = 0; i < 256; i++) begin
      logic [7:0] want;
      want = i < 8 ? 8'hA8 + 8'(i) : i >= 248 ? 8'hA0 + 8'(i - 248) : 8'hFF;
      check(received[4 + i] == want, $sformatf("byte %02h reads %02h, expected %02h", i, received[4 + i], want));
    end
    read_bytes(24'h401100, 1);
    check(received[4] == 8'hFF, "program crossed into the next page");

    // PROGRAM CLEARS BITS ONLY
    command(8'h06);
    with_address(8'h02, 24'h401000);
    sent[4] = 8'h0F;
    transfer(5);
    wait_ready();
    read_bytes(24'h401000, 1);
    check(received[4] == (8'hA8 & 8'h0F), $sformatf("second program gave %02h", received[4]));

    // SECTOR ERASE
    command(8'h06);
    with_address(8'h02, 24'h402000);
    sent[4] = 8'h55;
    transfer(5);
    wait_ready();
    command(8'h06);
    with_address(8'h20, 24'h401ABC);
    started = $realtime;
    transfer(4);
    wait_ready();
    check($realtime - started >= 12_000.0, $sformatf("erase busy for %0.0f ns", $realtime - started));
    read_bytes(24'h401000, 256);
    for (int i = 0; i < 256; i++) check(received[4 + i] == 8'hFF, $sformatf("erased byte %02h reads %02h", i, received[4 + i]));
    read_bytes(24'h401FFF, 2);
    check(received[4] == 8'hFF && received[5] == 8'h55, "erase did not stop at the sector end");

    // READ AT 50 MHZ
    half_period = 10.0;
    read_bytes(24'h4010F8, 1);
    half_period = 40.0;

    // PLANTED PROTOCOL ERRORS
    if (fault == 2) begin
      sent[0] = 8'h05;
      transfer(1, 4);
    end
    if (fault == 3) begin
      half_period = 8.0;
      read_bytes(24'h402000, 2);
      half_period = 40.0;
    end
    if (fault == 4) begin
      #(100);
      sck = 1'b1;
      #(100);
      cs_n = 1'b0;
      #(40);
      sck = 1'b0;
      #(40);
      cs_n = 1'b1;
    end
    if (fault == 5) begin
      #(100);
      cs_n = 1'b0;
      #(40);
      mosi = 1'b1;
      sck = 1'b1;
      #(40);
      sck = 1'b0;
      #(40);
      cs_n = 1'b1;
    end
    if (fault == 6) begin
      command(8'h06);
      #(30);
      cs_n = 1'b0;
      #(100);
      cs_n = 1'b1;
    end

    #(1000);
    if (mismatches != 0 || flash.errors != 0)
      $fatal(1, "FAILED spi_flash_test: %0d mismatches, %0d protocol errors", mismatches, flash.errors);
    $display("PASS spi_flash_test");
    $finish;
  end

endmodule
