// Readout core testbench: model cases through the register window and all eight links.
module readout_core_tb;
  import tpc_pkg::*;

  parameter int VARIANT = VARIANT_PHYSICS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] fifo_valid = '0;
  logic [7:0] fifo_ready;
  logic [7:0][15:0] fifo_data;
  logic [7:0] link_flush = '0;
  logic [7:0] rec_valid;
  logic [7:0] rec_ready;
  logic [7:0] ready_draw = '0;
  int record_word [8] = '{default: 0};
  bit builder_cadence = 0;
  int stall_link = -1;      // the builder takes nothing from this link for stall_cycles
  int stall_cycles = 0;
  logic [7:0][1:0] rec_kind;
  logic [7:0][95:0] rec_data;
  logic reg_req = 1'b0;
  logic [23:0] reg_addr = '0;
  logic reg_write = 1'b0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_error;
  logic [7:0] image_variant;

  always #5 clk = ~clk;

  readout_core #(.VARIANT(VARIANT)) dut (.*);

  `include "record_check.svh"

  logic [15:0] entries [8][$];
  int links = 0;
  int input_percent = 90;
  int ready_percent = 90;
  bit traffic = 0;

  // REGISTER ACCESS
  // Exactly one acknowledge must follow each request.
  task automatic access(input logic [23:0] address, input bit write, input logic [31:0] data,
                        output logic [31:0] read_data, output bit refused);
    int cycles = 0;
    reg_req <= 1'b1;
    reg_addr <= address;
    reg_write <= write;
    reg_wdata <= data;
    @(posedge clk);
    reg_req <= 1'b0;
    while (!reg_ack) begin
      @(posedge clk);
      if (++cycles > 1000) fail($sformatf("no acknowledge for address %h", address));
    end
    read_data = reg_rdata;
    refused = reg_error;
    @(posedge clk);
    if (reg_ack) error($sformatf("second acknowledge for address %h", address));
  endtask

  task automatic write_register(logic [23:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit refused;
    access(address, 1'b1, data, unused, refused);
    if (refused) error($sformatf("write %h to %h refused", data, address));
  endtask

  task automatic read_register(input logic [23:0] address, output logic [31:0] data);
    bit refused;
    access(address, 1'b0, '0, data, refused);
    if (refused) error($sformatf("read of %h refused", address));
  endtask

  task automatic expect_refusal(logic [23:0] address, bit write, logic [31:0] data);
    logic [31:0] unused;
    bit refused;
    access(address, write, data, unused, refused);
    if (!refused) error($sformatf("%s of %h at %h not refused", write ? "write" : "read", data, address));
  endtask

  // LINK RECEIVER
  // The words of each link file pass through the receiver rules of the
  // specification to become elastic FIFO entries.
  function automatic logic [7:0] crc8_word(logic [7:0] crc, logic [11:0] word);
    for (int bit_index = 11; bit_index >= 0; bit_index--) begin
      logic feedback = crc[7] ^ word[bit_index];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  task automatic read_link(int link, string path);
    int file = $fopen(path, "r");
    string line;
    int word, idles = 0, frame_words = 0, crc_failures = 0;
    bit locked = 0, in_frame = 0;
    logic [7:0] crc;
    logic [15:0] frame [$];
    if (file == 0) fail($sformatf("cannot open %s", path));
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "E") continue;
      if ($sscanf(line, "%h", word) != 1) fail($sformatf("%s: cannot parse '%s'", path, line));
      if (!locked) begin
        idles = word == 'h0BC ? idles + 1 : 0;
        if (idles == 4) begin
          locked = 1;
          crc_failures = 0;
          entries[link].push_back({4'b0100, MARKER_LOCK_ACQUIRED});
        end
      end else if (!in_frame) begin
        if (word == 'h0BC) continue;
        if (word != 'h15A) begin
          locked = 0;
          idles = 0;
          entries[link].push_back({4'b0100, MARKER_LOCK_LOST});
          continue;
        end
        in_frame = 1;
        frame_words = 1;
        frame.delete();
        crc = crc8_word(8'hFF, 12'(word));
      end else begin
        frame_words++;
        if (word[11:10] == 2'b00) begin
          in_frame = 0;
          if (word[9:8] != 2'b10) begin
            locked = 0;
            idles = 0;
            entries[link].push_back({4'b0100, MARKER_LOCK_LOST});
          end else if (word[7:0] == crc) begin
            crc_failures = 0;
            foreach (frame[i]) entries[link].push_back(frame[i]);
          end else begin
            entries[link].push_back({4'b0100, MARKER_FRAME_DROPPED});
            if (++crc_failures == 4) begin
              locked = 0;
              idles = 0;
              entries[link].push_back({4'b0100, MARKER_LOCK_LOST});
            end
          end
        end else if (frame_words == 64) begin
          in_frame = 0;
          locked = 0;
          idles = 0;
          entries[link].push_back({4'b0100, MARKER_LOCK_LOST});
        end else begin
          frame.push_back({4'b0000, 12'(word)});
          crc = crc8_word(crc, 12'(word));
        end
      end
    end
    $fclose(file);
  endtask

  // LINK SOURCES AND RECORD SINKS
  for (genvar link = 0; link < 8; link++) begin : g_link
    always @(posedge clk) begin
      if (fifo_valid[link] && fifo_ready[link]) begin
        void'(entries[link].pop_front());
        fifo_valid[link] <= 1'b0;
      end
      if (traffic && (!fifo_valid[link] || fifo_ready[link])
          && entries[link].size() > (fifo_valid[link] && fifo_ready[link] ? 1 : 0)
          && $urandom_range(1, 100) <= input_percent)
        fifo_valid[link] <= 1'b1;
      ready_draw[link] <= $urandom_range(1, 100) <= ready_percent;
      if (rec_valid[link] && rec_kind[link] == REC_RECORD)
        record_word[link] <= record_word[link] == 2 ? 0 : record_word[link] + 1;
    end

    // With the builder's cadence a record is taken in its third cycle and
    // other items at once, as the event builder does.
    assign rec_ready[link] = traffic && link != stall_link && (builder_cadence
                                         ? rec_kind[link] != REC_RECORD || record_word[link] == 2
                                         : ready_draw[link]);

    assign fifo_data[link] = entries[link].size() > 0 ? entries[link][0] : '0;

    always @(posedge clk) begin
      if (rec_valid[link] && rec_ready[link]) check_output(link, rec_kind[link], rec_data[link]);
    end
  end

  // ROOM COUNT
  // The most items a link had taken in and not yet delivered, and the cycles
  // in which its room count held back a waiting item.
  int peak_outstanding [8] = '{default: 0};
  int held_cycles [8] = '{default: 0};

  for (genvar pair = 0; pair < 4; pair++) begin : g_room
    for (genvar side = 0; side < 2; side++) begin : g_side
      localparam int LINK = 2 * pair + side;

      always @(posedge clk) begin
        if (int'(dut.g_pair[pair].g_side[side].outstanding) > peak_outstanding[LINK])
          peak_outstanding[LINK] <= int'(dut.g_pair[pair].g_side[side].outstanding);
        if (traffic && dut.sums_valid[LINK] && !dut.g_pair[pair].out_space[side])
          held_cycles[LINK] <= held_cycles[LINK] + 1;
      end
    end
  end

  // SEQUENCE
  task automatic load_tables(string directory);
    logic [35:0] entry;
    logic [31:0] value;
    int file;
    for (int link = 0; link < links; link++) begin
      file = $fopen($sformatf("%s/table%0d.hex", directory, link), "r");
      if (file == 0) fail($sformatf("cannot open table%0d.hex", link));
      write_register(24'h001010, {link[2:0], 9'd0});
      for (int channel = 0; channel < 512; channel++) begin
        if ($fscanf(file, "%h", entry) != 1) fail($sformatf("table%0d.hex too short", link));
        write_register(24'h001011, entry[31:0]);
        write_register(24'h001012, {28'b0, entry[35:32]});
      end
      $fclose(file);

      // read back the last entry
      write_register(24'h001010, {link[2:0], 9'd511});
      repeat (3) @(posedge clk);
      read_register(24'h001011, value);
      if (value != entry[31:0]) error($sformatf("table %0d entry 511 low reads %h, wrote %h", link, value, entry[31:0]));
      read_register(24'h001012, value);
      if (value != {28'b0, entry[35:32]}) error($sformatf("table %0d entry 511 high reads %h", link, value));
    end
  endtask

  task automatic configure(string directory);
    int file = $fopen({directory, "/config.txt"}, "r");
    string line, key;
    int value;
    if (file == 0) fail("cannot open config.txt");
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%s %d", key, value) != 2) continue;
      case (key)
        "peak_threshold": write_register(24'h001000, value);
        "split_fraction": write_register(24'h001001, value);
        "hist_shift": write_register(24'h001002, value);
        "record_limit": record_limit = value;
        "links": links = value;
        default: ;
      endcase
    end
    $fclose(file);
    if (links == 0) fail("config.txt has no link count");
  endtask

  // Clusters dropped under back-pressure move from the model's output count
  // to the drop count.
  task automatic check_counters(string directory);
    int file = $fopen({directory, "/expected/counters.txt"}, "r");
    string line, key;
    int link, value, offset;
    logic [31:0] actual;
    if (file == 0) fail("cannot open counters.txt");
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%s %d %d", key, link, value) != 3) fail({"cannot parse ", line});
      case (key)
        "clusters_out": offset = 0;
        "clusters_dropped": offset = 1;
        "noise_clusters": offset = 2;
        "format_errors": offset = 3;
        default: offset = -1;
      endcase
      if (offset < 0) continue;
      if (offset == 0) value -= extra_drops[link];
      if (offset == 1) value += extra_drops[link];
      read_register(24'h001100 + 24'(4 * link + offset), actual);
      if (actual != value) error($sformatf("%s of link %0d reads %0d, model %0d", key, link, actual, value));
    end
    $fclose(file);
  endtask

  task automatic check_histograms(string directory);
    int file, expected_count;
    logic [31:0] value;
    for (int link = 0; link < links; link++) begin
      file = $fopen($sformatf("%s/expected/histogram%0d.txt", directory, link), "r");
      if (file == 0) fail($sformatf("cannot open histogram%0d.txt", link));
      write_register(24'h008000, {link[2:0], 13'd0});
      for (int counter = 0; counter < 8192; counter++) begin
        if ($fscanf(file, "%d", expected_count) != 1) fail("histogram file too short");
        read_register(24'h008001, value);
        if (value != expected_count)
          error($sformatf("link %0d channel %0d bin %0d: %0d, model %0d", link, counter / 16,
                          counter % 16, value, expected_count));
      end
      $fclose(file);
    end
  endtask

  // A clear through HIST_CLEAR: the first counted bin of link 0 reads
  // nonzero before it, HIST_CLEAR reads busy until it ends, and then every
  // counter of the link reads zero.
  task automatic check_clear(string directory);
    int file, expected_count, counted = -1, polls = 0;
    logic [31:0] value;
    file = $fopen({directory, "/expected/histogram0.txt"}, "r");
    if (file == 0) fail("cannot open histogram0.txt");
    for (int counter = 0; counter < 8192 && counted < 0; counter++) begin
      if ($fscanf(file, "%d", expected_count) != 1) fail("histogram file too short");
      if (expected_count != 0) counted = counter;
    end
    $fclose(file);
    if (counted < 0) fail("link 0 counted no cluster, so the clear cannot be checked");
    write_register(24'h008000, 32'(counted));
    read_register(24'h008001, value);
    if (value == 0) error($sformatf("counter %0d of link 0 reads zero before the clear", counted));
    write_register(24'h008002, 32'hFF);
    read_register(24'h008002, value);
    if (value != 32'hFF) error($sformatf("HIST_CLEAR reads %h right after the clear started", value));
    while (value != 0 && polls < 100_000) begin
      read_register(24'h008002, value);
      polls++;
    end
    if (value != 0) error("HIST_CLEAR still busy after 100,000 reads");
    write_register(24'h008000, 32'd0);
    for (int counter = 0; counter < 8192; counter++) begin
      read_register(24'h008001, value);
      if (value != 0) error($sformatf("link 0 counter %0d reads %0d after the clear", counter, value));
    end
    $display("histogram clear: counter %0d of link 0 nonzero before, all zero after %0d busy polls", counted,
             polls);
  endtask

  initial begin
    string directory;
    int seed = 1, idle = 0;
    logic [31:0] value;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("input_percent=%d", input_percent));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("error_limit=%d", error_limit));
    builder_cadence = $test$plusargs("builder_cadence");
    void'($value$plusargs("stall_link=%d", stall_link));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    if (!$value$plusargs("cases=%s", directory)) fail("give +cases=DIRECTORY");

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // register window rules
    read_register(24'h001001, value);
    if (value != 8) error($sformatf("split_fraction resets to %0d", value));
    expect_refusal(24'h001001, 1'b1, 32'd17);
    expect_refusal(24'h001002, 1'b1, 32'd19);
    expect_refusal(24'h001100, 1'b1, 32'd1);
    expect_refusal(24'h001003, 1'b0, 32'd0);
    expect_refusal(24'h0017FF, 1'b0, 32'd0);
    if (image_variant !== 8'(VARIANT)) fail($sformatf("image_variant %0d, variant %0d", image_variant, VARIANT));
    if (VARIANT != VARIANT_CALIBRATION) begin
      expect_refusal(24'h008000, 1'b0, 32'd0);
      expect_refusal(24'h008001, 1'b0, 32'd0);
      expect_refusal(24'h00FFFF, 1'b1, 32'd0);
    end else begin
      expect_refusal(24'h008001, 1'b1, 32'd0);
      expect_refusal(24'h008003, 1'b0, 32'd0);
    end

    configure(directory);
    load_tables(directory);
    for (int link = 0; link < links; link++) begin
      read_link(link, $sformatf("%s/link%0d.txt", directory, link));
      read_records(link, $sformatf("%s/expected/records%0d.txt", directory, link));
    end
    $display("variant %0d: %0d links, %0d entries on link 0, %0d outputs expected", VARIANT, links,
             entries[0].size(), expected[0].size());

    traffic = 1;
    for (int cycle = 0; cycle < 20_000_000; cycle++) begin
      int left;
      @(posedge clk);
      if (stall_link >= 0 && cycle == stall_cycles) begin
        if (expected[stall_link ^ 1].size() != 0)
          error($sformatf("link %0d waited for stalled link %0d", stall_link ^ 1, stall_link));
        $display("link %0d released after %0d cycles", stall_link, stall_cycles);
        stall_link = -1;
      end
      left = 0;
      for (int link = 0; link < 8; link++) left += entries[link].size() + expected[link].size();
      idle = left == 0 ? idle + 1 : 0;
      if (idle > 200) break;
    end
    traffic = 0;

    for (int link = 0; link < 8; link++) begin
      if (entries[link].size() != 0 || expected[link].size() != 0)
        error($sformatf("link %0d: %0d entries not taken, %0d outputs missing", link,
                        entries[link].size(), expected[link].size()));
    end
    check_counters(directory);
    if (VARIANT == VARIANT_CALIBRATION) begin
      check_histograms(directory);
      check_clear(directory);
    end

    for (int link = 0; link < links; link++)
      $display("link %0d: at most %0d items outstanding, held back by its room count for %0d cycles",
               link, peak_outstanding[link], held_cycles[link]);
    if ($test$plusargs("no_drops") && drop_fragments != 0)
      error($sformatf("%0d fragments with output drops where none may occur, %0d clusters",
                      drop_fragments, extra_drops.sum()));

    // With every record taken at once, a link buffer that covers the items in
    // flight never holds a link back.
    if ($test$plusargs("no_drops") && held_cycles.sum() != 0)
      error($sformatf("room count held back waiting items for %0d cycles", held_cycles.sum()));
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS: %0d outputs on link 0, %0d fragments with output drops, %0d clusters dropped",
             received[0], drop_fragments, extra_drops.sum());
    $finish;
  end

endmodule
