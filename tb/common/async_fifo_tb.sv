// Dual-clock FIFO under drifting clocks, random traffic, frame commits and domain resets.
`timescale 1ns / 1ps

module async_fifo_check #(
  parameter int  WIDTH = 16,
  parameter int  DEPTH_LOG2 = 10,
  parameter bit  COMMIT = 1'b0,
  parameter bit  OUTPUT_REGISTER = 1'b0,
  parameter int  SEED = 1,
  parameter int  PHASES = 24,
  parameter real WRITE_BASE = 8.33,        // ns
  parameter real READ_BASE = 13.33,        // ns
  parameter real DRIFT_TIME = 400000.0     // ns, period of the drift
) (
  output logic done,
  output int   errors
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int MAX_FRAME = DEPTH < 16 ? DEPTH + 2 : (DEPTH / 4 < 200 ? DEPTH / 4 : 200);
  localparam int PHASE_CYCLES = DEPTH < 200 ? 800 : 3 * DEPTH;
  localparam real PI = 3.14159265358979;

  // Latest time a pointer change takes to reach the far side: source pointer
  // and Gray registers, two synchronizer stages, two decode stages, the fill
  // register and a phase margin.
  localparam int SOURCE_CYCLES = 3;
  localparam int DESTINATION_CYCLES = 6;
  localparam int OWN_CYCLES = 3;           // own registers in front of a fill or flag
  localparam int SETTLE_CYCLES = 24;       // after a reset edge, of the slower clock
  localparam int STUCK_LIMIT = 40;

  // The write side may count a word free once the read side has taken it into
  // an output register, so one word beyond the depth can be held.
  localparam int READ_STAGE = 1;

  logic             wclk = 1'b0;
  logic             rclk = 1'b0;
  logic             wrst_n = 1'b0;
  logic             rrst_n = 1'b0;
  logic             wvalid = 1'b0;
  logic             wready;
  logic             wheld;
  logic [WIDTH-1:0] wdata = '0;
  logic             wcommit = 1'b0;
  logic             wrewind = 1'b0;
  logic [DEPTH_LOG2:0] wfill;
  logic             rvalid;
  logic             rready = 1'b0;
  logic [WIDTH-1:0] rdata;
  logic [DEPTH_LOG2:0] rfill;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .COMMIT(COMMIT), .OUTPUT_REGISTER(OUTPUT_REGISTER)) dut (.*);

  // DRIFTING CLOCKS
  real write_period = WRITE_BASE;
  real read_period = READ_BASE;
  real write_next_edge = 0.0;
  real read_next_edge = 0.0;

  always begin
    write_period = WRITE_BASE * (1.0 + 0.45 * $sin(2.0 * PI * $realtime / DRIFT_TIME));
    write_next_edge = $realtime + write_period / 2.0;
    #(write_period / 2.0) wclk = ~wclk;
  end

  always begin
    read_period = READ_BASE * (1.0 + 0.45 * $sin(2.0 * PI * $realtime / (0.77 * DRIFT_TIME) + 2.0));
    read_next_edge = $realtime + read_period / 2.0;
    #(read_period / 2.0) rclk = ~rclk;
  end

  function automatic real slower_period();
    return write_period > read_period ? write_period : read_period;
  endfunction

  function automatic real write_to_read_delay();
    return SOURCE_CYCLES * write_period + DESTINATION_CYCLES * read_period;
  endfunction

  function automatic real read_to_write_delay();
    return SOURCE_CYCLES * read_period + DESTINATION_CYCLES * write_period;
  endfunction

  // RANDOM NUMBERS
  function automatic logic [63:0] xorshift(logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  logic [63:0] write_random = 64'h9E37_79B9_7F4A_7C15 ^ 64'(SEED);
  logic [63:0] read_random = 64'hD1B5_4A32_D192_ED03 ^ 64'(SEED * 7919);
  logic [63:0] control_random = 64'h94D0_49BB_1331_11EB ^ 64'(SEED * 104729);

  // SCOREBOARD
  // Words accepted but not committed, and committed words not yet read, of
  // the traffic since the last reset of either side.
  logic [WIDTH-1:0] pending [$];
  logic [WIDTH-1:0] visible [$];
  int written_count = 0;     // accepted less rewound
  int committed_count = 0;
  int read_count = 0;
  realtime reset_edge_time = 0.0;

  // Counts sampled at their own clock edges, for the fill bounds.
  localparam int HISTORY = 64;
  localparam int WRITTEN = 0, COMMITTED = 1, READ = 2;
  realtime history_time [3][HISTORY];
  int      history_value [3][HISTORY];
  int      history_last [3];
  int      history_size [3];

  function automatic void record(int kind, int value);
    history_last[kind] = (history_last[kind] + 1) % HISTORY;
    history_time[kind][history_last[kind]] = $realtime;
    history_value[kind][history_last[kind]] = value;
    if (history_size[kind] < HISTORY) history_size[kind]++;
  endfunction

  function automatic int value_at(int kind, realtime when);
    int slot;
    int value = 0;
    for (int k = 0; k < history_size[kind]; k++) begin
      slot = (history_last[kind] - k + HISTORY) % HISTORY;
      value = history_value[kind][slot];
      if (history_time[kind][slot] <= when) return value;
    end
    return history_size[kind] == HISTORY ? value : 0;
  endfunction

  function automatic int maximum_since(int kind, realtime since);
    int slot;
    int value = value_at(kind, since);
    for (int k = 0; k < history_size[kind]; k++) begin
      slot = (history_last[kind] - k + HISTORY) % HISTORY;
      if (history_time[kind][slot] <= since) break;
      if (history_value[kind][slot] > value) value = history_value[kind][slot];
    end
    return value;
  endfunction

  function automatic int minimum_since(int kind, realtime since);
    int slot;
    int value = value_at(kind, since);
    for (int k = 0; k < history_size[kind]; k++) begin
      slot = (history_last[kind] - k + HISTORY) % HISTORY;
      if (history_time[kind][slot] <= since) break;
      if (history_value[kind][slot] < value) value = history_value[kind][slot];
    end
    return value;
  endfunction

  // A reset of either side empties the FIFO, so the traffic before it is
  // forgotten and any of its words that shows up later is an error.
  function automatic void forget_traffic();
    pending.delete();
    visible.delete();
    written_count = 0;
    committed_count = 0;
    read_count = 0;
    for (int kind = 0; kind < 3; kind++) begin
      history_last[kind] = 0;
      history_size[kind] = 0;
    end
    reset_edge_time = $realtime;
  endfunction

  function automatic bit settled();
    return wrst_n && rrst_n && $realtime - reset_edge_time > SETTLE_CYCLES * slower_period();
  endfunction

  int shown = 0;
  function automatic void fail(string message);
    errors++;
    if (shown < 12) $display("FAIL async_fifo %0d/%0d/%0d/%0d at %0t: %s", WIDTH, DEPTH_LOG2, COMMIT, OUTPUT_REGISTER,
                             $realtime, message);
    shown++;
  endfunction

  // Coverage, each must reach its minimum
  int commits = 0, rewinds = 0, refused_full = 0, write_resets = 0, read_resets = 0;
  int first_writes = 0, first_writes_taken = 0, empty_reads = 0, words_read = 0;
  int write_faster = 0, read_faster = 0;

  // TRAFFIC
  int  valid_chance = 500;          // in 1024ths
  int  ready_chance = 500;
  bit  draining = 1'b0;

  int  frame_target = 1;
  int  frame_taken = 0;
  bit  frame_rewind = 1'b0;
  int  stuck = 0;
  bit  write_in_reset = 1'b1;
  bit  first_wait = 1'b1;
  int  first_wait_cycles = 0;
  int  longest_first_wait = 0;
  bit  read_in_reset = 1'b1;

  function automatic void new_frame();
    write_random = xorshift(write_random);
    frame_target = write_random[7:0] < 8 ? 0 : 1 + int'(write_random[31:8] % MAX_FRAME);
    frame_rewind = write_random[47:40] < 52;
    frame_taken = 0;
  endfunction

  // WRITE SIDE
  always @(posedge wclk) begin
    bit taken;
    int low, high;

    taken = wvalid && wready;
    if (write_period < read_period) write_faster++;
    else read_faster++;
    if (!wrst_n || !rrst_n) begin
      if (wready) fail("wready is high while a side of the FIFO is in reset");
      if (!wheld) fail("wheld is low while a side of the FIFO is in reset");
    end else begin
      if (wheld && wready) fail("wheld and wready are high together");
      if (write_in_reset) begin
        first_writes++;
        if (taken) first_writes_taken++;
      end

      // Fill and ready against the counts
      if (settled()) begin
        low = minimum_since(WRITTEN, $realtime - OWN_CYCLES * write_period) - read_count - READ_STAGE;
        high = maximum_since(WRITTEN, $realtime - OWN_CYCLES * write_period)
             - value_at(READ, $realtime - read_to_write_delay());
        if (int'(wfill) < low || int'(wfill) > high)
          fail($sformatf("wfill %0d outside %0d..%0d", wfill, low, high));
        if (!wready && high <= DEPTH - 2) fail($sformatf("wready low with at most %0d of %0d entries used", high, DEPTH));
        if (wvalid && !wready && high >= DEPTH - 2) refused_full++;
      end

      // Scoreboard
      if (taken) begin
        if (COMMIT) pending.push_back(wdata);
        else visible.push_back(wdata);
        written_count++;
        if (!COMMIT) committed_count++;
        if (written_count - read_count > DEPTH + READ_STAGE)
          fail($sformatf("%0d words held in a FIFO of %0d", written_count - read_count, DEPTH));
      end
      if (COMMIT && wcommit) begin
        committed_count += pending.size();
        while (pending.size() != 0) visible.push_back(pending.pop_front());
        commits++;
      end
      if (COMMIT && wrewind) begin
        written_count -= pending.size();
        pending.delete();
        rewinds++;
      end
      record(WRITTEN, written_count);
      record(COMMITTED, committed_count);
    end

    // Next request
    write_random = xorshift(write_random);
    wdata <= WIDTH'(write_random);
    write_random = xorshift(write_random);
    wcommit <= 1'b0;
    wrewind <= 1'b0;
    if (!wrst_n) begin
      new_frame();
      wvalid <= 1'b1;
      first_wait = 1'b1;
    end else begin
      if (taken) frame_taken++;
      if (wcommit || wrewind) new_frame();
      stuck = wvalid && !wready ? stuck + 1 : 0;
      if (!rrst_n) first_wait = 1'b1;
      if (first_wait && !write_in_reset) begin
        first_wait_cycles++;
        if (first_wait_cycles > longest_first_wait) longest_first_wait = first_wait_cycles;
      end
      if (taken) begin
        first_wait = 1'b0;
        first_wait_cycles = 0;
      end

      // A write is offered in every cycle from the end of a reset until one is taken.
      if (first_wait) begin
        wvalid <= 1'b1;
      end else if (draining) begin
        wvalid <= 1'b0;
        if (COMMIT && !wcommit && pending.size() != 0) wcommit <= 1'b1;
      end else if (!COMMIT) begin
        wvalid <= write_random[9:0] < valid_chance;
      end else if (frame_taken >= frame_target && !wcommit && !wrewind) begin
        wvalid <= 1'b0;
        if (frame_rewind) wrewind <= 1'b1;
        else wcommit <= 1'b1;
      end else if (stuck > STUCK_LIMIT && !wcommit && !wrewind) begin
        wvalid <= 1'b0;
        if (write_random[40]) wrewind <= 1'b1;
        else wcommit <= 1'b1;
        stuck = 0;
      end else if (frame_taken + 1 == frame_target && !frame_rewind && write_random[41]) begin
        // The last word of a frame carries its commit.
        wvalid <= 1'b1;
        wcommit <= 1'b1;
      end else begin
        wvalid <= write_random[9:0] < valid_chance;
      end
    end
    write_in_reset = !wrst_n || !rrst_n;
  end

  // READ SIDE
  always @(posedge rclk) begin
    int low, high;

    if (!rrst_n || !wrst_n) begin
      if (rvalid) fail("rvalid is high while a side of the FIFO is in reset");
    end else begin
      if (settled()) begin
        low = value_at(COMMITTED, $realtime - write_to_read_delay()) - read_count;
        high = committed_count - value_at(READ, $realtime - OWN_CYCLES * read_period);
        if (int'(rfill) < low || int'(rfill) > high)
          fail($sformatf("rfill %0d outside %0d..%0d", rfill, low, high));
        if (!rvalid && low > 0) fail($sformatf("rvalid low with %0d words committed long enough ago", low));
        if (!rvalid && committed_count == read_count) empty_reads++;
      end

      if (rvalid && rready) begin
        if (visible.size() == 0) begin
          fail($sformatf("read %h, but no committed word is waiting", rdata));
        end else begin
          if (rdata !== visible[0]) fail($sformatf("read %h, expected %h", rdata, visible[0]));
          void'(visible.pop_front());
        end
        read_count++;
        words_read++;
      end
      record(READ, read_count);
    end

    read_random = xorshift(read_random);
    if (!rrst_n || !wrst_n || read_in_reset || draining) rready <= 1'b1;
    else rready <= read_random[9:0] < ready_chance;
    read_in_reset = !rrst_n || !wrst_n;
  end

  // RESETS
  task automatic assert_reset(bit write_side);
    control_random = xorshift(control_random);
    // Assert between clock edges, so the model and the FIFO agree on the edges before it.
    #((0.1 + 0.8 * (control_random[15:0] / 65536.0)) * write_period);
    while ((read_next_edge - $realtime < 0.05 && read_next_edge - $realtime > -0.05) ||
           (write_next_edge - $realtime < 0.05 && write_next_edge - $realtime > -0.05)) #0.1;
    forget_traffic();
    if (write_side) begin
      wrst_n = 1'b0;
      write_resets++;
    end else begin
      rrst_n = 1'b0;
      read_resets++;
    end
  endtask

  task automatic release_write();
    @(posedge wclk);
    #0.1 wrst_n = 1'b1;
    reset_edge_time = $realtime;
  endtask

  task automatic release_read();
    @(posedge rclk);
    #0.1 rrst_n = 1'b1;
    reset_edge_time = $realtime;
  endtask

  task automatic reset_in_traffic(int kind);
    control_random = xorshift(control_random);
    case (kind)
      0: begin
        assert_reset(1'b1);
        repeat (1 + control_random[3:0]) @(posedge wclk);
        release_write();
      end
      1: begin
        @(posedge rclk);
        assert_reset(1'b0);
        repeat (1 + control_random[3:0]) @(posedge rclk);
        release_read();
      end
      2: begin
        assert_reset(1'b1);
        repeat (control_random[2:0]) @(posedge wclk);
        assert_reset(1'b0);
        if (control_random[8]) begin
          repeat (1 + control_random[7:4]) @(posedge wclk);
          release_write();
          repeat (1 + control_random[11:9]) @(posedge rclk);
          release_read();
        end else begin
          repeat (1 + control_random[7:4]) @(posedge rclk);
          release_read();
          repeat (1 + control_random[11:9]) @(posedge wclk);
          release_write();
        end
      end
      default: begin
        // Shorter than one write clock
        assert_reset(1'b1);
        release_write();
      end
    endcase
  endtask

  // PHASES
  initial begin
    done = 1'b0;
    errors = 0;
    for (int kind = 0; kind < 3; kind++) begin
      history_last[kind] = 0;
      history_size[kind] = 0;
    end
    repeat (4) @(posedge wclk);
    release_write();
    repeat (3) @(posedge rclk);
    release_read();

    for (int phase = 0; phase < PHASES; phase++) begin
      control_random = xorshift(control_random);
      case (phase % 6)
        0: begin valid_chance = 300 + control_random[9:0] % 700; ready_chance = 300 + control_random[19:10] % 700; end
        1: begin valid_chance = 900; ready_chance = control_random[20] ? 0 : 30; end
        2: begin valid_chance = 1024; ready_chance = 1024; end
        3: begin valid_chance = 40; ready_chance = 900; end
        4: begin valid_chance = control_random[9:0]; ready_chance = control_random[19:10]; end
        default: begin valid_chance = 1024; ready_chance = 200 + control_random[9:0] % 500; end
      endcase
      if (control_random[23:21] < 5) begin
        repeat (control_random[35:24] % PHASE_CYCLES) @(posedge wclk);
        reset_in_traffic(int'(control_random[37:36]));
        repeat (PHASE_CYCLES - control_random[35:24] % PHASE_CYCLES) @(posedge wclk);
      end else begin
        repeat (PHASE_CYCLES) @(posedge wclk);
      end
    end

    // Drain, then everything committed must have been read
    draining = 1'b1;
    repeat (8) @(posedge wclk);
    for (int wait_steps = 0; wait_steps < DEPTH && visible.size() != 0; wait_steps++) repeat (16) @(posedge rclk);
    repeat (SETTLE_CYCLES * 2) @(posedge wclk);
    if (visible.size() != 0) fail($sformatf("%0d committed words never read", visible.size()));
    if (rvalid) fail("rvalid high with every committed word read");
    if (wfill != 0 || rfill != 0) fail($sformatf("fill %0d and %0d after draining", wfill, rfill));

    if (COMMIT && (commits < 50 || rewinds < 10)) fail($sformatf("only %0d commits and %0d rewinds", commits, rewinds));
    if (longest_first_wait > 16) fail($sformatf("first write after a reset taken only after %0d cycles", longest_first_wait));
    if (refused_full < 10) fail($sformatf("full reached only %0d times", refused_full));
    if (empty_reads < 10) fail($sformatf("empty reached only %0d times", empty_reads));
    if (write_faster < 1000 || read_faster < 1000)
      fail($sformatf("clocks did not cross: write faster for %0d cycles, read for %0d", write_faster, read_faster));
    if (write_resets < 2 || read_resets < 2) fail($sformatf("only %0d write and %0d read resets", write_resets, read_resets));
    $display("async_fifo %0d/%0d/%0d/%0d: %0d words read, %0d commits, %0d rewinds, %0d full, %0d empty, resets %0d write %0d read, first-cycle writes %0d of %0d taken, first write after %0d cycles at most, %0d errors",
             WIDTH, DEPTH_LOG2, COMMIT, OUTPUT_REGISTER, words_read, commits, rewinds, refused_full, empty_reads,
             write_resets, read_resets, first_writes_taken, first_writes, longest_first_wait, errors);
    done = 1'b1;
  end

endmodule

module async_fifo_tb;

  localparam int CHECKS = 8;
  logic [CHECKS-1:0] done;
  int errors [CHECKS];

  // Parameter sets of rtl/, and a small committed one that is often full
  async_fifo_check #(.WIDTH(16), .DEPTH_LOG2(10), .COMMIT(1), .SEED(1), .WRITE_BASE(8.33), .READ_BASE(13.33),
                     .DRIFT_TIME(900000.0)) elastic (.done(done[0]), .errors(errors[0]));
  async_fifo_check #(.WIDTH(9), .DEPTH_LOG2(11), .COMMIT(1), .SEED(2), .WRITE_BASE(8.0), .READ_BASE(8.0),
                     .DRIFT_TIME(1200000.0)) receive (.done(done[1]), .errors(errors[1]));
  async_fifo_check #(.WIDTH(33), .DEPTH_LOG2(9), .COMMIT(1), .SEED(3), .WRITE_BASE(13.33), .READ_BASE(10.0),
                     .DRIFT_TIME(500000.0)) block (.done(done[2]), .errors(errors[2]));
  async_fifo_check #(.WIDTH(33), .DEPTH_LOG2(4), .COMMIT(0), .SEED(4), .WRITE_BASE(8.0), .READ_BASE(10.0),
                     .DRIFT_TIME(60000.0), .PHASES(36)) request (.done(done[3]), .errors(errors[3]));
  async_fifo_check #(.WIDTH(32), .DEPTH_LOG2(9), .COMMIT(0), .SEED(5), .WRITE_BASE(10.0), .READ_BASE(8.0),
                     .DRIFT_TIME(500000.0)) return_data (.done(done[4]), .errors(errors[4]));
  async_fifo_check #(.WIDTH(8), .DEPTH_LOG2(3), .COMMIT(1), .SEED(6), .WRITE_BASE(9.0), .READ_BASE(11.0),
                     .DRIFT_TIME(60000.0), .PHASES(36)) small_commit (.done(done[5]), .errors(errors[5]));
  async_fifo_check #(.WIDTH(33), .DEPTH_LOG2(9), .COMMIT(1), .OUTPUT_REGISTER(1), .SEED(7), .WRITE_BASE(13.33),
                     .READ_BASE(7.5), .DRIFT_TIME(500000.0)) block_registered (.done(done[6]), .errors(errors[6]));
  async_fifo_check #(.WIDTH(8), .DEPTH_LOG2(3), .COMMIT(1), .OUTPUT_REGISTER(1), .SEED(8), .WRITE_BASE(9.0),
                     .READ_BASE(11.0), .DRIFT_TIME(60000.0), .PHASES(36)) small_registered (.done(done[7]), .errors(errors[7]));

  initial begin
    int total;
    wait (&done);
    total = 0;
    for (int i = 0; i < CHECKS; i++) total += errors[i];
    if (total == 0) $display("PASS async_fifo");
    else $display("FAIL async_fifo: %0d errors", total);
    $finish(total != 0);
  end

  initial begin
    #50ms;
    $display("FAIL async_fifo: time-out");
    $finish(1);
  end

endmodule
