// Centroids, widths and record packing for the clusters of two finders.
module centroid_normalizer
  import tpc_pkg::*;
#(
  parameter bit OUTPUT_BUFFER = 1'b1    // without it out_ready must come from registers
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 in_valid,
  output logic [1:0]                 in_ready,
  input  logic [1:0][1:0]            in_kind,
  input  logic [1:0][SUMS_WIDTH-1:0] in_data,
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic                       out_link,
  output logic [1:0]                 out_kind,
  output logic [95:0]                out_data,
  input  logic [1:0]                 out_space    // the output of link k has room for one more item
);

  // A cluster is taken at most every second advance. It passes the shared
  // arithmetic twice, first as its time lane and one stage behind as its pad
  // lane, so one divider, one square root and one set of multipliers serve
  // both. Stage numbers count registers of the time lane from the input
  // capture (1) to the packing stage.
  localparam int STEPS_PER_STAGE = 2;
  localparam int MEAN_STAGES = 6;       // 12 quotient bits
  localparam int SQUARE_STAGES = 12;    // 24 quotient bits
  localparam int ROOT_STAGES = 6;       // 11 root bits
  localparam int MEAN_READY = 3 + MEAN_STAGES;
  localparam int SQUARE_READY = 5 + SQUARE_STAGES;
  localparam int VARIANCE_READY = SQUARE_READY + 1;
  localparam int ROOT_READY = VARIANCE_READY + ROOT_STAGES;
  localparam int LAST = ROOT_READY + 1;
  localparam int PAYLOAD_WIDTH = 83;

  logic advance;
  logic [LAST:1] valid;
  logic pad_lane;       // the pad lane of the cluster in stage 1 enters now

  assign pad_lane = valid[1];

  // INPUT ARBITER
  // A link whose output has no room is passed over, so a stalled link never
  // holds up the other one.
  logic [1:0] eligible;
  logic select;
  logic last_select;
  logic open;
  logic take;

  assign eligible = in_valid & out_space;
  assign select = &eligible ? ~last_select : eligible[1];
  assign open = advance && rst_n && !pad_lane;
  assign take = open && |eligible;
  assign in_ready[0] = open && out_space[0] && !select;
  assign in_ready[1] = open && out_space[1] && select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) last_select <= 1'b0;
    else if (take) last_select <= select;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) valid <= '0;
    else if (advance) valid <= {valid[LAST-1:1], take};
  end

  cluster_sums_t sums;
  logic [1:0] kind;

  assign sums = cluster_sums_t'(in_data[select]);
  assign kind = in_kind[select];

  // SIDE PAYLOAD
  // Fields that need no arithmetic skip the pipeline and meet their cluster
  // again in the packing stage.
  logic [PAYLOAD_WIDTH-1:0] payload_in;
  logic [PAYLOAD_WIDTH-1:0] payload_last;
  logic charge_clipped;
  logic charge_saturated;

  assign charge_clipped = sums.q > 19'd65535;
  assign charge_saturated = charge_clipped || sums.saturated != '0;

  always_comb begin
    payload_in = '0;
    payload_in[82] = select;
    payload_in[81:80] = kind;
    if (kind == SUMS_CLUSTER) begin
      payload_in[53:48] = sums.row;
      payload_in[47:40] = sums.first_pad;
      payload_in[39:30] = sums.tmin;
      payload_in[29:14] = charge_clipped ? 16'hFFFF : sums.q[15:0];
      payload_in[13:4] = sums.qpeak;
      payload_in[3:0] = {sums.merged, charge_saturated, sums.time_cap, sums.pad_cap};
    end else begin
      payload_in[79:0] = in_data[select][79:0];
    end
  end

  // The payload travels in two halves, the low half in the time slot and the
  // high half in the pad slot, which halves the width of the delay RAM.
  localparam int HALF_WIDTH = (PAYLOAD_WIDTH + 1) / 2;
  logic [PAYLOAD_WIDTH-HALF_WIDTH-1:0] payload_high;
  logic [HALF_WIDTH-1:0] payload_slot;
  logic [HALF_WIDTH-1:0] payload_late;
  logic [HALF_WIDTH-1:0] payload_low;

  always_ff @(posedge clk) begin
    if (!pad_lane) payload_high <= payload_in[PAYLOAD_WIDTH-1:HALF_WIDTH];
  end

  assign payload_slot = pad_lane ? HALF_WIDTH'(payload_high) : payload_in[HALF_WIDTH-1:0];

  pipeline_delay #(.WIDTH(HALF_WIDTH), .STAGES(LAST - 1)) delay_payload (
    .clk, .rst_n, .enable(advance), .d(payload_slot), .q(payload_late)
  );

  always_ff @(posedge clk) begin
    if (advance) payload_low <= payload_late;
  end

  assign payload_last = {payload_late[PAYLOAD_WIDTH-HALF_WIDTH-1:0], payload_low};

  // PAD LANE HOLD
  // The hold follows the selected input until its pad lane is due, so its
  // enable stays off the advance path.
  logic [7:0]  pad_reference;
  logic [26:0] pad_first;
  logic [30:0] pad_second;

  always_ff @(posedge clk) begin
    if (!pad_lane) begin
      pad_reference <= sums.first_pad;
      pad_first <= sums.p1;
      pad_second <= sums.p2[30:0];
    end
  end

  // CHARGE CHAIN
  // The pad lane repeats the charge of its cluster, so every stage finds the
  // divisor of the lane it holds.
  logic [SQUARE_READY-1:1][18:0] charge;
  logic [18:0] charge_in;

  assign charge_in = pad_lane ? charge[1] : sums.q;

  always_ff @(posedge clk) begin
    if (advance) charge <= {charge[SQUARE_READY-2:1], charge_in};
  end

  // STAGE 1: CAPTURE
  // Both lanes are kept modulo the time widths, which hold the pad results
  // exactly as well. Within the bounding box of 8 pads by 64 time bins,
  // S1t < 64 Q, S2t < 4096 Q, S1p < 8 Q and S2p < 64 Q. Products with Q
  // take its low 18 bits in a multiplier, and the term of Q bit 18 is
  // subtracted here.
  logic [9:0]  lane_reference;
  logic [28:0] lane_first;
  logic [30:0] lane_second;
  logic [12:0] reference_high;

  assign lane_reference = pad_lane ? 10'(pad_reference) : sums.tmin;
  assign lane_first = pad_lane ? 29'(pad_first) : sums.t1;
  assign lane_second = pad_lane ? pad_second : sums.t2[30:0];
  assign reference_high = charge_in[18] ? 13'(lane_reference) : '0;

  logic [9:0]  reference1;
  logic [24:0] sum1;          // S1 + rQ - q18 r 2^18
  logic [30:0] double1;       // 2 S1 + 2 rQ - q18 r 2^18
  logic [30:0] square1;

  always_ff @(posedge clk) begin
    if (advance) begin
      reference1 <= lane_reference;
      sum1 <= {lane_first[24:18] - reference_high[6:0], lane_first[17:0]};
      double1 <= {{1'b0, lane_first[28:17]} - reference_high, lane_first[16:0], 1'b0};
      square1 <= lane_second;
    end
  end

  // STAGE 2: REFERENCE PRODUCT
  logic [9:0]  reference2;
  logic [24:0] sum2;
  logic [30:0] double2;
  logic [30:0] square2;
  logic [27:0] offset2;

  always_ff @(posedge clk) begin
    if (advance) begin
      reference2 <= reference1;
      sum2 <= sum1;
      double2 <= double1;
      square2 <= square1;
      offset2 <= 28'(reference1) * 28'(charge[1][17:0]);
    end
  end

  // STAGE 3: FIRST MOMENT
  // S2 = sum2 - r (2 sum1 - r Q), so the second products reuse r Q.
  logic [9:0]  reference3;
  logic [30:0] square3;
  logic [24:0] moment3;
  logic [30:0] factor3;

  always_ff @(posedge clk) begin
    if (advance) begin
      reference3 <= reference2;
      square3 <= square2;
      moment3 <= sum2 - offset2[24:0];
      factor3 <= double2 - 31'(offset2);
    end
  end

  // STAGE 4: SECOND PRODUCTS
  logic [30:0] square4;
  logic [27:0] correction4;
  logic [12:0] correction_high4;

  always_ff @(posedge clk) begin
    if (advance) begin
      square4 <= square3;
      correction4 <= 28'(reference3) * 28'(factor3[17:0]);
      correction_high4 <= 13'(reference3) * factor3[30:18];
    end
  end

  // STAGE 5: SECOND MOMENT
  logic [30:0] moment2_5;

  always_ff @(posedge clk) begin
    if (advance) moment2_5 <= square4 - 31'(correction4) - {correction_high4, 18'b0};
  end

  // DIVISIONS
  // The pad lane's dividends lie below Q 2^9 and Q 2^18, so the quotients of
  // the wider time lane are exact for it, with zeros on top.
  logic [11:0] mean;          // stage MEAN_READY
  logic [23:0] square;        // stage SQUARE_READY

  restoring_divider #(.DIVISOR_WIDTH(19), .QUOTIENT_WIDTH(12), .STEPS_PER_STAGE(STEPS_PER_STAGE))
  divide_mean (
    .clk, .enable(advance), .dividend({moment3, 6'b0}),
    .divisor(charge[MEAN_READY-1:3]), .quotient(mean)
  );

  restoring_divider #(.DIVISOR_WIDTH(19), .QUOTIENT_WIDTH(24), .STEPS_PER_STAGE(STEPS_PER_STAGE))
  divide_square (
    .clk, .enable(advance), .dividend({moment2_5, 12'b0}),
    .divisor(charge[SQUARE_READY-1:5]), .quotient(square)
  );

  // VARIANCE
  logic [23:0] mean_squared;        // stage MEAN_READY + 1
  logic [23:0] mean_squared_late;   // stage SQUARE_READY
  logic [23:0] variance;

  always_ff @(posedge clk) begin
    if (advance) mean_squared <= 24'(mean) * 24'(mean);
  end

  pipeline_delay #(.WIDTH(24), .STAGES(SQUARE_READY - MEAN_READY - 1)) delay_mean_squared (
    .clk, .rst_n, .enable(advance), .d(mean_squared), .q(mean_squared_late)
  );

  always_ff @(posedge clk) begin
    if (advance) variance <= (square >= mean_squared_late) ? square - mean_squared_late : '0;
  end

  // WIDTH
  // A time variance of 2^22 or more has a root above 2047, the width limit.
  // The pad variance stays below 2^18.
  logic [10:0] root;
  logic        wide;
  logic [10:0] width;

  integer_sqrt #(.ROOT_WIDTH(11), .STEPS_PER_STAGE(STEPS_PER_STAGE)) sqrt_variance (
    .clk, .enable(advance), .radicand(variance[21:0]), .root
  );

  pipeline_delay #(.WIDTH(1), .STAGES(ROOT_STAGES)) delay_wide (
    .clk, .rst_n, .enable(advance), .d(|variance[23:22]), .q(wide)
  );

  assign width = wide ? 11'd2047 : root;

  // LANES TO THE PACKING STAGE
  // Each result leaves its time lane one advance before its pad lane, so the
  // time value is held one stage while the pad value is taken directly.
  logic [11:0] mean_late;
  logic [11:0] mean_time_last;
  logic [8:0]  mean_pad_last;
  logic [10:0] time_width_last;
  logic [8:0]  pad_width_last;

  pipeline_delay #(.WIDTH(12), .STAGES(LAST - MEAN_READY - 1)) delay_mean (
    .clk, .rst_n, .enable(advance), .d(mean), .q(mean_late)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      mean_time_last <= mean_late;
      time_width_last <= width;
    end
  end

  assign mean_pad_last = mean_late[8:0];
  assign pad_width_last = width[8:0];

  // RECORD PACKING
  logic [1:0]  last_kind;
  logic [95:0] record;
  logic [15:0] time_centroid;
  logic [13:0] pad_centroid;

  assign last_kind = payload_last[81:80];
  assign time_centroid = {payload_last[39:30], 6'b0} + 16'(mean_time_last);
  assign pad_centroid = {payload_last[47:40], 6'b0} + 14'(mean_pad_last);

  always_comb begin
    record = '0;
    if (last_kind == SUMS_CLUSTER) begin
      record[95:80] = time_centroid;
      record[79:66] = pad_centroid;
      record[63:53] = time_width_last;
      record[52:44] = pad_width_last;
      record[43:38] = payload_last[53:48];
      record[37:34] = payload_last[3:0];
      record[31:16] = payload_last[29:14];
      record[15:6] = payload_last[13:4];
    end else if (last_kind == SUMS_EVENT_START) begin
      record[23:0] = payload_last[23:0];
    end else begin
      record[79:0] = payload_last[79:0];
    end
  end

  // OUTPUT BUFFER
  // Two entries with a registered ready keep out_ready off the input ports.
  // A consumer whose ready comes straight from registers can do without them.
  if (OUTPUT_BUFFER) begin : g_output_buffer
    logic output_space;

    sync_fifo #(.WIDTH(99), .DEPTH(2)) output_buffer (
      .clk, .rst_n,
      .in_valid(valid[LAST]), .in_ready(output_space),
      .in_data({payload_last[82], last_kind, record}),
      .out_valid, .out_ready,
      .out_data({out_link, out_kind, out_data}),
      .fill()
    );

    assign advance = output_space || !valid[LAST];
  end else begin : g_direct_output
    assign out_valid = valid[LAST];
    assign {out_link, out_kind, out_data} = {payload_last[82], last_kind, record};
    assign advance = out_ready || !valid[LAST];
  end

endmodule
