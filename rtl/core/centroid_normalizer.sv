// Centroids, widths and record packing for the clusters of two finders.
module centroid_normalizer
  import tpc_pkg::*;
(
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

  // Every register of the pipeline moves on advance. Stage numbers count
  // registers from the input capture (1) to the last stage, whose contents
  // are packed straight into the output buffer.
  localparam int STEPS_PER_STAGE = 2;
  localparam int MEAN_TIME_STAGES = 6;      // 12 quotient bits
  localparam int MEAN_PAD_STAGES = 5;       // 9 quotient bits
  localparam int SQUARE_TIME_STAGES = 12;   // 24 quotient bits
  localparam int SQUARE_PAD_STAGES = 9;     // 18 quotient bits
  localparam int ROOT_TIME_STAGES = 6;      // 11 root bits
  localparam int ROOT_PAD_STAGES = 5;       // 9 root bits
  localparam int MEAN_TIME_READY = 3 + MEAN_TIME_STAGES;
  localparam int MEAN_PAD_READY = 3 + MEAN_PAD_STAGES;
  localparam int SQUARE_TIME_READY = 5 + SQUARE_TIME_STAGES;
  localparam int SQUARE_PAD_READY = 5 + SQUARE_PAD_STAGES;
  localparam int VARIANCE_READY = SQUARE_TIME_READY + 1;
  localparam int LAST = VARIANCE_READY + ROOT_TIME_STAGES;
  localparam int PAYLOAD_WIDTH = 83;

  logic advance;
  logic [LAST:1] valid;

  // INPUT ARBITER
  // A link whose output has no room is passed over, so a stalled link never
  // holds up the other one.
  logic [1:0] eligible;
  logic select;
  logic last_select;
  logic take;

  assign eligible = in_valid & out_space;
  assign select = &eligible ? ~last_select : eligible[1];
  assign take = advance && rst_n && |eligible;
  assign in_ready[0] = advance && rst_n && out_space[0] && !select;
  assign in_ready[1] = advance && rst_n && out_space[1] && select;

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
  // again in the last stage.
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

  pipeline_delay #(.WIDTH(PAYLOAD_WIDTH), .STAGES(LAST)) delay_payload (
    .clk, .rst_n, .enable(advance), .d(payload_in), .q(payload_last)
  );

  // CHARGE CHAIN
  // One copy of Q per stage serves all four dividers.
  logic [SQUARE_TIME_READY-1:1][18:0] charge;

  always_ff @(posedge clk) begin
    if (advance) charge <= {charge[SQUARE_TIME_READY-2:1], sums.q};
  end

  // STAGE 1: CAPTURE
  // Sums are kept modulo the power of two that holds each result. Within the
  // bounding box of 8 pads by 64 time bins, S1t < 64 Q, S2t < 4096 Q,
  // S1p < 8 Q and S2p < 64 Q. Products with Q take its low 18 bits in a
  // multiplier, and the term of Q bit 18 is subtracted here.
  logic [9:0]  time_ref1;
  logic [7:0]  pad_ref1;
  logic [24:0] time_sum1;       // T1 - q18 rt 2^18
  logic [30:0] time_double1;    // 2 T1 - q18 rt 2^18
  logic [30:0] time_square1;
  logic [21:0] pad_sum1;
  logic [24:0] pad_double1;
  logic [24:0] pad_square1;
  logic [12:0] time_high;
  logic [6:0]  pad_high;

  assign time_high = sums.q[18] ? 13'(sums.tmin) : '0;
  assign pad_high = sums.q[18] ? 7'(sums.first_pad) : '0;

  always_ff @(posedge clk) begin
    if (advance) begin
      time_ref1 <= sums.tmin;
      pad_ref1 <= sums.first_pad;
      time_sum1 <= {sums.t1[24:18] - time_high[6:0], sums.t1[17:0]};
      time_double1 <= {{1'b0, sums.t1[28:17]} - time_high, sums.t1[16:0], 1'b0};
      time_square1 <= sums.t2[30:0];
      pad_sum1 <= {sums.p1[21:18] - pad_high[3:0], sums.p1[17:0]};
      pad_double1 <= {sums.p1[23:17] - pad_high, sums.p1[16:0], 1'b0};
      pad_square1 <= sums.p2[24:0];
    end
  end

  // STAGE 2: REFERENCE PRODUCTS
  logic [9:0]  time_ref2;
  logic [7:0]  pad_ref2;
  logic [24:0] time_sum2;
  logic [30:0] time_double2;
  logic [30:0] time_square2;
  logic [21:0] pad_sum2;
  logic [24:0] pad_double2;
  logic [24:0] pad_square2;
  logic [27:0] time_offset2;
  logic [25:0] pad_offset2;

  always_ff @(posedge clk) begin
    if (advance) begin
      time_ref2 <= time_ref1;
      pad_ref2 <= pad_ref1;
      time_sum2 <= time_sum1;
      time_double2 <= time_double1;
      time_square2 <= time_square1;
      pad_sum2 <= pad_sum1;
      pad_double2 <= pad_double1;
      pad_square2 <= pad_square1;
      time_offset2 <= 28'(time_ref1) * 28'(charge[1][17:0]);
      pad_offset2 <= 26'(pad_ref1) * 26'(charge[1][17:0]);
    end
  end

  // STAGE 3: FIRST MOMENTS
  // S2 = T2 - r (2 T1 - r Q), so the second products reuse r Q.
  logic [9:0]  time_ref3;
  logic [7:0]  pad_ref3;
  logic [30:0] time_square3;
  logic [24:0] pad_square3;
  logic [24:0] time_moment3;
  logic [21:0] pad_moment3;
  logic [30:0] time_factor3;
  logic [24:0] pad_factor3;

  always_ff @(posedge clk) begin
    if (advance) begin
      time_ref3 <= time_ref2;
      pad_ref3 <= pad_ref2;
      time_square3 <= time_square2;
      pad_square3 <= pad_square2;
      time_moment3 <= time_sum2 - time_offset2[24:0];
      pad_moment3 <= pad_sum2 - pad_offset2[21:0];
      time_factor3 <= time_double2 - 31'(time_offset2);
      pad_factor3 <= pad_double2 - pad_offset2[24:0];
    end
  end

  // STAGE 4: SECOND PRODUCTS
  // Only the low seven bits of the upper pad product count, so a balanced
  // shift-and-add tree replaces a second multiplier there.
  function automatic logic [6:0] low_product_7(input logic [7:0] a, input logic [6:0] b);
    logic [6:0] rows [7];
    for (int i = 0; i < 7; i++) rows[i] = a[i] ? b << i : '0;
    return ((rows[0] + rows[1]) + (rows[2] + rows[3])) + ((rows[4] + rows[5]) + rows[6]);
  endfunction

  logic [30:0] time_square4;
  logic [24:0] pad_square4;
  logic [27:0] time_correction4;
  logic [12:0] time_correction_high4;
  logic [25:0] pad_correction4;
  logic [6:0]  pad_correction_high4;

  always_ff @(posedge clk) begin
    if (advance) begin
      time_square4 <= time_square3;
      pad_square4 <= pad_square3;
      time_correction4 <= 28'(time_ref3) * 28'(time_factor3[17:0]);
      time_correction_high4 <= 13'(time_ref3) * time_factor3[30:18];
      pad_correction4 <= 26'(pad_ref3) * 26'(pad_factor3[17:0]);
      pad_correction_high4 <= low_product_7(pad_ref3, pad_factor3[24:18]);
    end
  end

  // STAGE 5: SECOND MOMENTS
  logic [30:0] time_moment2_5;
  logic [24:0] pad_moment2_5;

  always_ff @(posedge clk) begin
    if (advance) begin
      time_moment2_5 <= time_square4 - 31'(time_correction4) - {time_correction_high4, 18'b0};
      pad_moment2_5 <= pad_square4 - pad_correction4[24:0] - {pad_correction_high4, 18'b0};
    end
  end

  // DIVISIONS
  logic [11:0] mean_time;     // stage MEAN_TIME_READY
  logic [8:0]  mean_pad;      // stage MEAN_PAD_READY
  logic [23:0] square_time;   // stage SQUARE_TIME_READY
  logic [17:0] square_pad;    // stage SQUARE_PAD_READY

  restoring_divider #(.DIVISOR_WIDTH(19), .QUOTIENT_WIDTH(12), .STEPS_PER_STAGE(STEPS_PER_STAGE))
  divide_mean_time (
    .clk, .enable(advance), .dividend({time_moment3, 6'b0}),
    .divisor(charge[MEAN_TIME_READY-1:3]), .quotient(mean_time)
  );

  restoring_divider #(.DIVISOR_WIDTH(19), .QUOTIENT_WIDTH(9), .STEPS_PER_STAGE(STEPS_PER_STAGE))
  divide_mean_pad (
    .clk, .enable(advance), .dividend({pad_moment3, 6'b0}),
    .divisor(charge[MEAN_PAD_READY-1:3]), .quotient(mean_pad)
  );

  restoring_divider #(.DIVISOR_WIDTH(19), .QUOTIENT_WIDTH(24), .STEPS_PER_STAGE(STEPS_PER_STAGE))
  divide_square_time (
    .clk, .enable(advance), .dividend({time_moment2_5, 12'b0}),
    .divisor(charge[SQUARE_TIME_READY-1:5]), .quotient(square_time)
  );

  restoring_divider #(.DIVISOR_WIDTH(19), .QUOTIENT_WIDTH(18), .STEPS_PER_STAGE(STEPS_PER_STAGE))
  divide_square_pad (
    .clk, .enable(advance), .dividend({pad_moment2_5, 12'b0}),
    .divisor(charge[SQUARE_PAD_READY-1:5]), .quotient(square_pad)
  );

  // SQUARED MEANS
  logic [23:0] mean_time_squared;   // stage MEAN_TIME_READY + 1
  logic [17:0] mean_pad_squared;    // stage MEAN_PAD_READY + 1

  always_ff @(posedge clk) begin
    if (advance) begin
      mean_time_squared <= 24'(mean_time) * 24'(mean_time);
      mean_pad_squared <= 18'(mean_pad) * 18'(mean_pad);
    end
  end

  logic [23:0] mean_time_squared_v;
  logic [17:0] mean_pad_squared_v;
  logic [17:0] square_pad_v;

  pipeline_delay #(.WIDTH(24), .STAGES(SQUARE_TIME_READY - MEAN_TIME_READY - 1))
  delay_mean_time_squared (
    .clk, .rst_n, .enable(advance), .d(mean_time_squared), .q(mean_time_squared_v)
  );
  pipeline_delay #(.WIDTH(18), .STAGES(SQUARE_TIME_READY - MEAN_PAD_READY - 1))
  delay_mean_pad_squared (
    .clk, .rst_n, .enable(advance), .d(mean_pad_squared), .q(mean_pad_squared_v)
  );
  pipeline_delay #(.WIDTH(18), .STAGES(SQUARE_TIME_READY - SQUARE_PAD_READY)) delay_square_pad (
    .clk, .rst_n, .enable(advance), .d(square_pad), .q(square_pad_v)
  );

  // VARIANCES
  logic [23:0] variance_time;
  logic [17:0] variance_pad;

  always_ff @(posedge clk) begin
    if (advance) begin
      variance_time <= (square_time >= mean_time_squared_v) ? square_time - mean_time_squared_v : '0;
      variance_pad <= (square_pad_v >= mean_pad_squared_v) ? square_pad_v - mean_pad_squared_v : '0;
    end
  end

  // WIDTHS
  // A time variance of 2^22 or more has a root above 2047, the width limit.
  logic [10:0] root_time;
  logic [8:0]  root_pad;
  logic [8:0]  root_pad_last;
  logic        wide_last;

  integer_sqrt #(.ROOT_WIDTH(11), .STEPS_PER_STAGE(STEPS_PER_STAGE)) sqrt_time (
    .clk, .enable(advance), .radicand(variance_time[21:0]), .root(root_time)
  );
  integer_sqrt #(.ROOT_WIDTH(9), .STEPS_PER_STAGE(STEPS_PER_STAGE)) sqrt_pad (
    .clk, .enable(advance), .radicand(variance_pad), .root(root_pad)
  );

  pipeline_delay #(.WIDTH(9), .STAGES(ROOT_TIME_STAGES - ROOT_PAD_STAGES)) delay_root_pad (
    .clk, .rst_n, .enable(advance), .d(root_pad), .q(root_pad_last)
  );
  pipeline_delay #(.WIDTH(1), .STAGES(ROOT_TIME_STAGES)) delay_wide (
    .clk, .rst_n, .enable(advance), .d(|variance_time[23:22]), .q(wide_last)
  );

  // MEANS TO THE LAST STAGE
  logic [11:0] mean_time_last;
  logic [8:0]  mean_pad_last;

  pipeline_delay #(.WIDTH(12), .STAGES(LAST - MEAN_TIME_READY)) delay_mean_time (
    .clk, .rst_n, .enable(advance), .d(mean_time), .q(mean_time_last)
  );
  pipeline_delay #(.WIDTH(9), .STAGES(LAST - MEAN_PAD_READY)) delay_mean_pad (
    .clk, .rst_n, .enable(advance), .d(mean_pad), .q(mean_pad_last)
  );

  // RECORD PACKING
  logic [1:0]  last_kind;
  logic [95:0] record;
  logic [15:0] time_centroid;
  logic [13:0] pad_centroid;
  logic [10:0] time_width;

  assign last_kind = payload_last[81:80];
  assign time_centroid = {payload_last[39:30], 6'b0} + 16'(mean_time_last);
  assign pad_centroid = {payload_last[47:40], 6'b0} + 14'(mean_pad_last);
  assign time_width = wide_last ? 11'd2047 : root_time;

  always_comb begin
    record = '0;
    if (last_kind == SUMS_CLUSTER) begin
      record[95:80] = time_centroid;
      record[79:66] = pad_centroid;
      record[63:53] = time_width;
      record[52:44] = root_pad_last;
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

endmodule
