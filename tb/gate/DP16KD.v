// Behavioural ECP5 block RAM (DP16KD) for the gate-level testbench, 9, 18 and 36-bit ports.
`timescale 1ns / 1ps
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter integer DATA_WIDTH_A = 18;
  parameter integer DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter WID = 0;
  parameter [319:0] INITVAL_00 = 320'h0;
  parameter [319:0] INITVAL_01 = 320'h0;
  parameter [319:0] INITVAL_02 = 320'h0;
  parameter [319:0] INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0;
  parameter [319:0] INITVAL_05 = 320'h0;
  parameter [319:0] INITVAL_06 = 320'h0;
  parameter [319:0] INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0;
  parameter [319:0] INITVAL_09 = 320'h0;
  parameter [319:0] INITVAL_0A = 320'h0;
  parameter [319:0] INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0;
  parameter [319:0] INITVAL_0D = 320'h0;
  parameter [319:0] INITVAL_0E = 320'h0;
  parameter [319:0] INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0;
  parameter [319:0] INITVAL_11 = 320'h0;
  parameter [319:0] INITVAL_12 = 320'h0;
  parameter [319:0] INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0;
  parameter [319:0] INITVAL_15 = 320'h0;
  parameter [319:0] INITVAL_16 = 320'h0;
  parameter [319:0] INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0;
  parameter [319:0] INITVAL_19 = 320'h0;
  parameter [319:0] INITVAL_1A = 320'h0;
  parameter [319:0] INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0;
  parameter [319:0] INITVAL_1D = 320'h0;
  parameter [319:0] INITVAL_1E = 320'h0;
  parameter [319:0] INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0;
  parameter [319:0] INITVAL_21 = 320'h0;
  parameter [319:0] INITVAL_22 = 320'h0;
  parameter [319:0] INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0;
  parameter [319:0] INITVAL_25 = 320'h0;
  parameter [319:0] INITVAL_26 = 320'h0;
  parameter [319:0] INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0;
  parameter [319:0] INITVAL_29 = 320'h0;
  parameter [319:0] INITVAL_2A = 320'h0;
  parameter [319:0] INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0;
  parameter [319:0] INITVAL_2D = 320'h0;
  parameter [319:0] INITVAL_2E = 320'h0;
  parameter [319:0] INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0;
  parameter [319:0] INITVAL_31 = 320'h0;
  parameter [319:0] INITVAL_32 = 320'h0;
  parameter [319:0] INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0;
  parameter [319:0] INITVAL_35 = 320'h0;
  parameter [319:0] INITVAL_36 = 320'h0;
  parameter [319:0] INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0;
  parameter [319:0] INITVAL_39 = 320'h0;
  parameter [319:0] INITVAL_3A = 320'h0;
  parameter [319:0] INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0;
  parameter [319:0] INITVAL_3D = 320'h0;
  parameter [319:0] INITVAL_3E = 320'h0;
  parameter [319:0] INITVAL_3F = 320'h0;

  // STORAGE
  // 1,024 rows of 18 bits. A 9-bit word is one half of a row, and a 36-bit
  // word is two rows, low half first. Each INITVAL holds 16 rows in 20-bit
  // fields.
  localparam [20479:0] INIT_ALL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39,
    INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32,
    INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B,
    INITVAL_2A, INITVAL_29, INITVAL_28, INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24,
    INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D,
    INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16,
    INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10, INITVAL_0F,
    INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01,
    INITVAL_00
  };

  reg [17:0] memory [0:1023];

  integer row;
  initial begin
    for (row = 0; row < 1024; row = row + 1)
      memory[row] = INIT_ALL[row * 20 +: 18];
    if (!(DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36) ||
        !(DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36) ||
        (DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
      $fatal(1, "DP16KD %m: data widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (RESETMODE != "ASYNC" && RESETMODE != "SYNC")
      $fatal(1, "DP16KD %m: reset mode %0s is not modelled", RESETMODE);
  end

  // PORT SIGNALS
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

  // Chip select decode from the last three characters of "0bXYZ"
  wire [2:0] select_a = {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
  wire [2:0] select_b = {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};
  wire enable_a = CEA && {CSA2, CSA1, CSA0} == select_a;
  wire enable_b = CEB && {CSB2, CSB1, CSB0} == select_b;
  wire reset_a = RSTA && RESETMODE == "ASYNC";
  wire reset_b = RSTB && RESETMODE == "ASYNC";

  // In the 36-bit mode port A writes {DIB, DIA} with ADA[3:0] as byte
  // enables and port B reads {DOB, DOA}.
  localparam WIDE = DATA_WIDTH_A == 36;

  reg [17:0] latch_a;
  reg [17:0] latch_b;
  reg [35:0] latch_wide;
  reg [17:0] out_a;
  reg [17:0] out_b;
  reg [35:0] out_wide;

  // PORT A
  always @(posedge clock_a) begin
    if (enable_a && WEA) begin
      if (WIDE) begin
        if (ADA0) memory[{ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, 1'b0}][8:0] <= data_a[8:0];
        if (ADA1) memory[{ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, 1'b0}][17:9] <= data_a[17:9];
        if (ADA2) memory[{ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, 1'b1}][8:0] <= data_b[8:0];
        if (ADA3) memory[{ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, 1'b1}][17:9] <= data_b[17:9];
      end else if (DATA_WIDTH_A == 18) begin
        if (ADA0) memory[address_a[13:4]][8:0] <= data_a[8:0];
        if (ADA1) memory[address_a[13:4]][17:9] <= data_a[17:9];
      end else if (ADA3) begin
        memory[address_a[13:4]][17:9] <= data_a[8:0];
      end else begin
        memory[address_a[13:4]][8:0] <= data_a[8:0];
      end
    end
  end

  always @(posedge clock_a or posedge reset_a) begin
    if (RSTA) latch_a <= 18'h0;
    else if (enable_a && !WIDE) begin
      if (WEA && WRITEMODE_A == "NORMAL") latch_a <= latch_a;
      else if (WEA && WRITEMODE_A == "WRITETHROUGH")
        latch_a <= DATA_WIDTH_A == 18 ? data_a : {9'h0, data_a[8:0]};
      else if (DATA_WIDTH_A == 18) latch_a <= memory[address_a[13:4]];
      else latch_a <= {9'h0, ADA3 ? memory[address_a[13:4]][17:9] : memory[address_a[13:4]][8:0]};
    end
  end

  // PORT B
  always @(posedge clock_b) begin
    if (enable_b && WEB && !WIDE) begin
      if (DATA_WIDTH_B == 18) begin
        if (ADB0) memory[address_b[13:4]][8:0] <= data_b[8:0];
        if (ADB1) memory[address_b[13:4]][17:9] <= data_b[17:9];
      end else if (ADB3) begin
        memory[address_b[13:4]][17:9] <= data_b[8:0];
      end else begin
        memory[address_b[13:4]][8:0] <= data_b[8:0];
      end
    end
  end

  always @(posedge clock_b or posedge reset_b) begin
    if (RSTB) begin
      latch_b <= 18'h0;
      latch_wide <= 36'h0;
    end else if (enable_b) begin
      if (WIDE)
        latch_wide <= {memory[{address_b[13:5], 1'b1}], memory[{address_b[13:5], 1'b0}]};
      else if (WEB && WRITEMODE_B == "NORMAL") latch_b <= latch_b;
      else if (WEB && WRITEMODE_B == "WRITETHROUGH")
        latch_b <= DATA_WIDTH_B == 18 ? data_b : {9'h0, data_b[8:0]};
      else if (DATA_WIDTH_B == 18) latch_b <= memory[address_b[13:4]];
      else latch_b <= {9'h0, ADB3 ? memory[address_b[13:4]][17:9] : memory[address_b[13:4]][8:0]};
    end
  end

  // OUTPUT REGISTERS
  always @(posedge clock_a or posedge reset_a)
    if (RSTA) out_a <= 18'h0;
    else if (OCEA) out_a <= latch_a;

  always @(posedge clock_b or posedge reset_b)
    if (RSTB) begin
      out_b <= 18'h0;
      out_wide <= 36'h0;
    end else if (OCEB) begin
      out_b <= latch_b;
      out_wide <= latch_wide;
    end

  wire [35:0] read_wide = REGMODE_B == "OUTREG" ? out_wide : latch_wide;
  wire [17:0] read_a = WIDE ? read_wide[17:0] : (REGMODE_A == "OUTREG" ? out_a : latch_a);
  wire [17:0] read_b = WIDE ? read_wide[35:18] : (REGMODE_B == "OUTREG" ? out_b : latch_b);

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = read_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = read_b;

endmodule
