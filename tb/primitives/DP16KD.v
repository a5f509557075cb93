// Behavioural ECP5 block RAM (DP16KD) for the RTL and gate-level testbenches.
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
  // 1,024 rows of 18 bits. A 9-bit word is one half of a row and a 36-bit
  // word two rows, low half first. The 1, 2 and 4-bit words fill the 16 data
  // bits of a row, bits 7:0 and 16:9. Each INITVAL holds 16 rows in 20-bit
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

  // Both ports write the one array from their own clocks.
  /* verilator lint_off MULTIDRIVEN */
  reg [17:0] memory [0:1023];
  /* verilator lint_on MULTIDRIVEN */

  // Row and bit of data bit number 0 to 16,383
  function integer data_row(input integer position);
    data_row = position / 16;
  endfunction

  function integer data_column(input integer position);
    data_column = position % 16 < 8 ? position % 16 : position % 16 + 1;
  endfunction

  function modelled(input integer width);
    modelled = width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  integer row;
  initial begin
    for (row = 0; row < 1024; row = row + 1)
      memory[row] = INIT_ALL[row * 20 +: 18];
    if (!modelled(DATA_WIDTH_A) || !modelled(DATA_WIDTH_B) ||
        (DATA_WIDTH_A != DATA_WIDTH_B && (DATA_WIDTH_A < 9 || DATA_WIDTH_B < 9 || DATA_WIDTH_A == 36 ||
                                          DATA_WIDTH_B == 36)))
      $fatal(1, "DP16KD %m: data widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (RESETMODE != "ASYNC" && RESETMODE != "SYNC")
      $fatal(1, "DP16KD %m: reset mode %0s is not modelled", RESETMODE);
  end

  // PORT SIGNALS
  wire [17:0] data [0:1];
  wire [13:0] address [0:1];
  wire [1:0] clock;
  wire [1:0] enable;
  wire [1:0] write;
  wire [1:0] reset;
  wire [1:0] output_enable;

  assign data[0] = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data[1] = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address[0] = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address[1] = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign clock = {CLKBMUX == "INV" ? ~CLKB : CLKB, CLKAMUX == "INV" ? ~CLKA : CLKA};
  assign write = {WEB, WEA};
  assign reset = {RSTB, RSTA};
  assign output_enable = {OCEB, OCEA};

  // Chip select decode from the last three characters of "0bXYZ"
  assign enable[0] = CEA && {CSA2, CSA1, CSA0} ==
                     {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
  assign enable[1] = CEB && {CSB2, CSB1, CSB0} ==
                     {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};

  // COLLISIONS
  // A read of a word that the other port writes at the same instant gives an
  // unknown word, whichever port's process runs first. The read and write
  // processes record the bits they touch, and the later of the two marks the
  // read latch.
  real    read_time [0:1];
  real    write_time [0:1];
  integer read_first [0:1];
  integer read_last [0:1];
  integer write_first [0:1];
  integer write_last [0:1];
  reg     [1:0] collided;

  initial begin
    read_time[0] = -1.0; read_time[1] = -1.0;
    write_time[0] = -1.0; write_time[1] = -1.0;
    collided = 2'b00;
  end

  // First and last of the 16,384 data bits that the word at an address holds
  function integer first_bit(input integer width, input [13:0] word_address);
    if (width == 36) first_bit = word_address[13:5] * 32;
    else if (width == 18) first_bit = word_address[13:4] * 16;
    else if (width == 9) first_bit = word_address[13:3] * 8;
    else first_bit = word_address / width * width;
  endfunction

  function integer last_bit(input integer width, input [13:0] word_address);
    last_bit = first_bit(width, word_address) + (width == 36 ? 32 : width == 18 ? 16 : width == 9 ? 8 : width) - 1;
  endfunction

  function overlap(input integer first_a, input integer last_a, input integer first_b, input integer last_b);
    overlap = !(last_a < first_b || last_b < first_a);
  endfunction

  task note_read(input integer port, input integer first, input integer last);
    begin
      read_time[port] = $realtime;
      read_first[port] = first;
      read_last[port] = last;
      collided[port] = write_time[1 - port] == $realtime &&
                       overlap(first, last, write_first[1 - port], write_last[1 - port]);
    end
  endtask

  task note_write(input integer port, input integer first, input integer last);
    begin
      write_time[port] = $realtime;
      write_first[port] = first;
      write_last[port] = last;
      if (read_time[1 - port] == $realtime && overlap(first, last, read_first[1 - port], read_last[1 - port]))
        collided[1 - port] = 1'b1;
    end
  endtask

  // In the 36-bit mode port A writes {DIB, DIA} with ADA[3:0] as byte
  // enables and port B reads {DOB, DOA}.
  localparam WIDE = DATA_WIDTH_A == 36;

  wire [17:0] read [0:1];
  reg  [35:0] latch_wide;
  reg  [35:0] out_wide;

  genvar port;
  generate
    for (port = 0; port < 2; port = port + 1) begin : side
      localparam integer WIDTH = port == 0 ? DATA_WIDTH_A : DATA_WIDTH_B;
      localparam [8*15-1:0] MODE = port == 0 ? WRITEMODE_A : WRITEMODE_B;
      localparam OUTREG = (port == 0 ? REGMODE_A : REGMODE_B) == "OUTREG";
      wire [9:0] row_address = address[port][13:4];
      wire half = address[port][3];
      wire reset_async = reset[port] && RESETMODE == "ASYNC";
      integer write_bit;
      integer write_position;
      integer read_bit;
      integer read_position;
      reg [17:0] latch;
      reg [17:0] out;
      wire [17:0] latch_value = collided[port] ? 18'hx : latch;

      // WRITE
      always @(posedge clock[port]) begin
        if (enable[port] && write[port]) begin
          if (WIDE && port == 0) begin
            if (ADA0) memory[{address[0][13:5], 1'b0}][8:0] <= data[0][8:0];
            if (ADA1) memory[{address[0][13:5], 1'b0}][17:9] <= data[0][17:9];
            if (ADA2) memory[{address[0][13:5], 1'b1}][8:0] <= data[1][8:0];
            if (ADA3) memory[{address[0][13:5], 1'b1}][17:9] <= data[1][17:9];
          end else if (WIDTH == 18) begin
            if (address[port][0]) memory[row_address][8:0] <= data[port][8:0];
            if (address[port][1]) memory[row_address][17:9] <= data[port][17:9];
          end else if (WIDTH == 9) begin
            if (half) memory[row_address][17:9] <= data[port][8:0];
            else memory[row_address][8:0] <= data[port][8:0];
          end else if (WIDTH < 9) begin
            for (write_bit = 0; write_bit < WIDTH; write_bit = write_bit + 1) begin
              write_position = address[port] / WIDTH * WIDTH + write_bit;
              memory[data_row(write_position)][data_column(write_position)] <= data[port][write_bit];
            end
          end
          note_write(port, first_bit(WIDTH, address[port]), last_bit(WIDTH, address[port]));
        end
      end

      // READ AND OUTPUT REGISTER
      // NORMAL keeps the output during a write, WRITETHROUGH shows the new
      // word and READBEFOREWRITE the old one. The output register takes the
      // latch as it was before this edge.
      always @(posedge clock[port] or posedge reset_async) begin
        if (reset[port]) out <= 18'h0;
        else if (output_enable[port]) out <= latch_value;

        if (reset[port]) begin
          latch <= 18'h0;
          note_read(port, -1, -1);
        end else if (enable[port] && !WIDE) begin
          if (write[port] && MODE == "NORMAL") latch <= latch;
          else if (write[port] && MODE == "WRITETHROUGH")
            latch <= WIDTH == 18 ? data[port] : data[port] & ((18'h1 << WIDTH) - 1'b1);
          else begin
            if (WIDTH == 18) latch <= memory[row_address];
            else if (WIDTH == 9) latch <= {9'h0, half ? memory[row_address][17:9] : memory[row_address][8:0]};
            else begin
              latch <= 18'h0;
              for (read_bit = 0; read_bit < WIDTH; read_bit = read_bit + 1) begin
                read_position = address[port] / WIDTH * WIDTH + read_bit;
                latch[read_bit] <= memory[data_row(read_position)][data_column(read_position)];
              end
            end
            note_read(port, first_bit(WIDTH, address[port]), last_bit(WIDTH, address[port]));
          end
        end
      end

      assign read[port] = OUTREG ? out : latch_value;
    end
  endgenerate

  // 36-BIT READ
  wire [35:0] latch_wide_value = collided[1] ? 36'hx : latch_wide;

  always @(posedge clock[1] or posedge side[1].reset_async) begin
    if (RSTB) out_wide <= 36'h0;
    else if (OCEB) out_wide <= latch_wide_value;

    if (RSTB) latch_wide <= 36'h0;
    else if (enable[1] && WIDE) begin
      latch_wide <= {memory[{address[1][13:5], 1'b1}], memory[{address[1][13:5], 1'b0}]};
      note_read(1, first_bit(36, address[1]), last_bit(36, address[1]));
    end
  end

  wire [35:0] read_wide = REGMODE_B == "OUTREG" ? out_wide : latch_wide_value;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? read_wide[17:0] : read[0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? read_wide[35:18] : read[1];

endmodule
