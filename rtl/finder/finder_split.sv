// Time split of each pad's runs into candidates, one item per cycle.
module finder_split
  import tpc_pkg::*;
  import finder_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [4:0]             split_fraction,

  input  logic                   item_valid,
  output logic                   item_ready,
  input  logic [2:0]             item_kind,
  input  logic [ITEM_WIDTH-1:0]  item_data,

  output logic                   token_valid,
  input  logic                   token_ready,
  input  logic                   token_ready_next,  // token_ready in the next cycle
  output token_t                 token
);

  // The whole pipeline stalls when a queue behind it is full. The decoder
  // makes its own pipeline enable from item_ready, so item_ready is a
  // register, loaded with what advance will be in the next cycle.
  logic run;
  logic hold;
  logic hold_next;
  logic advance;

  assign run = token_ready;
  assign advance = run && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) item_ready <= 1'b0;
    else item_ready <= token_ready_next && !hold_next;
  end

  // INPUT STAGE
  logic                  in_valid;
  logic [2:0]            in_kind;
  logic [ITEM_WIDTH-1:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (advance) begin
      in_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      in_kind <= item_kind;
      in_data <= item_data;
    end
  end

  // PRODUCTS
  // Every multiplier has its operands and its product registered inside the
  // DSP block, and the fabric registers on either side see nothing but the
  // wire and at most one LUT. q*t*t has 20 bits times 10, so its low part is
  // formed by a second multiplier from the first one's product and its top
  // two bits are added in the fabric, a stage later. Stages p1 to p3 only
  // carry the item while the products are formed.
  logic                  p1_valid, p2_valid, p3_valid, m1_valid, m2_valid;
  logic [2:0]            p1_kind, p2_kind, p3_kind, m1_kind, m2_kind;
  logic [ITEM_WIDTH-1:0] p1_data, p2_data, p3_data, m1_data, m2_data;
  logic [19:0]           p1_qt;              // q*t, inside the first multiplier
  logic [1:0]            p2_qt_high, p3_qt_high;
  logic [27:0]           p3_qtt_low;         // low 18 bits of q*t, times t
  logic [27:0]           m1_qtt_low;
  logic [11:0]           m1_qtt_high;        // top two bits of q*t, times t
  logic [19:0]           m1_qt, m2_qt;
  logic [9:0]            fq_pad_a;
  logic [7:0]            fq_pad_b;
  logic [17:0]           p3_fq_pad, m1_fq_pad, m2_fq_pad; // f*q of a sample, pad*pad of a pad
  logic [14:0]           m1_fq, m2_fq;
  logic [15:0]           m2_pad_square;
  logic [29:0]           m2_qtt;
  logic [9:0]            p3_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
    end else if (advance) begin
      p1_valid <= in_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      m1_valid <= p3_valid;
      m2_valid <= m1_valid;
    end
  end

  dsp_multiply #(.A_WIDTH(10), .B_WIDTH(10)) qt_early (
    .clk(clk), .input_enable(advance), .output_enable(advance),
    .a(item_data[16:7]), .b(item_data[26:17]), .product(p1_qt)
  );

  dsp_multiply #(.A_WIDTH(18), .B_WIDTH(10)) qtt_product (
    .clk(clk), .input_enable(advance), .output_enable(advance),
    .a(p1_qt[17:0]), .b(p1_data[26:17]), .product(p3_qtt_low)
  );

  // A pad needs pad*pad and a sample f*q, so one multiplier serves both. Its
  // product is taken into flip-flops in m1, where the split compares read it.
  assign fq_pad_a = p1_kind[0] ? 10'(p1_data[16:9]) : p1_data[16:7];
  assign fq_pad_b = p1_kind[0] ? p1_data[16:9] : 8'(split_fraction);

  dsp_multiply #(.A_WIDTH(10), .B_WIDTH(10)) qt_late (
    .clk(clk), .input_enable(advance), .output_enable(advance),
    .a(p2_data[16:7]), .b(p2_data[26:17]), .product(m1_qt)
  );

  dsp_multiply #(.A_WIDTH(10), .B_WIDTH(8)) fq_pad (
    .clk(clk), .input_enable(advance), .output_enable(advance),
    .a(fq_pad_a), .b(fq_pad_b), .product(p3_fq_pad)
  );

  assign p3_time = p3_data[26:17];

  always_ff @(posedge clk) begin
    if (advance) begin
      p1_kind <= in_kind;
      p1_data <= in_data;
      p2_kind <= p1_kind;
      p2_data <= p1_data;
      p2_qt_high <= p1_qt[19:18];
      p3_kind <= p2_kind;
      p3_data <= p2_data;
      p3_qt_high <= p2_qt_high;

      m1_kind <= p3_kind;
      m1_data <= p3_data;
      m1_qtt_low <= p3_qtt_low;
      m1_fq_pad <= p3_fq_pad;
      m1_qtt_high <= (p3_qt_high[0] ? 12'(p3_time) : 12'd0)
                   + (p3_qt_high[1] ? {1'b0, p3_time, 1'b0} : 12'd0);

      m2_kind <= m1_kind;
      m2_data <= m1_data;
      m2_qt <= m1_qt;
      m2_qtt <= 30'(m1_qtt_low) + {m1_qtt_high, 18'd0};
      m2_fq_pad <= m1_fq_pad;
    end
  end

  assign m1_fq = m1_fq_pad[14:0];
  assign m2_fq = m2_fq_pad[14:0];
  assign m2_pad_square = m2_fq_pad[15:0];

  // SPLIT STATE
  logic        run_open;
  logic [9:0]  last_time;
  logic [10:0] next_time;            // last_time + 1
  logic [9:0]  first_time;
  logic [10:0] cap_time;             // first_time + 64
  piece_t      piece_a, piece_r;
  piece_t      piece_run;            // piece_a + piece_r
  logic [9:0]  max_a;                // M
  logic [14:0] fmax_a;               // f * M
  logic        valley;
  logic [9:0]  valley_q;             // m
  logic        valley_below_fmax;    // 16 m < f * M
  logic        valley_below_fmax_r;  // 16 m < f * M2
  logic [9:0]  valley_time;          // c
  logic [9:0]  max_r;                // M2
  logic [14:0] fmax_r;               // f * M2
  logic [8:0]  pad_candidates;
  logic [7:0]  pad;
  logic [5:0]  row;
  logic        pad_seen;             // a pad came before in this fragment
  logic        adjacent;

  logic [9:0]  sample_time;
  logic [9:0]  sample_q;
  piece_t      sample;
  logic        is_sample;
  logic        consecutive;
  logic        capped;
  logic        m2_consecutive;       // run and cap tests of the sample in m2,
  logic        m2_capped;            // made while it moved up from m1
  logic [10:0] m1_time;
  logic [9:0]  m1_q;
  logic        m2_sample;
  logic        m2_below_valley;      // compares of the sample in m2 against
  logic        m2_below_max;         // the state it meets, made while it
  logic        m2_above_max;         // moved up from m1
  logic        m2_above_max_r;
  logic        m2_above_fmax_r;
  logic        m2_valley_below_fq;
  logic        continuing;           // sample extends the open run
  logic        restart;              // first sample of a run, or the cap
  logic        rising;               // no valley open
  logic        deeper;               // valley deepens
  logic        split_now;            // cut at the valley
  logic        reach;                 // tail reaches the piece maximum
  logic        tail;                 // sample joins the tail
  logic        split;
  logic        set_valley;
  logic        sample_max;           // M and f * M load the sample
  logic        tail_max;             // M and f * M load the tail maximum
  logic        sample_max_to_a;
  logic        tail_max_to_a;
  logic        sample_fmax_to_a;
  logic        tail_fmax_to_a;
  logic [9:0]  max_r_next;
  logic [14:0] fmax_r_next;
  piece_t      r_plus_sample, a_r_sample, run_next;

  assign sample_time = m2_data[26:17];
  assign sample_q = m2_data[16:7];
  assign sample.q = 16'(sample_q);
  assign sample.t1 = 26'(m2_qt);
  assign sample.t2 = 36'(m2_qtt);
  assign sample.saturated = 7'(m2_data[6]);
  assign is_sample = m2_sample;
  assign consecutive = m2_consecutive;
  assign capped = m2_capped;
  assign split = valley_below_fmax && (valley_below_fmax_r || m2_valley_below_fq);
  // One case per sample, each a flat product of registered compares
  assign restart = is_sample && (!consecutive || capped);
  assign continuing = is_sample && consecutive && !capped;
  assign rising = continuing && !valley;
  assign deeper = continuing && valley && m2_below_valley;
  assign split_now = continuing && valley && !m2_below_valley && split;
  assign reach = continuing && valley && !m2_below_valley && !split && !m2_below_max;
  assign tail = continuing && valley && !m2_below_valley && !split && m2_below_max;

  assign set_valley = (rising && m2_below_max) || deeper;
  assign sample_max = restart || (rising && m2_above_max);
  assign tail_max = continuing && valley && !m2_below_valley && (split || !m2_below_max);
  assign sample_max_to_a = sample_max || (tail_max && m2_above_max_r);
  assign tail_max_to_a = tail_max && !m2_above_max_r;
  assign sample_fmax_to_a = sample_max || (tail_max && m2_above_fmax_r);
  assign tail_fmax_to_a = tail_max && !m2_above_fmax_r;

  // While a valley is open the tail maximum stays below the piece maximum, so
  // the tail reaches the piece maximum exactly when the sample does.
  assign max_r_next = m2_above_max_r ? sample_q : max_r;
  assign fmax_r_next = m2_above_fmax_r ? m2_fq : fmax_r;
  // The tail sums are zero whenever no valley is open, so a rising sample
  // takes the same sum as one that closes the valley. The run sums stand in
  // for piece_a + piece_r, so one adder lies behind each select input.
  assign r_plus_sample = piece_add(piece_r, sample);
  assign a_r_sample = piece_add(piece_run, sample);
  assign run_next = restart ? sample : split_now ? r_plus_sample : a_r_sample;

  // The walks learn from the pad token whether the previous pad is its neighbour.
  assign adjacent = pad_seen && m2_data[22:17] == row && {1'b0, m2_data[16:9]} == {1'b0, pad} + 9'd1;

  // A marker behind an open run waits one cycle while the run is emitted.
  // The hold is kept in a register, set when such a marker moves into m2, so
  // the stall reaches the multiplier enables through a single LUT.
  assign hold_next = run ? !hold && m1_valid && m1_kind != ITEM_SAMPLE && (is_sample || run_open) : hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) hold <= 1'b0;
    else hold <= hold_next;
  end

  // RUN AND CAP TESTS AHEAD
  // The tests of the next sample are made against each state the current one
  // can leave behind, so the split decision starts from flip-flops.
  assign m1_time = 11'(m1_data[26:17]);
  assign m1_q = m1_data[16:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_sample <= 1'b0;
      m2_consecutive <= 1'b0;
      m2_capped <= 1'b0;
    end else if (advance) begin
      m2_sample <= m1_valid && m1_kind == ITEM_SAMPLE;
      if (is_sample) begin
        m2_consecutive <= m1_time == 11'(sample_time) + 11'd1;
        m2_capped <= restart ? m1_time == 11'(sample_time) + 11'(CANDIDATE_MAX_SAMPLES)
                   : split_now ? m1_time == 11'(valley_time) + 11'(CANDIDATE_MAX_SAMPLES + 1)
                   : m1_time == cap_time;
      end else begin
        m2_consecutive <= run_open && !m2_valid && m1_time == next_time;
        m2_capped <= m1_time == cap_time;
      end
    end
  end

  // VALLEY AND MAXIMUM COMPARES AHEAD
  // Each register below holds the compare of the sample in m2 against the
  // state it meets there. Every state value the current sample can leave
  // behind is compared in m1, and the case of the current sample picks one.
  always_ff @(posedge clk) begin
    if (advance) begin
      m2_below_valley <= set_valley ? below(m1_q, sample_q) : below(m1_q, valley_q);
      m2_below_max <= sample_max_to_a ? below(m1_q, sample_q)
                    : tail_max_to_a ? below(m1_q, max_r) : below(m1_q, max_a);
      m2_above_max <= sample_max_to_a ? below(sample_q, m1_q)
                    : tail_max_to_a ? below(max_r, m1_q) : below(max_a, m1_q);
      m2_above_max_r <= set_valley ? m1_q != 10'd0
                      : tail && m2_above_max_r ? below(sample_q, m1_q) : below(max_r, m1_q);
      m2_above_fmax_r <= set_valley ? m1_fq != 15'd0
                       : tail && m2_above_fmax_r ? below_scaled(20'(m2_fq), 20'(m1_fq))
                                                 : below_scaled(20'(fmax_r), 20'(m1_fq));
      m2_valley_below_fq <= set_valley ? below_scaled(20'({sample_q, 4'b0}), 20'(m1_fq))
                          : below_scaled(20'({valley_q, 4'b0}), 20'(m1_fq));
    end
  end

  // EMIT REGISTER
  logic        e_valid;
  logic [1:0]  e_kind;
  logic        e_drop;
  piece_t      e_sums;               // the piece alone at a split, else the run
  logic [9:0]  e_lo, e_hi, e_qmax;
  logic        e_time_cap;
  logic [MARKER_WIDTH-1:0] e_marker;

  logic        emit;
  logic [9:0]  emit_hi;
  logic        emit_time_cap;

  assign emit = m2_valid && run_open && (!is_sample || restart || split_now);
  assign emit_hi = split_now ? valley_time : last_time;
  assign emit_time_cap = is_sample && consecutive && capped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open <= 1'b0;
      valley <= 1'b0;
      pad_candidates <= '0;
      pad_seen <= 1'b0;
      e_valid <= 1'b0;
    end else if (run) begin
      e_valid <= 1'b0;
      if (emit) begin
        e_valid <= 1'b1;
        e_kind <= TOKEN_CANDIDATE;
        if (pad_candidates != 9'(CANDIDATES_PER_PAD)) pad_candidates <= pad_candidates + 9'd1;
      end

      if (hold) begin
        run_open <= 1'b0;
      end else if (m2_valid && !is_sample) begin
        e_valid <= 1'b1;
        e_kind <= m2_kind[1:0] == ITEM_PAD[1:0] ? TOKEN_PAD
                : m2_kind[1:0] == ITEM_EVENT_START[1:0] ? TOKEN_EVENT_START : TOKEN_EVENT_END;
        pad_candidates <= '0;
        pad_seen <= m2_kind == ITEM_PAD;
      end else if (is_sample) begin
        run_open <= 1'b1;
        if (restart || split_now || reach) valley <= 1'b0;
        else if (rising && m2_below_max) valley <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      e_drop <= pad_candidates == 9'(CANDIDATES_PER_PAD);
      e_sums <= split_now ? piece_a : piece_run;
      e_lo <= first_time;
      e_hi <= emit_hi;
      e_qmax <= max_a;
      e_time_cap <= emit_time_cap;
      e_marker <= MARKER_WIDTH'(m2_data);
      if (m2_kind == ITEM_PAD) begin
        e_marker[23] <= adjacent;
        e_marker[39:24] <= m2_pad_square;
      end

      if (m2_valid && !hold && m2_kind == ITEM_PAD) begin
        row <= m2_data[22:17];
        pad <= m2_data[16:9];
      end

      if (is_sample) begin
        last_time <= sample_time;
        next_time <= 11'(sample_time) + 11'd1;
        piece_r <= tail ? r_plus_sample : '0;
        // The sum of both pieces is kept beside them, so an emitted
        // candidate needs no adder.
        piece_run <= run_next;
        if (!tail) piece_a <= run_next;

        if (restart || split_now) begin
          first_time <= restart ? sample_time : valley_time + 10'd1;
          cap_time <= restart ? 11'(sample_time) + 11'(CANDIDATE_MAX_SAMPLES)
                              : 11'(valley_time) + 11'(CANDIDATE_MAX_SAMPLES + 1);
        end

        if (sample_max) begin
          max_a <= sample_q;
          fmax_a <= m2_fq;
        end else if (tail_max) begin
          max_a <= max_r_next;
          fmax_a <= fmax_r_next;
        end

        // The valley compares follow the values loaded here. They are exact
        // once a valley has opened after reset, and split is read only then.
        if (sample_fmax_to_a) valley_below_fmax <= m2_valley_below_fq;
        else if (tail_fmax_to_a) valley_below_fmax <= valley_below_fmax_r;
        else if (set_valley) valley_below_fmax <= {1'b0, sample_q, 4'b0} < fmax_a;

        if (set_valley) valley_below_fmax_r <= 1'b0;
        else if (tail && m2_above_fmax_r) valley_below_fmax_r <= m2_valley_below_fq;

        if (set_valley) begin
          valley_q <= sample_q;
          valley_time <= sample_time;
          max_r <= '0;
          fmax_r <= '0;
        end else if (tail) begin
          max_r <= max_r_next;
          fmax_r <= fmax_r_next;
        end
      end
    end
  end

  // CANDIDATE SUMS AND OVERFLOW
  logic        s_valid;
  logic [1:0]  s_kind;
  piece_t      s_sums;
  logic [9:0]  s_lo, s_hi, s_qmax;
  logic        s_time_cap;
  logic [MARKER_WIDTH-1:0] s_marker;
  logic        overflow;
  logic [31:0] overflow_charge;
  logic [32:0] overflow_sum;

  assign overflow_sum = {1'b0, overflow_charge} + 33'(e_sums.q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      overflow <= 1'b0;
      overflow_charge <= '0;
    end else if (run) begin
      s_valid <= e_valid && !(e_kind == TOKEN_CANDIDATE && e_drop);
      if (e_valid && e_kind == TOKEN_CANDIDATE && e_drop) begin
        overflow <= 1'b1;
        overflow_charge <= overflow_sum[32] ? '1 : overflow_sum[31:0];
      end
      if (e_valid && (e_kind == TOKEN_EVENT_START || e_kind == TOKEN_EVENT_END)) begin
        overflow <= 1'b0;
        overflow_charge <= '0;
      end
    end
  end

  end_info_t end_info;

  always_comb begin
    end_info.flags = e_marker[15:0];
    end_info.flags[FLAG_CANDIDATE_OVERFLOW] = e_marker[FLAG_CANDIDATE_OVERFLOW] || overflow;
    end_info.overflow_charge = overflow_charge;
  end

  always_ff @(posedge clk) begin
    if (run) begin
      s_kind <= e_kind;
      s_sums <= e_sums;
      s_lo <= e_lo;
      s_hi <= e_hi;
      s_qmax <= e_qmax;
      s_time_cap <= e_time_cap;
      s_marker <= e_kind == TOKEN_EVENT_END ? end_info : e_marker;
    end
  end

  // CANDIDATE TOKEN
  // f*q is formed in a multiplier whose operand registers stand beside the
  // s stage and whose product register stands beside the token register. A
  // marker keeps its own payload in those bits.
  logic       t_valid;
  candidate_t candidate;
  token_t     t_token;
  candidate_t t_candidate;
  logic [20:0] t_fq;

  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(5)) candidate_fq (
    .clk(clk), .input_enable(run), .output_enable(run),
    .a(e_sums.q), .b(split_fraction), .product(t_fq)
  );

  always_comb begin
    candidate.lo = s_lo;
    candidate.hi = s_hi;
    candidate.q = s_sums.q;
    candidate.t1 = s_sums.t1;
    candidate.t2 = s_sums.t2;
    candidate.qmax = s_qmax;
    candidate.saturated = s_sums.saturated;
    candidate.time_cap = s_time_cap;
    candidate.fq = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else if (run) begin
      t_valid <= s_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      t_token.kind <= s_kind;
      // Markers use only the low bits, and the walks never read the rest.
      t_token.data <= candidate;
      if (s_kind != TOKEN_CANDIDATE) t_token.data[MARKER_WIDTH-1:0] <= s_marker;
    end
  end

  always_comb begin
    t_candidate = t_token.data;
    if (t_token.kind == TOKEN_CANDIDATE) t_candidate.fq = t_fq[19:0];
    token = '{kind: t_token.kind, data: t_candidate};
  end

  assign token_valid = t_valid;

endmodule
