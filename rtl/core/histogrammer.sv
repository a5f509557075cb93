// Per-channel cluster-charge histograms of one link, for the calibration image.
module histogrammer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  hist_shift,
  input  logic        hist_valid,
  input  logic [8:0]  hist_channel,
  input  logic [18:0] hist_charge,
  input  logic        read_request,   // one cycle, read_address held until read_done
  input  logic [12:0] read_address,   // {channel, bin}
  output logic        read_done,
  output logic [12:0] read_data,
  input  logic        clear_request,
  output logic        clear_busy
);

  localparam int BINS = 16;
  localparam int COUNT_WIDTH = 13;

  typedef enum logic [1:0] {
    OP_NONE,
    OP_UPDATE,
    OP_READ,
    OP_CLEAR
  } operation_t;

  // BIN SELECTION
  logic [18:0] shifted;
  logic [3:0]  bin;

  assign shifted = hist_charge >> hist_shift;
  assign bin = shifted > 19'd15 ? 4'd15 : shifted[3:0];

  // UPDATE QUEUE
  // Reads and clear steps borrow a RAM slot only while the queue holds two
  // updates or fewer. Updates arrive at most once per cycle and win whenever
  // three are waiting, so the fill never passes three.
  logic        queued_valid;
  logic        queued_ready;
  logic [12:0] queued;
  logic [2:0]  queue_fill;

  sync_fifo #(.WIDTH(13), .DEPTH(4)) update_queue (
    .clk, .rst_n,
    .in_valid(hist_valid), .in_ready(),
    .in_data({hist_channel, bin}),
    .out_valid(queued_valid), .out_ready(queued_ready),
    .out_data(queued),
    .fill(queue_fill)
  );

  // SLOT SELECTION
  logic       read_pending;
  logic       clearing;
  logic [8:0] clear_row;
  operation_t operation;
  logic [12:0] operation_address;

  always_comb begin
    operation = OP_NONE;
    operation_address = queued;
    if (queued_valid && queue_fill >= 3'd3) begin
      operation = OP_UPDATE;
    end else if (read_pending) begin
      operation = OP_READ;
      operation_address = read_address;
    end else if (clearing) begin
      operation = OP_CLEAR;
      operation_address = {clear_row, 4'd0};
    end else if (queued_valid) begin
      operation = OP_UPDATE;
    end
  end

  assign queued_ready = operation == OP_UPDATE;
  assign clear_busy = clearing;

  // A reset starts a clear, so the histograms begin empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      clearing <= 1'b1;
      clear_row <= '0;
    end else begin
      if (read_request) read_pending <= 1'b1;
      else if (operation == OP_READ) read_pending <= 1'b0;
      if (clear_request) begin
        clearing <= 1'b1;
        clear_row <= '0;
      end else if (operation == OP_CLEAR) begin
        clear_row <= clear_row + 1'b1;
        if (clear_row == 9'd511) clearing <= 1'b0;
      end
    end
  end

  // STORAGE
  // Each counter is its own RAM word, so an update reads and writes 13 bits.
  // A row of marks beside it flags the bins counted since the row was last
  // cleared, and a clear only zeroes the marks, one row per cycle. A counter
  // whose mark is clear reads as zero.
  logic                   write_enable;
  logic                   count_write;
  logic [12:0]            write_address;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [BINS-1:0]        marks_next;
  logic [COUNT_WIDTH-1:0] count_read;
  logic [BINS-1:0]        marks_read;

  // The counters are split 9 + 4 bits wide, which fits six block RAMs
  // (2K x 9 and 8K x 2) where 13 bits take seven.
  ram_sdp #(.WIDTH(9), .DEPTH(512 * BINS)) counters_low (
    .wclk(clk), .wen(count_write), .waddr(write_address), .wdata(count_next[8:0]),
    .rclk(clk), .ren(1'b1), .raddr(operation_address), .rdata(count_read[8:0])
  );

  ram_sdp #(.WIDTH(COUNT_WIDTH - 9), .DEPTH(512 * BINS)) counters_high (
    .wclk(clk), .wen(count_write), .waddr(write_address), .wdata(count_next[COUNT_WIDTH-1:9]),
    .rclk(clk), .ren(1'b1), .raddr(operation_address), .rdata(count_read[COUNT_WIDTH-1:9])
  );

  ram_sdp #(.WIDTH(BINS), .DEPTH(512)) marks (
    .wclk(clk), .wen(write_enable), .waddr(write_address[12:4]), .wdata(marks_next),
    .rclk(clk), .ren(1'b1), .raddr(operation_address[12:4]), .rdata(marks_read)
  );

  // FORWARDING
  // A word read in the same cycle as its write, or one cycle before it,
  // returns the old contents, so the last word written overrides the RAM in
  // both the read stage and the update stage. Counters match on the whole
  // address, marks on the row.
  logic                   last_valid;
  logic                   last_count_valid;
  logic [12:0]            last_address;
  logic [COUNT_WIDTH-1:0] last_count;
  logic [BINS-1:0]        last_marks;

  // READ STAGE
  operation_t read_operation;
  logic [12:0] read_stage_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_operation <= OP_NONE;
    else read_operation <= operation;
  end

  always_ff @(posedge clk) read_stage_address <= operation_address;

  // UPDATE STAGE
  // The address matches for the update stage are taken one cycle early,
  // against the operation that writes in that cycle, to keep the compares off
  // the increment path.
  operation_t             update_operation;
  logic [12:0]            update_address;
  logic [COUNT_WIDTH-1:0] update_count;
  logic [BINS-1:0]        update_marks;
  logic                   count_forward;
  logic                   marks_forward;
  logic [BINS-1:0]        update_bin;
  logic [COUNT_WIDTH-1:0] count_source;
  logic [BINS-1:0]        marks_source;
  logic [COUNT_WIDTH-1:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) update_operation <= OP_NONE;
    else update_operation <= read_operation;
  end

  always_ff @(posedge clk) begin
    update_address <= read_stage_address;
    update_count <= (last_count_valid && last_address == read_stage_address) ? last_count : count_read;
    update_marks <= (last_valid && last_address[12:4] == read_stage_address[12:4]) ? last_marks : marks_read;
    count_forward <= count_write && write_address == read_stage_address;
    marks_forward <= write_enable && write_address[12:4] == read_stage_address[12:4];
    update_bin <= BINS'(1) << read_stage_address[3:0];
  end

  assign count_source = count_forward ? last_count : update_count;
  assign marks_source = marks_forward ? last_marks : update_marks;
  assign count = (marks_source & update_bin) != '0 ? count_source : '0;
  assign count_next = count == '1 ? count : count + 1'b1;
  assign marks_next = update_operation == OP_CLEAR ? '0 : marks_source | update_bin;

  assign count_write = update_operation == OP_UPDATE;
  assign write_enable = count_write || update_operation == OP_CLEAR;
  assign write_address = update_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_count_valid <= 1'b0;
    end else begin
      last_valid <= write_enable;
      last_count_valid <= count_write;
    end
  end

  always_ff @(posedge clk) begin
    last_address <= write_address;
    last_count <= count_next;
    last_marks <= marks_next;
  end

  // READ RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_done <= 1'b0;
    else read_done <= update_operation == OP_READ;
  end

  always_ff @(posedge clk) begin
    if (update_operation == OP_READ) read_data <= count;
  end

endmodule
