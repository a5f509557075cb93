// Testbench for the link receiver with drifting link and core clocks.
`timescale 1ps / 1ps

module link_receiver_tb;

  // SETTINGS
  string stimulus_file;
  string output_file;
  int    stall_from = -1;          // core cycles
  int    stall_until = -1;
  int    ready_percent = 100;
  int    link_reset_at = -1;       // link clocks
  int    link_reset_length = 20;
  int    core_reset_at = -1;       // core cycles
  int    core_reset_length = 20;
  int    seed = 1;

  // CLOCKS
  // Both clocks wander by a few hundred ppm in independent random walks.
  logic link_clk = 1'b0;
  logic core_clk = 1'b0;
  int   link_half_period = 4167;
  int   core_half_period = 6667;

  initial begin
    forever begin
      #(link_half_period) link_clk = ~link_clk;
      if (link_clk && $urandom_range(15) == 0)
        link_half_period = link_half_period + ($urandom_range(1) ? 1 : -1);
      if (link_half_period > 4170) link_half_period = 4170;
      if (link_half_period < 4163) link_half_period = 4163;
    end
  end

  initial begin
    forever begin
      #(core_half_period) core_clk = ~core_clk;
      if (core_clk && $urandom_range(15) == 0)
        core_half_period = core_half_period + ($urandom_range(1) ? 1 : -1);
      if (core_half_period > 6672) core_half_period = 6672;
      if (core_half_period < 6661) core_half_period = 6661;
    end
  end

  // DUT
  logic        link_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [2:0]  pair_rise = '0;
  logic [2:0]  pair_fall = '0;
  logic        fifo_valid;
  logic        fifo_ready = 1'b0;
  logic [15:0] fifo_data;
  logic        locked;
  logic        clock_toggle;
  logic [15:0] crc_errors;
  logic [31:0] frames;

  link_receiver dut (.*);

  // STIMULUS
  logic [5:0] halves [$];
  int         link_cycle = 0;
  int         core_cycle = 0;
  int         out;
  int         errors = 0;

  initial begin
    int fd;
    int value;
    if (!$value$plusargs("stimulus=%s", stimulus_file)) $fatal(1, "no +stimulus");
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
    fd = $fopen(stimulus_file, "r");
    if (fd == 0) $fatal(1, "cannot open %s", stimulus_file);
    while ($fscanf(fd, "%h", value) == 1) halves.push_back(6'(value));
    $fclose(fd);
    out = $fopen(output_file, "w");
    if (out == 0) $fatal(1, "cannot open %s", output_file);
  end

  // Link side: one half per clock, the rising-edge bit of each pair first
  always @(posedge link_clk) begin
    logic [5:0] half;
    // past the end the last two halves repeat, which the stimulus leaves as idle
    if (link_cycle < halves.size()) half = halves[link_cycle];
    else half = halves[halves.size() - 2 + ((link_cycle - halves.size()) % 2)];
    pair_rise <= {half[1], half[3], half[5]};
    pair_fall <= {half[0], half[2], half[4]};
    link_cycle <= link_cycle + 1;
    if (link_cycle == 8) link_rst_n <= 1'b1;
    if (link_cycle == link_reset_at) link_rst_n <= 1'b0;
    if (link_cycle == link_reset_at + link_reset_length) link_rst_n <= 1'b1;
  end

  // Core side: reads attempted on every cycle outside a stall, also the
  // first cycle after a reset ends
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle == 8) core_rst_n <= 1'b1;
    if (core_cycle == core_reset_at) core_rst_n <= 1'b0;
    if (core_cycle == core_reset_at + core_reset_length) core_rst_n <= 1'b1;
    fifo_ready <= !(core_cycle >= stall_from && core_cycle < stall_until)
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
    wait (halves.size() > 0);
    wait (link_cycle >= halves.size() + 2000 && core_cycle > stall_until + 2000);
    $fwrite(out, "C %0d %0d\n", crc_errors, frames);
    $fwrite(out, "E %0d\n", errors);
    $fclose(out);
    $finish;
  end

endmodule
