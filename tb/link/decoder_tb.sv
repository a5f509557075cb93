// Testbench for the link receiver and sequence decoder together, fed with link word files.
`timescale 1ps / 1ps

module decoder_tb;
  import tpc_pkg::*;

  // SETTINGS
  string table_file;
  string items_file;
  int    ready_percent = 100;
  int    flush_at = -1;            // core cycles after the table load
  int    flush_length = 1;
  int    core_reset_at = -1;
  int    core_reset_length = 20;
  int    stall_from = -1;          // item_ready held low, core cycles after the table load
  int    stall_until = -1;
  int    seed = 1;

  // CLOCKS AND SOURCE
  // The link is held in reset until the table is loaded, then one half-word
  // goes out per clock.
  logic link_clk;
  logic core_clk;
  int   link_cycle;
  int   stimulus_length;
  bit   loaded = 1'b0;
  logic [2:0] pair_rise;
  logic [2:0] pair_fall;

  drifting_clock #(.HALF_PERIOD(4167), .SPREAD(4)) link_clock (.clk(link_clk));
  drifting_clock #(.HALF_PERIOD(6667), .SPREAD(5)) core_clock (.clk(core_clk));

  half_source source (
    .clk(link_clk), .enable(loaded), .pair_rise, .pair_fall,
    .cycle(link_cycle), .length(stimulus_length)
  );

  // DUT
  logic        link_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fifo_valid;
  logic        fifo_ready;
  logic [15:0] fifo_data;
  logic        locked;
  logic        clock_toggle;
  logic [15:0] crc_errors;
  logic [31:0] frames;
  logic        flush = 1'b0;
  logic        item_valid;
  logic        item_ready = 1'b0;
  logic [2:0]  item_kind;
  logic [26:0] item_data;
  logic        table_write = 1'b0;
  logic [8:0]  table_address = '0;
  logic [35:0] table_write_data = '0;
  logic [35:0] table_read_data;
  logic [15:0] format_errors;

  link_receiver receiver (.*);

  sequence_decoder decoder (
    .clk(core_clk), .rst_n(core_rst_n), .flush,
    .fifo_valid, .fifo_ready, .fifo_data,
    .item_valid, .item_ready, .item_kind, .item_data,
    .table_write, .table_address, .table_write_data, .table_read_data,
    .format_errors
  );

  logic [35:0] table_data [512];
  int          out;
  int          errors = 0;

  initial begin
    if (!$value$plusargs("table=%s", table_file)) $fatal(1, "no +table");
    if (!$value$plusargs("items=%s", items_file)) $fatal(1, "no +items");
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("flush_at=%d", flush_at));
    void'($value$plusargs("flush_length=%d", flush_length));
    void'($value$plusargs("core_reset_at=%d", core_reset_at));
    void'($value$plusargs("core_reset_length=%d", core_reset_length));
    void'($value$plusargs("stall_from=%d", stall_from));
    void'($value$plusargs("stall_until=%d", stall_until));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh(table_file, table_data);
    out = $fopen(items_file, "w");
    if (out == 0) $fatal(1, "cannot open %s", items_file);
  end

  always @(posedge link_clk) begin
    if (loaded) link_rst_n <= 1'b1;
  end

  // CORE SIDE
  int core_cycle = 0;
  int run_cycle = 0;
  int table_index = 0;
  int checked_reads = 0;
  int spare_from = 512;            // channels the link never uses, rewritten during the run
  logic [35:0] shadow [512];
  logic [35:0] expected_read = '0;
  bit          expected_valid = 1'b0;
  logic [35:0] expected_middle = '0;
  bit          expected_middle_valid = 1'b0;
  logic [35:0] expected_early = '0;
  bit          expected_early_valid = 1'b0;
  logic [35:0] expected_next = '0;
  bit          expected_next_valid = 1'b0;

  initial void'($value$plusargs("spare_from=%d", spare_from));

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle == 4) core_rst_n <= 1'b1;
    table_write <= 1'b0;

    // Register port: the read data of a cycle is the entry at the address of
    // four cycles before. A cycle with a write reads nothing.
    if (expected_valid && core_rst_n) begin
      checked_reads++;
      if (table_read_data !== expected_read) begin
        $display("ERROR: table read gave %h, expected %h at core cycle %0d", table_read_data,
                 expected_read, core_cycle);
        errors++;
      end
    end
    expected_read = expected_middle;
    expected_valid = expected_middle_valid;
    expected_middle = expected_early;
    expected_middle_valid = expected_early_valid;
    expected_early = expected_next;
    expected_early_valid = expected_next_valid;
    expected_next = shadow[table_address];
    expected_next_valid = core_rst_n && loaded && !table_write;
    if (table_write && core_rst_n) shadow[table_address] = table_write_data;

    // table load
    if (core_rst_n && !loaded) begin
      if (table_index < 512) begin
        table_write <= 1'b1;
        table_address <= 9'(table_index);
        table_write_data <= table_data[table_index];
        table_index <= table_index + 1;
      end else begin
        loaded <= 1'b1;
      end
    end

    // random reads and spare-channel writes beside the pad lookups
    if (loaded) begin
      run_cycle <= run_cycle + 1;
      if ($urandom_range(3) == 0) table_address <= 9'($urandom_range(511));
      if (spare_from < 512 && $urandom_range(15) == 0) begin
        table_address <= 9'($urandom_range(511, spare_from));
        table_write <= 1'b1;
        table_write_data <= {$urandom(), 4'($urandom())};
      end

      if (run_cycle == flush_at) flush <= 1'b1;
      if (run_cycle == flush_at + flush_length) flush <= 1'b0;
      if (run_cycle == core_reset_at) core_rst_n <= 1'b0;
      if (run_cycle == core_reset_at + core_reset_length) core_rst_n <= 1'b1;
      item_ready <= $urandom_range(99) < ready_percent
                    && !(run_cycle >= stall_from && run_cycle < stall_until);
    end

    if (item_valid && item_ready) begin
      case (item_kind)
        ITEM_SAMPLE: $fwrite(out, "S %0d %0d %0d\n", item_data[26:17], item_data[16:7], item_data[6]);
        ITEM_PAD: $fwrite(out, "P %0d %0d %0d\n", item_data[22:17], item_data[16:9], item_data[8:0]);
        ITEM_EVENT_START: $fwrite(out, "B %0d\n", item_data[23:0]);
        ITEM_EVENT_END: $fwrite(out, "X %04h\n", item_data[15:0]);
        default: begin
          $display("ERROR: item kind %0d", item_kind);
          errors++;
        end
      endcase
    end
  end

  // CHECKS
  always @(posedge core_clk) begin
    if (!core_rst_n && (fifo_ready || item_valid)) begin
      $display("ERROR: transfer offered during core reset at cycle %0d", core_cycle);
      errors++;
    end
    if (core_rst_n && core_cycle > 8 && $isunknown({item_valid, fifo_ready})) begin
      $display("ERROR: unknown handshake at core cycle %0d", core_cycle);
      errors++;
    end
    if (item_valid && $isunknown({item_kind, item_data})) begin
      $display("ERROR: unknown item at core cycle %0d", core_cycle);
      errors++;
    end
  end

  // END
  initial begin
    wait (stimulus_length > 0);
    wait (loaded && link_cycle >= stimulus_length + 2000);
    $display("frames %0d crc_errors %0d format_errors %0d table_reads_checked %0d", frames, crc_errors,
             format_errors, checked_reads);
    $fwrite(out, "# frames %0d crc_errors %0d format_errors %0d errors %0d\n", frames, crc_errors,
            format_errors, errors);
    $fclose(out);
    $finish;
  end

endmodule
