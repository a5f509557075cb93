// Front-end link receiver with word alignment, deframer, CRC check and elastic FIFO.
module link_receiver
  import tpc_pkg::*;
(
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic [2:0]  pair_rise,
  input  logic [2:0]  pair_fall,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [15:0] fifo_data,

  output logic        locked,
  output logic        clock_toggle,
  output logic [15:0] crc_errors,
  output logic [31:0] frames
);

  localparam int HIGH_WATER = 896;

  function automatic logic [7:0] crc_step(input logic [7:0] crc, input logic [11:0] word);
    logic [7:0] value;
    value = crc;
    for (int i = 11; i >= 0; i--) begin
      value = {value[6:0], 1'b0} ^ ((value[7] ^ word[i]) ? 8'h07 : 8'h00);
    end
    return value;
  endfunction

  localparam logic [7:0] CRC_AFTER_SOF = crc_step(8'hFF, WORD_SOF);

  // CLOCK ALIVE
  logic [4:0] alive_count;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      alive_count <= '0;
      clock_toggle <= 1'b0;
    end else begin
      alive_count <= alive_count + 1'b1;
      if (alive_count == 5'd31) clock_toggle <= ~clock_toggle;
    end
  end

  // DEFRAMER STATE
  logic       lock_phase;
  logic       in_frame;
  logic [5:0] frame_words;
  logic       frame_full;         // 63 words taken, the next must end the frame
  logic [7:0] crc;
  logic [1:0] crc_failures;
  logic       frame_truncated;
  logic       truncating;
  logic       truncating_at_start;
  logic       pending_dropped;
  logic       pending_lost;
  logic       pending_acquired;
  logic       pending_any;
  (* keep *) logic pending_next;
  logic       refused;
  logic       skipping;           // frame begun before or during a core-side reset, not written

  // ELASTIC FIFO
  logic        write_valid;
  logic        write_ready;
  logic        write_held;
  logic [15:0] write_data;
  logic        write_commit;
  logic        write_rewind;
  logic [10:0] write_fill;
  logic        fill_high;

  async_fifo #(.WIDTH(FIFO_WIDTH), .DEPTH_LOG2(10), .COMMIT(1'b1)) elastic_fifo (
    .wclk(link_clk), .wrst_n(link_rst_n),
    .wvalid(write_valid), .wready(write_ready), .wheld(write_held), .wdata(write_data),
    .wcommit(write_commit), .wrewind(write_rewind), .wfill(write_fill),
    .rclk(core_clk), .rrst_n(core_rst_n),
    .rvalid(fifo_valid), .rready(fifo_ready), .rdata(fifo_data), .rfill()
  );

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) fill_high <= 1'b0;
    else fill_high <= write_fill >= 11'(HIGH_WATER);
  end

  // A write that meets a full FIFO is refused, and the receiver drops lock a
  // clock later so nothing is lost unmarked. Nothing is written in that clock:
  // a marker waits for the FIFO's ready, a refused data word is followed by a
  // free clock, and a refused marker by a word outside a frame, which is never
  // written.
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) refused <= 1'b0;
    else refused <= write_valid && !write_ready && !write_held;
  end

  // WORD ASSEMBLY
  // Both word phases are formed on every clock from the last two halves, and
  // each is decoded in that clock into what the deframer will do with it. A
  // word of the locked phase follows a free clock in which the frame state
  // changes only through a refusal, after which no word is taken, or through
  // a marker write, whose pending flags are predicted from the FIFO's ready.
  // The decisions below are therefore exact when word_due is set, and the
  // deframer only selects between them and the refusal. The word's classes,
  // its CRC match and its framing error are registered a clock ahead, from
  // the stored half and the half arriving at the pins, so the decisions start
  // from flip-flops. Like the CRC match, the framing error takes the frame
  // state that the deframer will hold in the next clock.
  logic [5:0]  half;
  logic [5:0]  half_last;
  logic        half_phase;
  logic [11:0] assembled;
  logic [11:0] word;
  logic        phase;
  logic        is_idle;
  logic        lock_ready;        // fourth idle word of this phase, no marker pending
  logic [2:0]  idle_run [2];
  logic        word_due;          // a word of the locked phase in this clock
  logic        word_loses_lock;
  logic        word_starts;       // start of frame accepted
  logic        word_ends_frame;   // end of frame, CRC good or bad
  logic        word_crc_bad;
  logic        word_commits;
  logic        word_rewinds;
  logic        word_writes;       // the word or a truncation marker
  logic        word_marks;
  logic        in_frame_after;
  logic [5:0]  frame_words_after;
  logic        frame_full_after;
  logic [7:0]  crc_after;
  logic [1:0]  crc_failures_after;
  logic        truncating_after;

  // Classes of the assembled word, registered from the next one
  typedef struct packed {
    logic sof;
    logic eof;
    logic idle;
    logic stray;                  // neither idle nor start of frame
    logic event_word;
    logic trailer;
  } word_class_t;

  function automatic word_class_t classify(input logic [11:0] w);
    word_class_t c;
    c.sof = w == WORD_SOF;
    c.eof = w[11:8] == 4'b0010;
    c.idle = w == WORD_IDLE;
    c.stray = w != WORD_IDLE && w != WORD_SOF;
    c.event_word = w[11:9] == 3'b100;
    c.trailer = w[11:8] == 4'b1001;
    return c;
  endfunction

  logic [5:0]  half_next;
  logic [11:0] assembled_next;
  (* keep *) logic [3:0] crc_pairs_after;   // two bits each against crc_after
  (* keep *) logic [3:0] crc_pairs_now;
  (* keep *) logic       crc_matches_after;
  (* keep *) logic       crc_matches_now;
  word_class_t word_class;
  logic sof;
  logic eof;
  logic stray;
  logic event_word;
  logic trailer;
  logic crc_good;
  logic breaks;                   // inside a frame, a framing error, registered with the classes
  (* keep *) logic fatal;         // a fourth CRC failure in a row
  (* keep *) logic loses_outside; // outside a frame, a stray word or a start with a marker pending
  logic loses;
  (* keep *) logic framed;        // a word of the open frame
  (* keep *) logic rewinds;       // a word that drops the open frame
  (* keep *) logic truncating_framed;  // truncating after a word of the open frame
  (* keep *) logic [1:0] crc_failures_in_frame;  // the count after a word of the open frame
  logic marks;

  assign half_next = {pair_rise[0], pair_fall[0], pair_rise[1], pair_fall[1], pair_rise[2], pair_fall[2]};
  assign assembled_next = {half, half_next};
  assign assembled = {half_last, half};

  // The CRC is matched in pairs of bits against both candidates before the
  // select. The keep attributes hold these cuts and the decision terms
  // below. Without them Yosys maps the match and the lock-loss decision as
  // chains up to five LUTs deep to share logic, because the carry chains of
  // the receiver leave these cones timing slack in its delay model.
  for (genvar p = 0; p < 4; p++) begin : g_crc_pairs
    assign crc_pairs_after[p] = assembled_next[2*p +: 2] == crc_after[2*p +: 2];
    assign crc_pairs_now[p] = assembled_next[2*p +: 2] == crc[2*p +: 2];
  end
  assign crc_matches_after = &crc_pairs_after;
  assign crc_matches_now = &crc_pairs_now;
  assign sof = word_class.sof;
  assign eof = word_class.eof;
  assign stray = word_class.stray;
  assign event_word = word_class.event_word;
  assign trailer = word_class.trailer;
  assign fatal = eof && !crc_good && crc_failures == 2'd3;
  assign loses_outside = stray || (sof && pending_next);
  assign loses = in_frame ? breaks || fatal : loses_outside;
  assign framed = in_frame && !eof && !breaks;
  assign rewinds = in_frame && (breaks || (eof && !crc_good));
  assign marks = framed && frame_truncated && !event_word && !truncating;
  assign truncating_framed = !trailer && (truncating || (frame_truncated && !event_word));
  // A fourth failure in a row wraps the count to zero, as its loss of lock does
  assign crc_failures_in_frame = eof ? (crc_good ? 2'd0 : crc_failures + 1'b1) : (breaks ? 2'd0 : crc_failures);

  // Pending flags after this clock's marker write, if no word is taken
  assign pending_any = pending_dropped || pending_lost || pending_acquired;
  assign pending_next = !write_ready ? pending_any
                      : pending_dropped ? pending_lost || pending_acquired
                      : pending_lost && pending_acquired;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      half <= '0;
      half_last <= '0;
      half_phase <= 1'b0;
      word_class <= classify('0);
      crc_good <= 1'b1;           // the zero word against the zero CRC
      breaks <= 1'b1;             // the zero word has type bits 00
      word <= '0;
      phase <= 1'b0;
      is_idle <= 1'b0;
      lock_ready <= 1'b0;
      word_due <= 1'b0;
      word_loses_lock <= 1'b0;
      word_starts <= 1'b0;
      word_ends_frame <= 1'b0;
      word_crc_bad <= 1'b0;
      word_commits <= 1'b0;
      word_rewinds <= 1'b0;
      word_writes <= 1'b0;
      word_marks <= 1'b0;
      in_frame_after <= 1'b0;
      frame_words_after <= '0;
      frame_full_after <= 1'b0;
      crc_after <= '0;
      crc_failures_after <= '0;
      truncating_after <= 1'b0;
    end else begin
      half <= half_next;
      half_last <= half;
      half_phase <= ~half_phase;
      word <= assembled;
      phase <= half_phase;

      // The deframer's CRC of the next clock is its own next value
      word_class <= classify(assembled_next);
      crc_good <= word_due && !refused ? crc_matches_after : crc_matches_now;
      breaks <= assembled_next[11:8] != 4'b0010
                && (assembled_next[11:10] == 2'b00 || (word_due && !refused ? frame_full_after : frame_full));

      is_idle <= word_class.idle;
      lock_ready <= !locked && !refused && !pending_next && word_class.idle
                    && idle_run[half_phase] >= 3'd3;
      word_due <= locked && !refused && phase != lock_phase;

      // Frame decisions
      word_loses_lock <= loses;
      word_starts <= !in_frame && sof && !pending_next;
      word_ends_frame <= in_frame && eof;
      word_crc_bad <= in_frame && eof && !crc_good;
      word_commits <= in_frame && eof && crc_good;
      word_rewinds <= rewinds;
      word_writes <= framed && (!frame_truncated || event_word || !truncating);
      word_marks <= marks;

      // Frame state after the word. Outside a frame the word count and CRC
      // are loaded for a start of frame on every word, so they need no enable.
      in_frame_after <= in_frame ? !eof && !breaks : sof && !pending_next;
      frame_words_after <= !in_frame ? 6'd1 : frame_words + 1'b1;
      frame_full_after <= in_frame && frame_words == 6'd62;
      crc_after <= !in_frame ? CRC_AFTER_SOF : crc_step(crc, assembled);
      if (in_frame) crc_failures_after <= crc_failures_in_frame;
      else if (loses_outside) crc_failures_after <= '0;
      else crc_failures_after <= crc_failures;
      if (rewinds) truncating_after <= truncating_at_start;
      else if (framed) truncating_after <= truncating_framed;
      else truncating_after <= truncating;
    end
  end

  // While the core side holds the FIFO in reset the core discards the link's
  // data anyway, so the receiver keeps lock and leaves out every frame that
  // was open at any time during the reset; a frame started after it is
  // written whole.
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) skipping <= 1'b0;
    else if (write_held) skipping <= 1'b1;
    else if (word_due && word_starts) skipping <= 1'b0;
  end

  // DEFRAMER
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      idle_run[0] <= '0;
      idle_run[1] <= '0;
      locked <= 1'b0;
      lock_phase <= 1'b0;
      in_frame <= 1'b0;
      frame_words <= '0;
      frame_full <= 1'b0;
      crc <= '0;
      crc_failures <= '0;
      frame_truncated <= 1'b0;
      truncating <= 1'b0;
      truncating_at_start <= 1'b0;
      pending_dropped <= 1'b0;
      pending_lost <= 1'b0;
      pending_acquired <= 1'b0;
      write_valid <= 1'b0;
      write_commit <= 1'b0;
      write_rewind <= 1'b0;
      crc_errors <= '0;
      frames <= '0;
    end else begin
      write_valid <= 1'b0;
      write_commit <= 1'b0;
      write_rewind <= 1'b0;

      // Refused write
      if (refused) begin
        locked <= 1'b0;
        in_frame <= 1'b0;
        crc_failures <= '0;
        pending_dropped <= 1'b0;
        pending_lost <= 1'b1;
        pending_acquired <= 1'b0;
        if (in_frame) begin
          write_rewind <= 1'b1;
          truncating <= truncating_at_start;
        end

      // Word of the locked phase
      end else if (word_due) begin
        if (word_loses_lock) begin
          locked <= 1'b0;
          pending_lost <= 1'b1;
          pending_acquired <= 1'b0;
        end
        in_frame <= in_frame_after;
        frame_words <= frame_words_after;
        frame_full <= frame_full_after;
        crc <= crc_after;
        crc_failures <= crc_failures_after;
        truncating <= truncating_after;
        write_valid <= word_writes && !skipping;
        write_commit <= word_commits && !skipping;
        write_rewind <= word_rewinds && !skipping;
        if (word_starts) begin
          frame_truncated <= fill_high;
          truncating_at_start <= truncating;
        end
        if (word_ends_frame) frames <= frames + 1'b1;
        if (word_crc_bad) begin
          pending_dropped <= 1'b1;
          crc_errors <= crc_errors + 16'(crc_errors != 16'hFFFF);
        end

      // Markers in the free clock between words. The FIFO's ready reaches
      // data inputs only, to keep it off the deframer's enables.
      end else if (pending_any) begin
        write_valid <= write_ready;
        write_commit <= write_ready;
        if (pending_dropped) pending_dropped <= !write_ready;
        else if (pending_lost) pending_lost <= !write_ready;
        else pending_acquired <= !write_ready;
      end

      // Word phase search
      if (locked) begin
        idle_run[0] <= '0;
        idle_run[1] <= '0;
      end else begin
        idle_run[phase] <= is_idle ? idle_run[phase] + 3'(idle_run[phase] != 3'd4) : 3'd0;
        if (lock_ready && write_ready && !refused) begin
          locked <= 1'b1;
          lock_phase <= phase;
          pending_acquired <= 1'b1;
        end
      end
    end
  end

  // ENTRY
  // The entry is selected on every clock and is written only with write_valid.
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) write_data <= '0;
    else if (word_due) write_data <= word_marks ? {ENTRY_MARKER, 2'b00, MARKER_TRUNCATED} : {ENTRY_DATA, 2'b00, word};
    else if (pending_dropped) write_data <= {ENTRY_MARKER, 2'b00, MARKER_FRAME_DROPPED};
    else if (pending_lost) write_data <= {ENTRY_MARKER, 2'b00, MARKER_LOCK_LOST};
    else write_data <= {ENTRY_MARKER, 2'b00, MARKER_LOCK_ACQUIRED};
  end

endmodule
