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
  localparam int ROW_WIDTH = BINS * COUNT_WIDTH;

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

  // COUNTER RAM
  logic                 write_enable;
  logic [8:0]           write_row;
  logic [ROW_WIDTH-1:0] write_data;
  logic [ROW_WIDTH-1:0] read_row;

  ram_sdp #(.WIDTH(ROW_WIDTH), .DEPTH(512)) counters (
    .wclk(clk), .wen(write_enable), .waddr(write_row), .wdata(write_data),
    .rclk(clk), .ren(1'b1), .raddr(operation_address[12:4]), .rdata(read_row)
  );

  // FORWARDING
  // A row read in the same cycle as its write, or one cycle before it, returns
  // the old contents, so the last row written overrides the RAM in both the
  // read stage and the update stage.
  logic                 last_valid;
  logic [8:0]           last_row;
  logic [ROW_WIDTH-1:0] last_data;

  // READ STAGE
  operation_t read_operation;
  logic [12:0] read_stage_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_operation <= OP_NONE;
    else read_operation <= operation;
  end

  always_ff @(posedge clk) read_stage_address <= operation_address;

  // UPDATE STAGE
  operation_t update_operation;
  logic [12:0] update_address;
  logic [ROW_WIDTH-1:0] update_row;
  logic [ROW_WIDTH-1:0] source_row;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) update_operation <= OP_NONE;
    else update_operation <= read_operation;
  end

  // The address match for the update stage is taken one cycle early, against
  // the operation that writes in that cycle, to keep the compare off the
  // increment path.
  // The bin is decoded one cycle early as well, so the counter is picked by
  // an AND-OR rather than a multiplexer tree.
  logic update_forward;
  logic [BINS-1:0] update_bin;

  always_ff @(posedge clk) begin
    update_address <= read_stage_address;
    update_row <= (last_valid && last_row == read_stage_address[12:4]) ? last_data : read_row;
    update_forward <= write_enable && write_row == read_stage_address[12:4];
    update_bin <= BINS'(1) << read_stage_address[3:0];
  end

  assign source_row = update_forward ? last_data : update_row;

  always_comb begin
    count = '0;
    for (int i = 0; i < BINS; i++)
      if (update_bin[i]) count |= source_row[i * COUNT_WIDTH +: COUNT_WIDTH];
  end

  assign count_next = count == '1 ? count : count + 1'b1;

  always_comb begin
    write_data = source_row;
    for (int i = 0; i < BINS; i++)
      if (update_operation == OP_CLEAR) write_data[i * COUNT_WIDTH +: COUNT_WIDTH] = '0;
      else if (update_bin[i]) write_data[i * COUNT_WIDTH +: COUNT_WIDTH] = count_next;
  end

  assign write_enable = update_operation == OP_UPDATE || update_operation == OP_CLEAR;
  assign write_row = update_address[12:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) last_valid <= 1'b0;
    else last_valid <= write_enable;
  end

  always_ff @(posedge clk) begin
    last_row <= write_row;
    last_data <= write_data;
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
