// Sequence decoder: link words to corrected samples and pad, event items.
module sequence_decoder
  import tpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [15:0] fifo_data,

  output logic        item_valid,
  input  logic        item_ready,
  output logic [2:0]  item_kind,
  output logic [26:0] item_data,

  input  logic        table_write,
  input  logic [8:0]  table_address,
  input  logic [35:0] table_write_data,
  output logic [35:0] table_read_data,

  output logic [15:0] format_errors
);

  // PIPELINE ENABLE
  logic advance;
  assign advance = !item_valid || item_ready;

  // TABLE
  // One read port serves both the register window and the pad lookups. The
  // block RAM's output register is on, so a word is in ram_data two cycles
  // after its read. The register window's address, store strobe and word are
  // taken into flip-flops first, so its side of the port works one cycle
  // late and table_read_data follows table_address four cycles later. The
  // register side takes the port whenever its address changes or after a
  // store, and register_turn says so a cycle ahead, so the read address is
  // picked between flip-flops. A pad header waits in the FIFO for a read
  // cycle. Neither side reads while a table word is stored, because a read
  // of the word being written is undefined in the block RAM, so the register
  // side shows the new word instead of the old one a cycle later. A pad
  // header's entry may also be read while the header waits, which changes
  // nothing because ram_data is taken only two cycles after a lookup or a
  // register read.
  logic        table_store;
  logic [8:0]  store_address;   // also the register side's read address
  logic [35:0] store_data;
  logic        register_turn;
  logic        register_read;
  logic [8:0]  shown_address;
  logic [8:0]  shown_next;
  logic        register_read_last;
  logic        register_read_ready;
  logic [35:0] read_hold;
  logic        lookup_last;    // a pad header moved into the fetch stage in the last cycle
  logic        lookup_moved;   // the pad header moved on in the cycle after its lookup
  logic        lookup_ready;   // its entry is in ram_data
  logic [35:0] ram_data;
  logic        head_is_pad;

  assign register_read = register_turn && !table_store;
  assign head_is_pad = fifo_data[15:14] == ENTRY_DATA && fifo_data[11:9] == 3'b101;
  assign fifo_ready = rst_n && advance && !(head_is_pad && (register_turn || table_store));
  assign shown_next = register_read ? store_address : shown_address;

  ram_sdp_outreg #(.WIDTH(36), .DEPTH(512), .ONE_CLOCK(1)) table_ram (
    .wclk(clk), .wen(table_store && rst_n), .waddr(store_address), .wdata(store_data),
    .rclk(clk), .ren(rst_n && !table_store && (register_turn || (fifo_valid && head_is_pad))),
    .raddr(register_turn ? store_address : fifo_data[8:0]), .oce(1'b1), .rdata(ram_data)
  );

  assign table_read_data = read_hold;

  // The keep holds one address copy in each decoder, beside its block RAM,
  // because the eight copies would otherwise be merged into one.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) store_address <= '0;
    else store_address <= table_address;
  end

  always_ff @(posedge clk) store_data <= table_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_store <= 1'b0;
      register_turn <= 1'b1;
      shown_address <= '0;
      register_read_last <= 1'b0;
      register_read_ready <= 1'b0;
      read_hold <= '0;
      lookup_moved <= 1'b0;
      lookup_ready <= 1'b0;
    end else begin
      table_store <= table_write;
      register_turn <= table_store || table_address != shown_next;
      shown_address <= shown_next;
      register_read_last <= register_read;
      register_read_ready <= register_read_last;
      if (register_read_ready) read_hold <= ram_data;
      lookup_moved <= lookup_last && advance;
      lookup_ready <= lookup_last;
    end
  end

  // INPUT STAGES
  // A pad header reaches the parse stage two moves after its lookup, at the
  // earliest when its entry is in ram_data. The entry is taken into the
  // table register of the stage the header is in, or is moving to, and
  // moves on with it.
  logic        fetched_valid;
  logic        fetched_moved;
  logic [15:0] fetched_entry;
  logic [35:0] fetched_table;
  logic        staged_valid;
  logic [15:0] staged_entry;
  logic [35:0] staged_table;
  logic [35:0] parse_table;
  logic        entry_for_fetched;
  logic        entry_for_staged;

  // The lookup is known again from the fetch stage a cycle later, which
  // keeps the FIFO head's decode out of its flip-flop.
  assign lookup_last = fetched_moved && fetched_valid && fetched_entry[15:14] == ENTRY_DATA
                       && fetched_entry[11:9] == 3'b101;
  assign entry_for_fetched = lookup_ready && !lookup_moved;
  assign entry_for_staged = lookup_ready && lookup_moved;

  // ENTRY CLASSES
  // The staged entry is classified as it moves on, so the parse decisions
  // start from flip-flops.
  logic [11:0] staged_word;
  logic        staged_data;
  logic        staged_marker;
  logic        staged_header;
  logic        staged_trailer;
  logic        staged_pad;
  logic        staged_sequence;
  logic        staged_sample;

  assign staged_word = staged_entry[11:0];
  assign staged_data = staged_valid && staged_entry[15:14] == ENTRY_DATA;
  assign staged_marker = staged_valid && staged_entry[15:14] == ENTRY_MARKER;
  assign staged_header = staged_data && staged_word[11:8] == 4'b1000;
  assign staged_trailer = staged_data && staged_word[11:8] == 4'b1001;
  assign staged_pad = staged_data && staged_word[11:9] == 3'b101;
  assign staged_sequence = staged_data && staged_word[11:10] == 2'b11;
  assign staged_sample = staged_data && staged_word[11:10] == 2'b01;

  logic [9:0]  word;
  logic        is_marker;
  logic        is_header;
  logic        is_trailer;
  logic        is_pad;
  logic        is_sequence;
  logic        is_sample;
  logic        is_other;          // valid, neither a marker nor an event header word
  logic        is_body;           // valid sample, sequence header or unknown entry
  logic        is_crc_marker;
  logic        is_high_water_marker;
  logic        is_saturated;
  logic        has_front_end_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
      fetched_moved <= 1'b0;
      fetched_entry <= '0;
      fetched_table <= '0;
      staged_valid <= 1'b0;
      staged_entry <= '0;
      staged_table <= '0;
      parse_table <= '0;
      word <= '0;
      is_marker <= 1'b0;
      is_header <= 1'b0;
      is_trailer <= 1'b0;
      is_pad <= 1'b0;
      is_sequence <= 1'b0;
      is_sample <= 1'b0;
      is_other <= 1'b0;
      is_body <= 1'b0;
      is_crc_marker <= 1'b0;
      is_high_water_marker <= 1'b0;
      is_saturated <= 1'b0;
      has_front_end_flags <= 1'b0;
    end else if (advance) begin
      fetched_valid <= fifo_valid && fifo_ready;
      fetched_moved <= 1'b1;
      fetched_entry <= fifo_data;
      staged_valid <= fetched_valid;
      staged_entry <= fetched_entry;
      staged_table <= entry_for_fetched ? ram_data : fetched_table;
      parse_table <= entry_for_staged ? ram_data : staged_table;
      word <= staged_word[9:0];
      is_marker <= staged_marker;
      is_header <= staged_header;
      is_trailer <= staged_trailer;
      is_pad <= staged_pad;
      is_sequence <= staged_sequence;
      is_sample <= staged_sample;
      is_other <= staged_valid && !staged_marker && !staged_header;
      is_body <= staged_valid && !staged_marker && !staged_header && !staged_trailer && !staged_pad;
      is_crc_marker <= staged_marker && staged_entry[13:0] == {2'b00, MARKER_FRAME_DROPPED};
      is_high_water_marker <= staged_marker && staged_entry[13:0] == {2'b00, MARKER_TRUNCATED};
      is_saturated <= staged_word[9:0] == 10'd1023;
      has_front_end_flags <= staged_word[7:0] != 8'd0;
    end else begin
      fetched_moved <= 1'b0;
      if (entry_for_fetched) fetched_table <= ram_data;
      if (entry_for_staged) staged_table <= ram_data;
    end
  end

  // FRAGMENT STATE
  logic        flushing;
  logic        fragment_open;
  logic [1:0]  header_words;
  logic [15:0] event_high;
  logic        stray;
  logic        resync;
  logic        pad_open;
  logic        sequence_open;
  logic        has_last_pad;
  logic [13:0] last_pad;
  logic [10:0] next_time;
  logic [9:0]  pedestal;
  logic [11:0] gain;
  logic [15:0] fragment_flags;
  logic        body_ready;         // fragment open, no header words, no flush pending

  // PARSE DECISIONS
  // A flush closes the open fragment, and until the next event header only
  // header words are counted.
  logic        flush_now;
  logic        normal;             // no flush now or pending
  logic        close_for_flush;
  logic        header_taken;
  logic        close_for_format;
  logic        event_start;
  logic        header_broken;
  logic        body_open;          // inside a fragment, past its event header
  logic        body_closed;
  logic        stray_word;
  logic        take_marker;
  logic        take_trailer;
  logic        pad_late;
  logic        take_pad;
  logic        refuse_pad;
  logic        checking;
  logic        take_sequence;
  logic        take_sample;
  logic        refuse_body;

  assign flush_now = flush || flushing;
  assign normal = !flush && !flushing;
  assign close_for_flush = flush_now && fragment_open;

  assign header_taken = is_header && !flush;
  assign event_start = header_taken && header_words[1];
  assign header_broken = normal && header_words != 2'd0 && (is_other || is_marker);

  assign body_open = !flush && body_ready;
  assign body_closed = normal && header_words == 2'd0 && !fragment_open;
  assign close_for_format = body_open && is_header;
  assign stray_word = body_closed && is_other;
  assign take_marker = body_open && is_marker;
  assign take_trailer = body_open && is_trailer;

  // Both compares are written as a negated less-than, which maps to the
  // carry chain alone. Yosys builds <= and >= with an equality term that
  // adds two LUT levels behind the chain.
  assign pad_late = has_last_pad && !(last_pad < parse_table[13:0]);
  assign take_pad = body_open && is_pad && !pad_late;
  assign refuse_pad = body_open && is_pad && pad_late;

  assign checking = body_open && !resync;
  assign take_sequence = checking && is_sequence && pad_open && !({1'b0, word} < next_time);
  assign take_sample = checking && is_sample && sequence_open && !next_time[10];
  assign refuse_body = checking && is_body && !take_sequence && !take_sample;

  // ITEM FIELDS
  // Only the item of a valid step needs its kind and data, so they are
  // picked by the entry class.
  logic        select_pad;
  logic        select_sample;
  logic        select_flags;
  logic [15:0] item_flags;
  logic [2:0]  item_kind_next;
  logic [26:0] item_data_next;

  assign select_pad = normal && is_pad;
  assign select_sample = normal && is_sample;
  assign select_flags = !event_start && !select_pad && !select_sample;

  always_comb begin
    item_flags = fragment_flags;
    if (!normal) item_flags[FLAG_LOST] = 1'b1;
    if (normal && is_header) item_flags[FLAG_FORMAT] = 1'b1;
    if (normal && is_trailer && has_front_end_flags) item_flags[FLAG_FRONT_END] = 1'b1;
  end

  assign item_kind_next = event_start ? ITEM_EVENT_START : select_pad ? ITEM_PAD
                        : select_sample ? ITEM_SAMPLE : ITEM_EVENT_END;
  assign item_data_next = ({27{event_start}} & 27'({event_high, word[7:0]}))
                        | ({27{select_pad}} & 27'({parse_table[13:0], word[8:0]}))
                        | ({27{select_sample}} & 27'({next_time[9:0], 10'd0, is_saturated, 6'd0}))
                        | ({27{select_flags}} & 27'(item_flags));

  // CORRECTION STAGE REGISTERS
  logic        format_error;   // one cycle per error
  logic        correct_valid;
  logic [2:0]  correct_kind;
  logic [26:0] correct_data;
  logic [10:0] difference;     // signed
  logic [11:0] correct_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      fragment_open <= 1'b0;
      header_words <= '0;
      event_high <= '0;
      stray <= 1'b0;
      resync <= 1'b0;
      pad_open <= 1'b0;
      sequence_open <= 1'b0;
      has_last_pad <= 1'b0;
      last_pad <= '0;
      next_time <= '0;
      pedestal <= '0;
      gain <= '0;
      fragment_flags <= '0;
      body_ready <= 1'b0;
      format_error <= 1'b0;
      correct_valid <= 1'b0;
      correct_kind <= '0;
      correct_data <= '0;
      difference <= '0;
      correct_gain <= '0;
    end else begin
      if (flush) begin
        flushing <= 1'b1;
        body_ready <= 1'b0;
      end
      format_error <= 1'b0;

      if (advance) begin
        correct_valid <= close_for_flush || close_for_format || event_start || take_trailer || take_pad
                         || take_sample;
        correct_kind <= item_kind_next;
        correct_data <= item_data_next;

        // Every entry loads the sample fields, which only a sample's item uses
        difference <= {1'b0, word} - {1'b0, pedestal};
        correct_gain <= gain;

        // Event header words
        if (header_taken) begin
          flushing <= 1'b0;
          stray <= 1'b0;
          header_words <= header_words == 2'd0 ? 2'd1 : header_words == 2'd1 ? 2'd2 : 2'd0;
        end else if ((is_header && flush) || header_broken) begin
          header_words <= '0;
        end
        if (header_taken && header_words == 2'd0) event_high[15:8] <= word[7:0];
        if (header_taken && header_words == 2'd1) event_high[7:0] <= word[7:0];

        // Fragment open and close. An open fragment never has header words
        // counted, because the first of them closes it.
        body_ready <= event_start || (body_open && !is_header && !is_trailer);
        if (close_for_flush || close_for_format || take_trailer) fragment_open <= 1'b0;
        if (event_start) begin
          fragment_open <= 1'b1;
          resync <= 1'b0;
          pad_open <= 1'b0;
          sequence_open <= 1'b0;
          has_last_pad <= 1'b0;
        end

        // Words outside a fragment or a broken event header
        if (stray_word || (header_broken && !is_marker)) stray <= 1'b1;

        // Markers
        if (take_marker) begin
          resync <= 1'b1;
          if (is_crc_marker) fragment_flags[FLAG_CRC] <= 1'b1;
          else if (is_high_water_marker) fragment_flags[FLAG_HIGH_WATER] <= 1'b1;
          else fragment_flags[FLAG_LOCK_LOST] <= 1'b1;
        end

        // Pad headers. The pedestal and gain of a refused pad are never used,
        // because no sample is taken before the next pad header is.
        if (is_pad) begin
          pedestal <= parse_table[35:26];
          gain <= parse_table[25:14];
        end
        if (take_pad) begin
          resync <= 1'b0;
          pad_open <= 1'b1;
          sequence_open <= 1'b0;
          has_last_pad <= 1'b1;
          last_pad <= parse_table[13:0];
          next_time <= '0;
        end
        if (refuse_pad || refuse_body) resync <= 1'b1;
        if ((refuse_pad && !resync) || refuse_body) fragment_flags[FLAG_FORMAT] <= 1'b1;

        // Sequences and samples
        if (take_sequence) begin
          sequence_open <= 1'b1;
          next_time <= {1'b0, word};
        end
        if (take_sample) next_time <= next_time + 1'b1;

        if (event_start) fragment_flags <= '0;

        format_error <= close_for_format || (header_broken && !is_marker) || (stray_word && !stray)
                        || (refuse_pad && !resync) || refuse_body;
      end
    end
  end

  // FORMAT ERROR COUNTER
  // The counter is read through the register window and tends to be placed
  // beside it, so it counts a registered error flag one cycle late instead
  // of the parse decisions themselves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) format_errors <= '0;
    else if (format_error && format_errors != 16'hFFFF) format_errors <= format_errors + 1'b1;
  end

  // GAIN
  // The multiplier registers its operands and its product inside the DSP
  // block, so the item waits two stages for it (gain_in, gain_out) and the
  // product is taken into flip-flops before the saturation.
  logic        gain_in_valid, gain_out_valid, product_valid;
  logic [2:0]  gain_in_kind, gain_out_kind, product_kind;
  logic [26:0] gain_in_data, gain_out_data, product_data;
  logic        gain_in_positive, gain_out_positive, product_positive;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] gain_product;           // charge times gain / 1024, fraction dropped
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] charge_full;

  dsp_multiply #(.A_WIDTH(10), .B_WIDTH(12)) gain_multiply (
    .clk(clk), .input_enable(advance), .output_enable(advance),
    .a(difference[9:0]), .b(correct_gain), .product(gain_product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_in_valid <= 1'b0;
      gain_in_kind <= '0;
      gain_in_data <= '0;
      gain_in_positive <= 1'b0;
      gain_out_valid <= 1'b0;
      gain_out_kind <= '0;
      gain_out_data <= '0;
      gain_out_positive <= 1'b0;
      product_valid <= 1'b0;
      product_kind <= '0;
      product_data <= '0;
      product_positive <= 1'b0;
      charge_full <= '0;
    end else if (advance) begin
      gain_in_valid <= correct_valid;
      gain_in_kind <= correct_kind;
      gain_in_data <= correct_data;
      gain_in_positive <= !difference[10] && difference != '0;

      gain_out_valid <= gain_in_valid;
      gain_out_kind <= gain_in_kind;
      gain_out_data <= gain_in_data;
      gain_out_positive <= gain_in_positive;

      product_valid <= gain_out_valid;
      product_kind <= gain_out_kind;
      product_data <= gain_out_data;
      product_positive <= gain_out_positive;
      charge_full <= gain_product[21:10];
    end
  end

  // OUTPUT
  // A sample whose corrected charge is zero or negative is dropped here,
  // which leaves a bubble and ends the run for the finder.
  logic [9:0]  charge;
  logic        sample_kept;

  assign charge = charge_full > 12'd1023 ? 10'd1023 : charge_full[9:0];
  assign sample_kept = product_positive && charge != 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      item_kind <= '0;
      item_data <= '0;
    end else if (advance) begin
      item_valid <= product_valid && (product_kind != ITEM_SAMPLE || sample_kept);
      item_kind <= product_kind;
      item_data <= product_kind == ITEM_SAMPLE ? {product_data[26:17], charge, product_data[6:0]}
                                               : product_data;
    end
  end

endmodule
