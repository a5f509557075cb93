// Behavioural 128 Mbit SPI NOR flash (W25Q128JV class) in mode 0, with protocol and timing checks.
`timescale 1ns / 1ps
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module spi_flash #(
  // Busy times are short for simulation. The part's figures, assumed from the
  // W25Q128JV class: page program 0.7 ms typical and 3 ms maximum, 4 KB sector
  // erase 45 ms typical and 400 ms maximum.
  parameter real PROGRAM_TIME = 20_000.0,   // ns
  parameter real ERASE_TIME = 60_000.0,     // ns
  // Assumed interface limits of the same class: 50 MHz for read data (0x03),
  // 133 MHz for every other command, clock high and low at least 45% of the
  // shortest period, CS setup, hold and deselect times, MOSI setup and hold
  // around the rising edge, MISO valid after the falling edge.
  parameter real READ_PERIOD = 20.0,
  parameter real COMMAND_PERIOD = 7.5,
  parameter real CS_SETUP = 5.0,
  parameter real CS_HOLD = 5.0,
  parameter real DESELECT_AFTER_READ = 10.0,
  parameter real DESELECT_AFTER_WRITE = 50.0,
  parameter real DATA_SETUP = 2.0,
  parameter real DATA_HOLD = 3.0,
  parameter real OUTPUT_VALID = 6.0,
  parameter logic [23:0] JEDEC_ID = 24'hEF4018,
  parameter bit STOP_ON_ERROR = 1'b0
) (
  input  sck,
  input  cs_n,
  input  mosi,
  output miso
);

  localparam int SIZE = 1 << 24;

  // STORAGE
  // Bytes are stored inverted, so the zero-filled array starts erased (0xFF)
  // without a start-up loop over 16 MB, which takes Icarus half a minute.
  bit [7:0] cleared [0:SIZE - 1];

  function automatic logic [7:0] byte_at(input logic [23:0] address);
    return ~cleared[address];
  endfunction

  task automatic preset(input logic [23:0] address, input logic [7:0] value);
    cleared[address] = ~value;
  endtask

  // STATE
  int unsigned errors = 0;
  int unsigned selects = 0;            // CS falls
  int unsigned programs = 0;
  int unsigned erases = 0;
  int unsigned ignored = 0;            // program or erase without WEL
  int unsigned status_reads = 0;
  real         program_time = PROGRAM_TIME;
  real         erase_time = ERASE_TIME;
  bit          trace = 1'b0;

  bit          selected = 1'b0;
  bit          last_was_read = 1'b0;
  bit          wip = 1'b0;
  bit          wel = 1'b0;
  logic [7:0]  opcode;
  int          bits;
  logic [7:0]  shift;
  logic [23:0] address;
  logic [7:0]  page [256];
  bit          page_written [256];
  int          data_bytes;
  logic [23:0] read_address;
  int          id_index;

  logic [7:0]  out_byte;
  int          out_bits;
  bit          out_active;
  logic        out_bit = 1'b0;
  logic        out_enable = 1'b0;

  real         cs_fell = -1.0e9;
  real         cs_rose = -1.0e9;
  real         last_rise = -1.0e9;
  real         last_fall = -1.0e9;
  real         mosi_changed = -1.0e9;

  assign miso = out_enable ? out_bit : 1'bz;

  task automatic error(input string message);
    errors++;
    $display("%0t %m: ERROR %s", $time, message);
    if (STOP_ON_ERROR) $fatal(1, "%m: flash protocol error");
  endtask

  function automatic real shortest_period();
    return (bits >= 8 && opcode == 8'h03) ? READ_PERIOD : COMMAND_PERIOD;
  endfunction

  function automatic logic [7:0] status_byte();
    return {6'd0, wel, wip};
  endfunction

  function automatic logic [7:0] next_output();
    case (opcode)
      8'h9F: begin
        id_index++;
        return id_index == 1 ? JEDEC_ID[23:16] : id_index == 2 ? JEDEC_ID[15:8]
             : id_index == 3 ? JEDEC_ID[7:0] : 8'h00;
      end
      8'h05: begin
        status_reads++;
        return status_byte();
      end
      default: begin
        read_address++;
        return byte_at(read_address - 1'b1);
      end
    endcase
  endfunction

  task automatic start_busy(input real duration);
    wip = 1'b1;
    fork
      begin
        #(duration);
        wip = 1'b0;
        wel = 1'b0;
      end
    join_none
  endtask

  // SELECT
  always @(negedge cs_n) begin
    if (sck !== 1'b0) error("CS fell with SCK not low (mode 0)");
    if ($realtime - cs_rose < (last_was_read ? DESELECT_AFTER_READ : DESELECT_AFTER_WRITE))
      error($sformatf("CS high for %0.1f ns between commands", $realtime - cs_rose));
    selects++;
    selected = 1'b1;
    cs_fell = $realtime;
    bits = 0;
    data_bytes = 0;
    id_index = 0;
    out_active = 1'b0;
    out_bits = 0;
    opcode = 8'hxx;
    for (int i = 0; i < 256; i++) page_written[i] = 1'b0;
  end

  always @(sck) begin
    if (cs_n === 1'b0 && sck !== 1'b0 && sck !== 1'b1) error($sformatf("SCK is %b while selected", sck));
  end

  // INPUT BITS, RISING EDGE
  always @(posedge sck) begin
    if (cs_n === 1'b0) begin
      if (bits == 0 && $realtime - cs_fell < CS_SETUP)
        error($sformatf("first SCK edge %0.1f ns after CS fell", $realtime - cs_fell));
      if (bits > 0 && $realtime - last_rise < shortest_period())
        error($sformatf("SCK period %0.1f ns, limit %0.1f ns", $realtime - last_rise, shortest_period()));
      if (bits > 0 && $realtime - last_fall < 0.45 * shortest_period())
        error($sformatf("SCK low for %0.1f ns", $realtime - last_fall));
      if ($realtime - mosi_changed < DATA_SETUP)
        error($sformatf("MOSI changed %0.1f ns before SCK rose", $realtime - mosi_changed));
      if (mosi !== 1'b0 && mosi !== 1'b1) error($sformatf("MOSI is %b at SCK rise", mosi));
      last_rise = $realtime;
      shift = {shift[6:0], mosi};
      bits++;
      if (bits % 8 == 0) take_byte(shift);
    end
  end

  always @(mosi) begin
    mosi_changed = $realtime;
    if (cs_n === 1'b0 && $realtime - last_rise < DATA_HOLD)
      error($sformatf("MOSI changed %0.1f ns after SCK rose", $realtime - last_rise));
  end

  // OUTPUT BITS, FALLING EDGE
  always @(negedge sck) begin
    if (cs_n === 1'b0) begin
      if ($realtime - last_rise < 0.45 * shortest_period())
        error($sformatf("SCK high for %0.1f ns", $realtime - last_rise));
      last_fall = $realtime;
      if (out_active) begin
        if (out_bits == 8) begin
          out_byte = next_output();
          out_bits = 0;
        end
        out_bit <= #(OUTPUT_VALID) out_byte[7 - out_bits];
        out_enable <= #(OUTPUT_VALID) 1'b1;
        out_bits++;
      end
    end
  end

  task automatic take_byte(input logic [7:0] value);
    int index;
    index = bits / 8 - 1;
    if (index == 0) begin
      opcode = value;
      if (trace) $display("%0t %m: command %02h", $time, value);
      if (wip && value != 8'h05) error($sformatf("command %02h while WIP", value));
      case (value)
        8'h9F, 8'h05: begin
          out_active = 1'b1;
          out_bits = 8;
        end
        8'h03, 8'h06, 8'h02, 8'h20: ;
        default: error($sformatf("unknown command %02h", value));
      endcase
    end else begin
      case (opcode)
        8'h03, 8'h02, 8'h20: begin
          if (index <= 3) address = {address[15:0], value};
          if (opcode == 8'h03 && index == 3) begin
            read_address = address;
            out_active = 1'b1;
            out_bits = 8;
          end
          if (opcode == 8'h20 && index > 3) error("data bytes after a sector erase address");
          if (opcode == 8'h02 && index > 3) begin
            // The page address wraps, so a later byte for the same offset replaces an earlier one
            page[(address[7:0] + data_bytes) % 256] = value;
            page_written[(address[7:0] + data_bytes) % 256] = 1'b1;
            data_bytes++;
          end
        end
        8'h06: if (index == 1) error("bytes after write enable");
        default: ;
      endcase
    end
  endtask

  // DESELECT, RUNS PROGRAM AND ERASE
  always @(posedge cs_n) begin
    if (selected) begin
      selected = 1'b0;
      cs_rose = $realtime;
      last_was_read = opcode == 8'h03 || opcode == 8'h05 || opcode == 8'h9F;
      if (sck !== 1'b0) error("CS rose with SCK not low (mode 0)");
      out_enable <= #(OUTPUT_VALID) 1'b0;
      out_active = 1'b0;
      if (bits % 8 != 0) error($sformatf("CS rose after %0d bits, inside a byte", bits));
      else if (bits > 0 && $realtime - last_rise < CS_HOLD)
        error($sformatf("CS rose %0.1f ns after the last SCK rise", $realtime - last_rise));
      else if (bits > 0 && !(wip && opcode != 8'h05)) finish_command();
    end
  end

  task automatic finish_command();
    case (opcode)
      8'h06: wel = 1'b1;
      8'h02: begin
        if (bits < 32) error("page program without a whole address");
        else if (data_bytes == 0) error("page program without data");
        else if (!wel) begin
          ignored++;
          $display("%0t %m: page program at %06h ignored, WEL is 0", $time, address);
        end else begin
          for (int i = 0; i < 256; i++)
            if (page_written[i]) cleared[{address[23:8], 8'(i)}] |= ~page[i];
          programs++;
          if (trace) $display("%0t %m: page %06h programmed, %0d bytes", $time, {address[23:8], 8'h00}, data_bytes);
          start_busy(program_time);
        end
      end
      8'h20: begin
        if (bits < 32) error("sector erase without a whole address");
        else if (!wel) begin
          ignored++;
          $display("%0t %m: sector erase at %06h ignored, WEL is 0", $time, address);
        end else begin
          for (int i = 0; i < 4096; i++) cleared[{address[23:12], 12'(i)}] = 8'h00;
          erases++;
          if (trace) $display("%0t %m: sector %06h erased", $time, {address[23:12], 12'h000});
          start_busy(erase_time);
        end
      end
      8'h03: if (bits < 32) error("read without a whole address");
      default: ;
    endcase
  endtask

  final $display("%m: %0d selects, %0d programs, %0d erases, %0d ignored, %0d protocol errors",
                 selects, programs, erases, ignored, errors);

endmodule
