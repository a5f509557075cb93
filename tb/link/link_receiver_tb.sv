// Testbench for the link receiver with drifting link and core clocks.
`timescale 1ps / 1ps

module link_receiver_tb;

  // SETTINGS
  string output_file;
  int    stall_from = -1;          // core cycles
  int    stall_until = -1;
  int    ready_percent = 100;
  int    link_reset_at = -1;       // link clocks
  int    link_reset_length = 20;
  int    core_reset_at = -1;       // core cycles
  int    core_reset_length = 20;
  int    seed = 1;
  string stall_file;
  int    stall_first [$];        // link clocks, reader held off from first to end
  int    stall_end [$];

  // CLOCKS AND SOURCE
  logic link_clk;
  logic core_clk;
  int   link_cycle;
  int   stimulus_length;
  logic [2:0] pair_rise;
  logic [2:0] pair_fall;

  drifting_clock #(.HALF_PERIOD(4167), .SPREAD(4)) link_clock (.clk(link_clk));
  drifting_clock #(.HALF_PERIOD(6667), .SPREAD(5)) core_clock (.clk(core_clk));

  half_source source (
    .clk(link_clk), .enable(1'b1), .pair_rise, .pair_fall,
    .cycle(link_cycle), .length(stimulus_length)
  );

  // DUT
  logic        link_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fifo_valid;
  logic        fifo_ready = 1'b0;
  logic [15:0] fifo_data;
  logic        locked;
  logic        clock_toggle;
  logic [15:0] crc_errors;
  logic [31:0] frames;

  link_receiver dut (.*);

  int core_cycle = 0;
  int out;
  int errors = 0;

  initial begin
    if (!$value$plusargs("output=%s", output_file)) $fatal(1, "no +output");
    void'($value$plusargs("stall_from=%d", stall_from));
    void'($value$plusargs("stall_until=%d", stall_until));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("link_reset_at=%d", link_reset_at));
    void'($value$plusargs("link_reset_length=%d", link_reset_length));
    void'($value$plusargs("core_reset_at=%d", core_reset_at));
    void'($value$plusargs("core_reset_length=%d", core_reset_length));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($value$plusargs("stall_file=%s", stall_file)) begin
      int fd;
      int first;
      int last;
      fd = $fopen(stall_file, "r");
      if (fd == 0) $fatal(1, "cannot open %s", stall_file);
      while ($fscanf(fd, "%d %d", first, last) == 2) begin
        stall_first.push_back(first);
        stall_end.push_back(last);
      end
      $fclose(fd);
      if (stall_first.size() == 0) $fatal(1, "%s holds no stall", stall_file);
    end
    out = $fopen(output_file, "w");
    if (out == 0) $fatal(1, "cannot open %s", output_file);
  end

  // Link resets, with the source running through them
  always @(posedge link_clk) begin
    if (link_cycle == 8) link_rst_n <= 1'b1;
    if (link_cycle == link_reset_at) link_rst_n <= 1'b0;
    if (link_cycle == link_reset_at + link_reset_length) link_rst_n <= 1'b1;
  end

  function automatic bit link_stall(int cycle);
    foreach (stall_first[i]) if (cycle >= stall_first[i] && cycle < stall_end[i]) return 1'b1;
    return 1'b0;
  endfunction

  // Core side: reads attempted on every cycle outside a stall, also the
  // first cycle after a reset ends
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle == 8) core_rst_n <= 1'b1;
    if (core_cycle == core_reset_at) core_rst_n <= 1'b0;
    if (core_cycle == core_reset_at + core_reset_length) core_rst_n <= 1'b1;
    fifo_ready <= !(core_cycle >= stall_from && core_cycle < stall_until) && !link_stall(link_cycle)
                  && $urandom_range(99) < ready_percent;
    if (fifo_valid && fifo_ready) begin
      if ($isunknown(fifo_data)) begin
        $display("ERROR: unknown FIFO data at core cycle %0d", core_cycle);
        errors++;
      end
      $fwrite(out, "D %04h\n", fifo_data);
    end
  end

  // CHECKS
  always @(posedge core_clk) begin
    if (!core_rst_n && fifo_valid) begin
      $display("ERROR: fifo_valid during core reset at cycle %0d", core_cycle);
      errors++;
    end
    if ($isunknown(fifo_valid) && core_cycle > 2) begin
      $display("ERROR: unknown fifo_valid at core cycle %0d", core_cycle);
      errors++;
    end
  end

  int fill_peak = 0;

  always @(posedge link_clk) begin
    if (int'(dut.write_fill) > fill_peak) fill_peak = int'(dut.write_fill);
    if (dut.write_fill > 11'd1024) begin
      $display("ERROR: FIFO fill %0d", dut.write_fill);
      errors++;
    end
  end

  // Markers as they enter the FIFO. The receiver must not report lock again
  // while the lock-lost marker of its last loss still waits for room.
  logic lost_owed = 1'b0;
  logic locked_before = 1'b0;

  always @(posedge link_clk) begin
    if (!link_rst_n) begin
      lost_owed = 1'b0;
      locked_before = 1'b0;
    end else begin
      if (locked && !locked_before && lost_owed) begin
        $display("ERROR: lock acquired at link clock %0d before the lock-lost marker was written", link_cycle);
        errors++;
      end
      if (!locked && locked_before) lost_owed = 1'b1;
      if (dut.write_valid && dut.write_ready && dut.write_data[15:14] == 2'b01) begin
        $fwrite(out, "M %0d %04h\n", link_cycle, dut.write_data);
        if (dut.write_data[11:0] == 12'd2) lost_owed = 1'b0;
      end
      locked_before = locked;
    end
  end

  logic locked_last = 1'b0;
  logic toggle_last = 1'b0;
  int   toggle_cycle = -1;

  always @(posedge link_clk) begin
    if (link_rst_n && locked !== locked_last) begin
      $fwrite(out, "L %0d %0d\n", link_cycle, locked);
      locked_last <= locked;
    end
    if (!link_rst_n) locked_last <= 1'b0;
    if (link_rst_n && clock_toggle !== toggle_last) begin
      if (toggle_cycle >= 0 && link_cycle - toggle_cycle != 32) begin
        $display("ERROR: clock_toggle period %0d", link_cycle - toggle_cycle);
        errors++;
      end
      toggle_cycle = link_cycle;
      toggle_last <= clock_toggle;
    end
    if (!link_rst_n) begin
      toggle_cycle = -1;
      toggle_last <= 1'b0;
    end
  end

  // END
  initial begin
    wait (stimulus_length > 0);
    wait (link_cycle >= stimulus_length + 2000 && core_cycle > stall_until + 2000);
    $fwrite(out, "C %0d %0d\n", crc_errors, frames);
    $fwrite(out, "F %0d\n", fill_peak);
    $fwrite(out, "E %0d\n", errors);
    $fclose(out);
    $finish;
  end

endmodule
