// Histogrammer testbench: reference counts, reads during updates, saturation, clear.
module histogrammer_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [4:0] hist_shift = 5'd6;
  logic hist_valid = 1'b0;
  logic [8:0] hist_channel = '0;
  logic [18:0] hist_charge = '0;
  logic read_request = 1'b0;
  logic [12:0] read_address = '0;
  logic read_done;
  logic [12:0] read_data;
  logic clear_request = 1'b0;
  logic clear_busy;

  always #5 clk = ~clk;

  histogrammer dut (.*);

  int reference [512][16];
  int lower [512][16];   // clusters that must have been counted
  bit lossy = 1'b0;      // set while a clear in traffic may lose clusters
  int errors = 0;
  int reads_checked = 0;

  task automatic fail(string message);
    $display("ERROR: %s", message);
    $fatal(1);
  endtask

  task automatic error(string message);
    if (errors < 20) $display("ERROR: %s", message);
    errors++;
  endtask

  function automatic int bin_of(int charge);
    int shifted = charge >> hist_shift;
    return shifted > 15 ? 15 : shifted;
  endfunction

  // The queue in front of the RAM must never be full when a cluster arrives.
  always @(posedge clk) begin
    if (rst_n && dut.cluster_valid && !dut.update_queue.in_ready) error("cluster lost at a full update queue");
  end

  // Reference counts follow every accepted cluster.
  always @(posedge clk) begin
    if (rst_n && hist_valid) begin
      int bin;
      bin = bin_of(hist_charge);
      if (reference[hist_channel][bin] < 8191) reference[hist_channel][bin]++;
      if (!(lossy && clear_busy) && lower[hist_channel][bin] < 8191) lower[hist_channel][bin]++;
    end
  end

  task automatic send_cluster(int channel, int charge);
    hist_valid <= 1'b1;
    hist_channel <= 9'(channel);
    hist_charge <= 19'(charge);
    @(posedge clk);
    hist_valid <= 1'b0;
  endtask

  // A read must return a count between the lower bound at the request and the
  // reference at the answer, which rules out a torn or stale row.
  task automatic read_counter(int channel, int bin, output int value);
    int low = lower[channel][bin];
    read_request <= 1'b1;
    read_address <= 13'({channel[8:0], bin[3:0]});
    @(posedge clk);
    read_request <= 1'b0;
    while (!read_done) @(posedge clk);
    value = read_data;
    if (value < low || value > reference[channel][bin])
      error($sformatf("channel %0d bin %0d read %0d, reference %0d to %0d", channel, bin, value, low,
                      reference[channel][bin]));
    reads_checked++;
  endtask

  task automatic check_all(string label);
    int value;
    int errors_before = errors;
    for (int channel = 0; channel < 512; channel++)
      for (int bin = 0; bin < 16; bin++) read_counter(channel, bin, value);
    $display("%s: all 8192 counters read, %0d errors", label, errors - errors_before);
  endtask

  task automatic forget_counts();
    foreach (reference[c, b]) begin
      reference[c][b] = 0;
      lower[c][b] = 0;
    end
  endtask

  task automatic request_clear();
    clear_request <= 1'b1;
    @(posedge clk);
    clear_request <= 1'b0;
    forget_counts();
  endtask

  task automatic wait_clear();
    @(posedge clk);
    while (clear_busy) @(posedge clk);
  endtask

  // Clusters on a few channels, back to back or with gaps, in the background.
  int traffic_cycles = 0;
  int traffic_percent = 100;
  int traffic_channels = 4;

  always @(posedge clk) begin
    if (traffic_cycles > 0) begin
      traffic_cycles <= traffic_cycles - 1;
      hist_valid <= $urandom_range(1, 100) <= traffic_percent;
      hist_channel <= 9'($urandom_range(0, traffic_channels - 1) * 37);
      hist_charge <= 19'($urandom_range(0, 1200));
    end else if (traffic_cycles == 0 && hist_valid && !clear_request) begin
      hist_valid <= 1'b0;
    end
  end

  task automatic run_traffic(int cycles, int percent, int channels);
    traffic_percent = percent;
    traffic_channels = channels;
    traffic_cycles = cycles;
    @(posedge clk);
  endtask

  task automatic model_case(string directory, int link);
    int file, line_number = 0, expected, value;
    int row, pad, tmin, q, qpeak, channel, saturated, merged, time_cap, pad_cap, shift;
    longint t1, t2, p1, p2;
    string line, key;
    file = $fopen({directory, "/config.txt"}, "r");
    if (file == 0) fail({"cannot open ", directory, "/config.txt"});
    shift = -1;
    while ($fgets(line, file)) if ($sscanf(line, "%s %d", key, value) == 2 && key == "hist_shift") shift = value;
    $fclose(file);
    if (shift < 0) fail("config.txt has no hist_shift");
    hist_shift = 5'(shift);
    file = $fopen($sformatf("%s/expected/sums%0d.txt", directory, link), "r");
    if (file == 0) fail($sformatf("cannot open sums%0d.txt", link));
    while ($fgets(line, file)) begin
      if (line[0] != "C") continue;
      if ($sscanf(line, "C %d %d %d %d %d %d %d %d %d %d %d %d %d %d", row, pad, tmin, q, t1, t2,
                  p1, p2, qpeak, channel, saturated, merged, time_cap, pad_cap) != 14)
        fail({"cannot parse ", line});
      send_cluster(channel, q);
      repeat ($urandom_range(0, 2)) @(posedge clk);
    end
    $fclose(file);
    repeat (5) @(posedge clk);
    file = $fopen($sformatf("%s/expected/histogram%0d.txt", directory, link), "r");
    if (file == 0) fail($sformatf("cannot open histogram%0d.txt", link));
    for (int channel_index = 0; channel_index < 512; channel_index++) begin
      for (int bin = 0; bin < 16; bin++) begin
        if ($fscanf(file, "%d", expected) != 1) fail("histogram file too short");
        read_counter(channel_index, bin, value);
        if (value != expected)
          error($sformatf("link %0d channel %0d bin %0d: %0d, model %0d", link, channel_index, bin,
                          value, expected));
      end
    end
    $fclose(file);
    $display("model histogram %0d compared, %0d errors", link, errors);
  endtask

  initial begin
    string directory;
    int link = 0, seed = 1, value, clear_cycles, sent_during_clear;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    forget_counts();
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    wait_clear();

    if ($value$plusargs("cases=%s", directory)) begin
      void'($value$plusargs("link=%d", link));
      model_case(directory, link);
    end else begin
      check_all("after reset");

      // Back-to-back clusters on four channels exercise both forwarding paths.
      run_traffic(20000, 100, 4);
      for (int i = 0; i < 300; i++) begin
        read_counter($urandom_range(0, 3) * 37, $urandom_range(0, 15), value);
        repeat ($urandom_range(0, 20)) @(posedge clk);
      end
      while (traffic_cycles > 0) @(posedge clk);
      repeat (5) @(posedge clk);

      // Sparse clusters over many channels.
      run_traffic(20000, 30, 13);
      while (traffic_cycles > 0) @(posedge clk);
      repeat (5) @(posedge clk);
      check_all("after traffic");

      // Saturation at 8191 on one counter.
      for (int i = 0; i < 8300; i++) send_cluster(500, 70);
      repeat (5) @(posedge clk);
      read_counter(500, 1, value);
      if (value != 8191) error($sformatf("saturated counter reads %0d", value));

      // Clear, then reads find zero everywhere, the saturated counter too.
      // Without traffic a clear takes one slot per row of two counters. It
      // starts one cycle after the request, behind the input register.
      request_clear();
      @(posedge clk);
      if (!clear_busy) error("an idle clear did not start one cycle after its request");
      clear_cycles = 0;
      while (clear_busy) begin
        @(posedge clk);
        clear_cycles++;
      end
      if (clear_cycles != 4096) error($sformatf("an idle clear took %0d cycles, not 4096", clear_cycles));
      check_all("after clear");

      // Clear in traffic. A counter must hold at least the clusters sent
      // after the clear ended and at most those sent after the request.
      run_traffic(20000, 30, 13);
      while (traffic_cycles > 0) @(posedge clk);
      repeat (5) @(posedge clk);
      read_counter(37, 0, value);
      if (value == 0) error("no count on channel 37 bin 0 before the clear in traffic");
      lossy = 1'b1;
      request_clear();
      run_traffic(12000, 30, 13);
      wait_clear();
      while (traffic_cycles > 0) @(posedge clk);
      repeat (5) @(posedge clk);
      lossy = 1'b0;
      check_all("after a clear in traffic");
      sent_during_clear = 0;
      foreach (reference[c, b]) sent_during_clear += reference[c][b] - lower[c][b];
      $display("%0d clusters sent during the clear in traffic", sent_during_clear);

      // Reset in traffic. No port moves during it, a cluster and a read in
      // the first cycle after it are served, and every counter starts over.
      for (int i = 0; i < 5; i++) send_cluster(509, 0);
      run_traffic(3000, 100, 4);
      repeat (1000) @(posedge clk);
      #2 rst_n = 1'b0;
      traffic_cycles = 0;
      repeat (3) @(posedge clk);
      if (read_done || dut.update_queue.in_ready) error("a port is open during reset");
      rst_n <= 1'b1;
      forget_counts();
      hist_valid <= 1'b1;
      hist_channel <= 9'd0;
      hist_charge <= 19'd192;
      read_request <= 1'b1;
      read_address <= {9'd509, 4'd0};
      @(posedge clk);
      hist_valid <= 1'b0;
      read_request <= 1'b0;
      while (!read_done) @(posedge clk);
      if (read_data != 13'd5 && read_data != 13'd0)
        error($sformatf("read after reset returns %0d, neither 5 nor 0", read_data));
      wait_clear();
      repeat (5) @(posedge clk);
      check_all("after a reset in traffic");
    end

    $display("%0d reads checked", reads_checked);
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
