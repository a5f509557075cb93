// Front-end link source: forwarded clock with drift, three DDR data pairs, trigger-gated fragments.
`timescale 1ns / 1ps
/* verilator lint_off BLKSEQ */
module link_source #(
  parameter int INDEX = 0
) (
  output logic       link_clk,
  output logic [2:0] link_data,
  input  logic       trigger_line,
  input  logic       command_line
);

  import "DPI-C" function void tb_link_note(input int link, input int kind, input int event_number);
  import "DPI-C" function int tb_link_muted(input int link, input int event_number);

  // Note kinds passed to the harness
  localparam int NOTE_FRAGMENT_START = 0;
  localparam int NOTE_FRAGMENT_END = 1;
  localparam int NOTE_TRIGGER = 2;
  localparam int NOTE_DISTURBED = 3;
  localparam int NOTE_DEAD_START = 4;
  localparam int NOTE_DEAD_END = 5;
  localparam int NOTE_COMMAND = 6;
  localparam int NOTE_LOAD_ERROR = 7;
  localparam int NOTE_PARITY_ERROR = 8;
  localparam int NOTE_SLIP = 9;
  localparam int NOTE_SILENT = 10;
  localparam int NOTE_MUTED = 11;

  localparam real NOMINAL_PERIOD = 1000.0 / 120.0;   // ns
  localparam real BIT_TIME = 20.0;                    // trigger and command lines, ns
  localparam logic [11:0] IDLE = 12'h0BC;

  // Base frequency offsets, a few hundred ppm apart
  localparam int BASE_PPM [8] = '{-310, 240, -150, 95, -45, 180, -260, 320};

  // STREAM FROM THE CASE
  logic [11:0] words [$];
  int          fragment_first [$];
  int          fragment_event [$];
  int          preamble_words;

  // OPTIONS
  real    ppm;
  real    wander_ppm = 60.0;
  real    wander_period = 150000.0;                   // ns
  bit     silent = 1'b0;
  int     slip_fragment = -1;
  int     slip_words = 30;
  int     crc_fragment = -1;
  int     dead_fragment = -1;
  real    dead_start = -1.0;
  real    dead_length = 0.0;

  // TRIGGERS RECEIVED
  bit     triggered [int];
  int     triggers_received = 0;
  int     commands_received = 0;

  // STATUS
  int     fragments_sent = 0;
  longint words_sent = 0;
  bit     all_sent = 1'b0;

  function automatic int option_int(input string name, input int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) return value;
    return fallback;
  endfunction

  function automatic bit option_selects(input string name);
    int link;
    if ($value$plusargs({name, "=%d"}, link)) return link == INDEX;
    return 1'b0;
  endfunction

  // CASE FILE
  // Links beyond the case's count send idles only
  task automatic load_stream();
    string directory;
    string path;
    string line;
    int    file;
    int    value;
    preamble_words = 0;
    if (INDEX >= option_int("links", 8)) return;
    if (!$value$plusargs("case_dir=%s", directory)) begin
      tb_link_note(INDEX, NOTE_LOAD_ERROR, 0);
      return;
    end
    // A case of fewer links can be repeated on every link (+case_links)
    path = $sformatf("%s/link%0d.txt", directory, INDEX % option_int("case_links", 8));
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("link_source %0d: cannot open %s", INDEX, path);
      tb_link_note(INDEX, NOTE_LOAD_ERROR, 0);
      return;
    end
    preamble_words = -1;
    while ($fgets(line, file) > 0) begin
      if (line.len() > 0 && line.substr(0, 0) == "E") begin
        if ($sscanf(line.substr(1, line.len() - 1), "%h", value) != 1) begin
          $display("link_source %0d: bad line '%s'", INDEX, line);
          tb_link_note(INDEX, NOTE_LOAD_ERROR, 1);
        end
        if (preamble_words < 0) preamble_words = words.size();
        fragment_first.push_back(words.size());
        fragment_event.push_back(value);
      end else if ($sscanf(line, "%h", value) == 1) begin
        words.push_back(value[11:0]);
      end else if (line != "\n" && line != "") begin
        $display("link_source %0d: bad line '%s'", INDEX, line);
        tb_link_note(INDEX, NOTE_LOAD_ERROR, 1);
      end
    end
    $fclose(file);
    if (preamble_words < 0) preamble_words = words.size();
    fragment_first.push_back(words.size());
  endtask

  // Flips the CRC of one frame inside a fragment, the second if it has two
  task automatic corrupt_fragment(input int fragment);
    int frame_ends;
    int target;
    target = -1;
    frame_ends = 0;
    for (int index = fragment_first[fragment]; index < fragment_first[fragment + 1]; index++)
      if (words[index][11:8] == 4'h2) begin
        if (frame_ends < 2) target = index;
        frame_ends++;
      end
    if (target >= 0) words[target][0] = ~words[target][0];
  endtask

  // CLOCK PERIOD WITH A SLOW TRIANGULAR WANDER
  function automatic real period_at(input real now);
    real phase;
    real wander;
    phase = now / wander_period - $floor(now / wander_period);
    wander = (phase < 0.5) ? (4.0 * phase - 1.0) : (3.0 - 4.0 * phase);
    return NOMINAL_PERIOD / (1.0 + (ppm + wander_ppm * wander) * 1.0e-6);
  endfunction

  // SERIAL LINE RECEIVERS
  // Each bit is sampled in its middle, timed from the start-bit edge. A start
  // bit that follows the previous message directly is found by sampling.
  function automatic logic line_level(input bit command);
    return command ? command_line : trigger_line;
  endfunction

  task automatic receive_message(input bit command, input int length, output logic [32:0] bits);
    bits = '0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      #(BIT_TIME);
      bits = {bits[31:0], line_level(command)};
    end
  endtask

  task automatic take_message(input bit command, input logic [32:0] bits);
    if (!command) begin
      logic [23:0] number;
      number = bits[24:1];
      if (^bits[24:0] != 1'b1) begin
        $display("%0t link_source %0d: trigger parity error, number %h", $time, INDEX, number);
        tb_link_note(INDEX, NOTE_PARITY_ERROR, int'(number));
      end else begin
        triggered[int'(number)] = 1'b1;
        triggers_received++;
        tb_link_note(INDEX, NOTE_TRIGGER, int'(number));
      end
    end else if (^bits != 1'b1) begin
      tb_link_note(INDEX, NOTE_PARITY_ERROR, -1);
    end else begin
      commands_received++;
      tb_link_note(INDEX, NOTE_COMMAND, int'(bits[32:1]));
    end
  endtask

  for (genvar line = 0; line < 2; line++) begin : receiver
    initial begin
      logic [32:0] bits;
      forever begin
        if (line == 0) @(posedge trigger_line);
        else @(posedge command_line);
        #(BIT_TIME / 2.0);
        while (line_level(line == 1)) begin
          receive_message(line == 1, line == 0 ? 25 : 33, bits);
          take_message(line == 1, bits);
          #(BIT_TIME);
        end
      end
    end
  end

  // TRANSMITTER
  int  position;
  int  fragment;
  bit  in_fragment;
  bit  slipped;
  bit  dead;

  function automatic logic [11:0] next_word();
    if (position < preamble_words) begin
      position++;
      return words[position - 1];
    end
    if (!in_fragment && !silent && fragment < fragment_event.size() &&
        triggered.exists(fragment_event[fragment])) begin
      // A muted front-end drops the fragment and keeps sending idles
      if (tb_link_muted(INDEX, fragment_event[fragment]) != 0) begin
        tb_link_note(INDEX, NOTE_MUTED, fragment_event[fragment]);
        fragment++;
        if (fragment >= fragment_event.size()) all_sent = 1'b1;
        return IDLE;
      end
      in_fragment = 1'b1;
      position = fragment_first[fragment];
      tb_link_note(INDEX, NOTE_FRAGMENT_START, fragment_event[fragment]);
    end
    if (in_fragment) begin
      logic [11:0] word;
      word = words[position];
      position++;
      if (position >= fragment_first[fragment + 1]) begin
        in_fragment = 1'b0;
        tb_link_note(INDEX, NOTE_FRAGMENT_END, fragment_event[fragment]);
        fragment++;
        fragments_sent++;
        if (fragment >= fragment_event.size()) all_sent = 1'b1;
      end
      return word;
    end
    return IDLE;
  endfunction

  initial begin : transmitter
    real edge_time;
    real period;
    logic [11:0] word;
    logic [5:0] half;
    logic [5:0] previous_half;

    link_clk = 1'b0;
    link_data = '0;
    ppm = real'(option_int($sformatf("link%0d_ppm", INDEX), BASE_PPM[INDEX]));
    wander_ppm = real'(option_int("wander_ppm", 60));
    wander_period = 1000.0 * real'(option_int("wander_period_us", 150));
    silent = option_selects("silent_link");
    if (option_selects("slip_link")) begin
      slip_fragment = option_int("slip_fragment", 1);
      slip_words = option_int("slip_words", 30);
    end
    if (option_selects("crc_link")) crc_fragment = option_int("crc_fragment", 1);
    if (option_selects("dead_link")) begin
      dead_fragment = option_int("dead_fragment", 1);
      dead_length = 1000.0 * real'(option_int("dead_length_us", 0));
    end

    load_stream();
    if (silent) tb_link_note(INDEX, NOTE_SILENT, 0);
    if (crc_fragment >= 0 && crc_fragment < fragment_event.size()) begin
      corrupt_fragment(crc_fragment);
      tb_link_note(INDEX, NOTE_DISTURBED, fragment_event[crc_fragment]);
    end

    position = 0;
    fragment = 0;
    in_fragment = 1'b0;
    slipped = 1'b0;
    dead = 1'b0;
    previous_half = '0;
    if (fragment_event.size() == 0) all_sent = 1'b1;

    // Start at a link-specific phase
    edge_time = 5.0 + 1.37 * INDEX;
    forever begin
      word = next_word();
      words_sent++;
      for (int part = 0; part < 2; part++) begin
        half = part == 0 ? word[11:6] : word[5:0];

        // A slip repeats one half, which moves the word boundary for good
        if (!slipped && in_fragment && fragment == slip_fragment &&
            position - fragment_first[fragment] >= slip_words) begin
          slipped = 1'b1;
          tb_link_note(INDEX, NOTE_SLIP, fragment_event[fragment]);
          part = part - 1;
          half = previous_half;
        end
        previous_half = half;

        // The clock stops inside the chosen fragment, the front-end keeps sending
        if (dead_start < 0.0 && in_fragment && fragment == dead_fragment) begin
          dead_start = $realtime;
          dead = 1'b1;
          tb_link_note(INDEX, NOTE_DEAD_START, fragment_event[fragment]);
        end
        if (dead && dead_length > 0.0 && $realtime >= dead_start + dead_length) begin
          dead = 1'b0;
          tb_link_note(INDEX, NOTE_DEAD_END, fragment < fragment_event.size() ?
                       fragment_event[fragment] : -1);
        end

        // Data centred on both clock edges, higher bit of each pair on the rising edge
        period = period_at(edge_time);
        #(edge_time - period / 4.0 - $realtime);
        link_data = {half[1], half[3], half[5]};
        #(edge_time - $realtime);
        if (!dead) link_clk = 1'b1;
        #(edge_time + period / 4.0 - $realtime);
        link_data = {half[0], half[2], half[4]};
        #(edge_time + period / 2.0 - $realtime);
        link_clk = 1'b0;
        edge_time = edge_time + period;
      end
    end
  end

endmodule
