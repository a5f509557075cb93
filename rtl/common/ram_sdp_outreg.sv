// Simple dual-port RAM on instantiated DP16KD blocks with the read port's output register on.
module ram_sdp_outreg #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 1024,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  wclk,
  input  logic                  wen,
  input  logic [ADDR_WIDTH-1:0] waddr,
  input  logic [WIDTH-1:0]      wdata,
  input  logic                  rclk,
  input  logic                  ren,     // loads the word at raddr into the block's read latch
  input  logic [ADDR_WIDTH-1:0] raddr,
  input  logic                  oce,     // loads the read latch into rdata
  output logic [WIDTH-1:0]      rdata
);

  // TILE SHAPE
  // Every block is one DP16KD with the same width on both ports. The shape
  // takes the fewest blocks, and of equal counts the fewest banks in depth.
  function automatic int tile_width(int index);
    case (index)
      0: return 18;
      1: return 9;
      2: return 4;
      3: return 2;
      default: return 1;
    endcase
  endfunction

  function automatic int tile_depth(int width);
    return width == 18 ? 1024 : width == 9 ? 2048 : 16384 / width;
  endfunction

  function automatic int bank_count(int width);
    return (DEPTH + tile_depth(width) - 1) / tile_depth(width);
  endfunction

  function automatic int tile_count(int width);
    return (WIDTH + width - 1) / width * bank_count(width);
  endfunction

  function automatic int best_width();
    int best = 18;
    for (int index = 1; index < 5; index++) begin
      int width = tile_width(index);
      if (tile_count(width) < tile_count(best) ||
          (tile_count(width) == tile_count(best) && bank_count(width) < bank_count(best)))
        best = width;
    end
    return best;
  endfunction

  localparam int TILE_WIDTH = best_width();
  localparam int TILE_DEPTH = tile_depth(TILE_WIDTH);
  localparam int TILE_ABITS = $clog2(TILE_DEPTH);
  localparam int COLUMNS = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;
  localparam int BANKS = bank_count(TILE_WIDTH);
  localparam int BANK_BITS = BANKS > 1 ? $clog2(BANKS) : 1;
  localparam int WORD_ABITS = ADDR_WIDTH < TILE_ABITS ? ADDR_WIDTH : TILE_ABITS;
  localparam int ADDRESS_SHIFT = 14 - TILE_ABITS;  // word address sits in the top bits of AD[13:0]

  if (WIDTH < 1 || DEPTH < 2) begin : g_size_check
    $error("ram_sdp_outreg: WIDTH must be at least 1 and DEPTH at least 2");
  end

  // ADDRESS SPLIT
  logic [13:0] write_address;
  logic [13:0] read_address;
  logic [BANK_BITS-1:0] write_bank;

  assign write_address = 14'(TILE_ABITS'(waddr[WORD_ABITS-1:0])) << ADDRESS_SHIFT;
  assign read_address = 14'(TILE_ABITS'(raddr[WORD_ABITS-1:0])) << ADDRESS_SHIFT;

  if (BANKS > 1) begin : g_bank_select
    assign write_bank = BANK_BITS'(waddr >> TILE_ABITS);
  end else begin : g_single_bank
    assign write_bank = '0;
  end

  // With WIDTH 18, AD[1:0] of the write port are the byte enables.
  localparam logic [13:0] WRITE_LOW_BITS = TILE_WIDTH == 18 ? 14'h3 : 14'h0;

  // BLOCKS
  logic [COLUMNS*TILE_WIDTH-1:0] write_word;
  logic [COLUMNS*TILE_WIDTH-1:0] bank_word [BANKS];

  assign write_word = (COLUMNS * TILE_WIDTH)'(wdata);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_write;
    assign bank_write = wen && write_bank == BANK_BITS'(bank);

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      logic [17:0] di;
      logic [13:0] ada;
      logic [13:0] adb;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [17:0] dob;  // bits above the tile width stay unused
      /* verilator lint_on UNUSEDSIGNAL */

      assign di = 18'(write_word[column*TILE_WIDTH +: TILE_WIDTH]);
      assign ada = write_address | WRITE_LOW_BITS;
      assign adb = read_address;
      assign bank_word[bank][column*TILE_WIDTH +: TILE_WIDTH] = dob[TILE_WIDTH-1:0];

      DP16KD #(
        .DATA_WIDTH_A(TILE_WIDTH), .DATA_WIDTH_B(TILE_WIDTH),
        .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
        .GSR("DISABLED")
      ) block (
        .DIA17(di[17]), .DIA16(di[16]), .DIA15(di[15]), .DIA14(di[14]), .DIA13(di[13]), .DIA12(di[12]),
        .DIA11(di[11]), .DIA10(di[10]), .DIA9(di[9]), .DIA8(di[8]), .DIA7(di[7]), .DIA6(di[6]),
        .DIA5(di[5]), .DIA4(di[4]), .DIA3(di[3]), .DIA2(di[2]), .DIA1(di[1]), .DIA0(di[0]),
        .ADA13(ada[13]), .ADA12(ada[12]), .ADA11(ada[11]), .ADA10(ada[10]), .ADA9(ada[9]), .ADA8(ada[8]),
        .ADA7(ada[7]), .ADA6(ada[6]), .ADA5(ada[5]), .ADA4(ada[4]), .ADA3(ada[3]), .ADA2(ada[2]),
        .ADA1(ada[1]), .ADA0(ada[0]),
        .CEA(bank_write), .OCEA(1'b0), .CLKA(wclk), .WEA(bank_write), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
        .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .ADB13(adb[13]), .ADB12(adb[12]), .ADB11(adb[11]), .ADB10(adb[10]), .ADB9(adb[9]), .ADB8(adb[8]),
        .ADB7(adb[7]), .ADB6(adb[6]), .ADB5(adb[5]), .ADB4(adb[4]), .ADB3(adb[3]), .ADB2(adb[2]),
        .ADB1(adb[1]), .ADB0(adb[0]),
        .CEB(ren), .OCEB(oce), .CLKB(rclk), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(dob[17]), .DOB16(dob[16]), .DOB15(dob[15]), .DOB14(dob[14]), .DOB13(dob[13]), .DOB12(dob[12]),
        .DOB11(dob[11]), .DOB10(dob[10]), .DOB9(dob[9]), .DOB8(dob[8]), .DOB7(dob[7]), .DOB6(dob[6]),
        .DOB5(dob[5]), .DOB4(dob[4]), .DOB3(dob[3]), .DOB2(dob[2]), .DOB1(dob[1]), .DOB0(dob[0])
      );
    end
  end

  // BANK MULTIPLEXER
  // The bank number follows the word through the read latch and the output
  // register, so it is loaded on the same enables.
  if (BANKS > 1) begin : g_bank_output
    logic [BANK_BITS-1:0] latch_bank;
    logic [BANK_BITS-1:0] output_bank;

    always_ff @(posedge rclk) begin
      if (ren) latch_bank <= BANK_BITS'(raddr >> TILE_ABITS);
      if (oce) output_bank <= latch_bank;
    end

    assign rdata = WIDTH'(bank_word[output_bank]);
  end else begin : g_one_bank_output
    assign rdata = WIDTH'(bank_word[0]);
  end

endmodule
