// Directed check of the MDIO PHY model: good frames, and one planted frame fault per code.
`timescale 1ns / 1ps
module mdio_phy_test;

  // +fault=N plants one fault in the write of register 4: 1 preamble of 31
  // ones, 2 write turnaround 11, 3 station drives the first turnaround bit of
  // the following read, 4 MDC at 2.78 MHz, 5 MDIO changed while MDC is high,
  // 6 start bits 00, 7 frame stopped after 20 bits
  int fault = 0;

  localparam logic [4:0]  PHY_ADDRESS = 5'd3;
  localparam logic [31:0] IDENTIFIER = 32'h7C50_0D10;

  logic mdc = 1'b0;
  logic station_oe = 1'b0;
  logic station_out = 1'b1;
  wire  mdio;
  logic phy_driving;

  assign mdio = station_oe ? station_out : 1'bz;
  assign (weak0, weak1) mdio = 1'b1;

  mdio_phy #(.ADDRESS(PHY_ADDRESS), .IDENTIFIER(IDENTIFIER)) phy (.mdc, .mdio, .driving(phy_driving));

  int errors = 0;
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  always @(posedge mdc) check(!(station_oe && phy_driving), "station and PHY both drive MDIO");

  // STATION
  // The station changes MDIO after the falling edge and samples it at the rising edge.
  real half = 200.0;
  bit  glitch = 1'b0;

  task automatic clock_bit(input logic drive, input logic value, output logic sampled);
    station_oe = drive;
    station_out = value;
    #(half);
    sampled = mdio;
    mdc = 1'b1;
    if (glitch) begin
      #(half / 2);
      station_out = !value;
      #(half / 2);
      glitch = 1'b0;
    end else begin
      #(half);
    end
    mdc = 1'b0;
  endtask

  task automatic frame(input bit write, input logic [4:0] address, input logic [4:0] register,
                       input logic [15:0] data, input int planted, output logic [15:0] read_data);
    logic [31:0] header;
    logic sampled;
    int bits;
    bits = 0;
    half = planted == 4 ? 180.0 : 200.0;
    for (int i = 0; i < (planted == 1 ? 31 : 32); i++) clock_bit(1'b1, 1'b1, sampled);
    header = {planted == 6 ? 2'b00 : 2'b01, write ? 2'b01 : 2'b10, address, register,
              write ? (planted == 2 ? 2'b11 : 2'b10) : 2'b00, data};
    for (int i = 31; i >= 0; i--) begin
      if (planted == 7 && bits == 20) break;
      if (planted == 5 && i == 20) glitch = 1'b1;
      if (write || i > 17) clock_bit(1'b1, header[i], sampled);
      else if (i == 17 && planted == 3) clock_bit(1'b1, 1'b0, sampled);
      else clock_bit(1'b0, 1'b1, sampled);
      if (i < 16) read_data[i] = sampled;
      bits++;
    end
    station_oe = 1'b0;
    half = 200.0;
    #(planted == 7 ? 5000 : 1000);
  endtask

  task automatic expect_read(input logic [4:0] address, input logic [4:0] register,
                             input logic [15:0] value, input int planted = 0);
    logic [15:0] data;
    frame(1'b0, address, register, '0, planted, data);
    check(data == value, $sformatf("PHY %0d register %0d reads %h, expected %h", address, register,
                                   data, value));
  endtask

  task automatic write_register(input logic [4:0] register, input logic [15:0] value,
                                input int planted = 0);
    logic [15:0] unused;
    frame(1'b1, PHY_ADDRESS, register, value, planted, unused);
  endtask

  initial begin
    void'($value$plusargs("fault=%d", fault));
    #1000;

    // IDENTIFIER AND STATUS
    expect_read(PHY_ADDRESS, 5'd2, IDENTIFIER[31:16]);
    expect_read(PHY_ADDRESS, 5'd3, IDENTIFIER[15:0]);
    expect_read(PHY_ADDRESS, 5'd1, 16'h796D);

    // READ-WRITE AND READ-ONLY REGISTERS
    write_register(5'd4, 16'h0DE1, fault == 3 ? 0 : fault);
    expect_read(PHY_ADDRESS, 5'd4, fault == 0 || fault == 3 ? 16'h0DE1 : 16'h01E1, fault == 3 ? 3 : 0);
    write_register(5'd1, 16'h0000);
    expect_read(PHY_ADDRESS, 5'd1, 16'h796D);
    write_register(5'd0, 16'hFFFF);
    expect_read(PHY_ADDRESS, 5'd0, 16'h7FFF);
    expect_read(PHY_ADDRESS, 5'd20, 16'h0000);

    // ANOTHER ADDRESS: nobody drives, the pull-up gives all ones
    expect_read(5'd5, 5'd2, 16'hFFFF);

    if (fault == 0)
      check(phy.frames_read == 7 && phy.frames_written == 3 && phy.frames_elsewhere == 1,
            $sformatf("PHY counted %0d reads, %0d writes, %0d for other addresses",
                      phy.frames_read, phy.frames_written, phy.frames_elsewhere));
    $display("model errors %0d, bench errors %0d", phy.errors, errors);
    if (phy.errors != 0 || errors != 0) $fatal(1, "FAIL mdio_phy_test fault %0d", fault);
    $display("PASS mdio_phy_test");
    $finish;
  end

endmodule
