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

  localparam int COUNT_WIDTH = 13;
  localparam int ROWS = 4096;   // {channel, bin[3:1]}, two counters each
  localparam int ROW_WIDTH = $clog2(ROWS);

  typedef enum logic [1:0] {
    OP_NONE,
    OP_UPDATE,
    OP_READ,
    OP_CLEAR
  } operation_t;

  // INPUT REGISTERS
  // The finder's merge walk and the register window lie far from the
  // histogram RAMs, so every input is registered here first. Clusters, reads
  // and clears all arrive one cycle later, which keeps their order. The keep
  // holds a copy of the shift and of the read address in each histogrammer,
  // because one merged copy puts the shared bin decode and address wires far
  // from most of them.
  logic        cluster_valid;
  logic [8:0]  cluster_channel;
  logic [18:0] cluster_charge;
  logic [4:0]  shift;
  logic        read_start;
  logic [12:0] read_word;
  logic        clear_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_valid <= 1'b0;
      read_start <= 1'b0;
      clear_start <= 1'b0;
    end else begin
      cluster_valid <= hist_valid;
      read_start <= read_request;
      clear_start <= clear_request;
    end
  end

  always_ff @(posedge clk) begin
    cluster_channel <= hist_channel;
    cluster_charge <= hist_charge;
  end

  (* keep *) always_ff @(posedge clk) begin
    shift <= hist_shift;
    read_word <= read_address;
  end

  // BIN SELECTION
  // The shift is split into a coarse step of four bits and a fine step, and
  // only the four bin bits and the overflow are formed, where a full 19-bit
  // barrel shifter would build every output bit.
  logic [22:0] padded;
  logic [6:0]  window;
  logic        above_window;
  logic [6:0]  fine;
  logic [3:0]  bin;

  assign padded = {4'b0, cluster_charge};

  always_comb begin
    window = '0;
    above_window = 1'b0;
    unique case (shift[4:2])
      3'd0: {above_window, window} = {|cluster_charge[18:7], padded[6:0]};
      3'd1: {above_window, window} = {|cluster_charge[18:11], padded[10:4]};
      3'd2: {above_window, window} = {|cluster_charge[18:15], padded[14:8]};
      3'd3: window = padded[18:12];
      3'd4: window = padded[22:16];
      default: ;
    endcase
  end

  assign fine = window >> shift[1:0];
  assign bin = above_window || fine[6:4] != '0 ? 4'd15 : fine[3:0];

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
    .in_valid(cluster_valid), .in_ready(),
    .in_data({cluster_channel, bin}),
    .out_valid(queued_valid), .out_ready(queued_ready),
    .out_data(queued),
    .fill(queue_fill)
  );

  // SLOT SELECTION
  logic                 read_pending;
  logic                 clearing;
  logic [ROW_WIDTH-1:0] clear_row;
  operation_t           operation;
  logic [12:0]          operation_address;

  always_comb begin
    operation = OP_NONE;
    operation_address = queued;
    if (queued_valid && queue_fill >= 3'd3) begin
      operation = OP_UPDATE;
    end else if (read_pending) begin
      operation = OP_READ;
      operation_address = read_word;
    end else if (clearing) begin
      operation = OP_CLEAR;
      operation_address = {clear_row, 1'b0};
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
      if (read_start) read_pending <= 1'b1;
      else if (operation == OP_READ) read_pending <= 1'b0;
      if (clear_start) begin
        clearing <= 1'b1;
        clear_row <= '0;
      end else if (operation == OP_CLEAR) begin
        clear_row <= clear_row + 1'b1;
        if (clear_row == ROW_WIDTH'(ROWS - 1)) clearing <= 1'b0;
      end
    end
  end

  // STORAGE
  // The low nine bits of a counter sit in four 2K x 9 RAMs picked by
  // bin[1:0], the high four bits in two 4K x 4 RAMs picked by bin[0]. A clear
  // step zeroes one row of two counters, 4,096 slots in all. No RAM is
  // cascaded in depth, because the cascaded arrangement kept nextpnr's static
  // placer from converging.
  logic                   clear_write;
  logic                   count_write;
  logic [12:0]            write_address;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [3:0][8:0]        low_read;
  logic [1:0][COUNT_WIDTH-10:0] high_read;

  for (genvar lane = 0; lane < 4; lane++) begin : g_low
    logic lane_write;

    assign lane_write = clear_write ? write_address[1] == lane[1]
                                    : count_write && write_address[1:0] == lane;

    ram_sdp #(.WIDTH(9), .DEPTH(ROWS / 2)) counters_low (
      .wclk(clk), .wen(lane_write), .waddr(write_address[12:2]), .wdata(count_next[8:0]),
      .rclk(clk), .ren(1'b1), .raddr(operation_address[12:2]), .rdata(low_read[lane])
    );
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_high
    logic lane_write;

    assign lane_write = clear_write || (count_write && write_address[0] == lane);

    ram_sdp #(.WIDTH(COUNT_WIDTH - 9), .DEPTH(ROWS)) counters_high (
      .wclk(clk), .wen(lane_write), .waddr(write_address[12:1]),
      .wdata(count_next[COUNT_WIDTH-1:9]),
      .rclk(clk), .ren(1'b1), .raddr(operation_address[12:1]), .rdata(high_read[lane])
    );
  end

  // FORWARDING
  // A word read in the same cycle as its write, or one cycle before it,
  // returns the old contents, so the last word written overrides the RAM in
  // both the read stage and the update stage. An update matches on the whole
  // address, a clear step on the row.
  logic                   last_valid;
  logic                   last_clear;
  logic [12:0]            last_address;
  logic [COUNT_WIDTH-1:0] last_count;

  // READ STAGE
  operation_t  read_operation;
  logic [12:0] read_stage_address;
  logic        last_match;
  logic        write_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_operation <= OP_NONE;
    else read_operation <= operation;
  end

  always_ff @(posedge clk) read_stage_address <= operation_address;

  assign last_match = last_valid && last_address[12:1] == read_stage_address[12:1]
                      && (last_clear || last_address[0] == read_stage_address[0]);
  assign write_match = (count_write || clear_write) && write_address[12:1] == read_stage_address[12:1]
                       && (clear_write || write_address[0] == read_stage_address[0]);

  // UPDATE STAGE
  // The address matches for the update stage are taken one cycle early,
  // against the operation that writes in that cycle, to keep the compares off
  // the increment path.
  operation_t             update_operation;
  logic [12:0]            update_address;
  logic [COUNT_WIDTH-1:0] update_count;
  logic                   count_forward;
  logic [COUNT_WIDTH-1:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) update_operation <= OP_NONE;
    else update_operation <= read_operation;
  end

  always_ff @(posedge clk) begin
    update_address <= read_stage_address;
    update_count <= last_match ? last_count
                  : {high_read[read_stage_address[0]], low_read[read_stage_address[1:0]]};
    count_forward <= write_match;
  end

  assign count = count_forward ? last_count : update_count;
  assign count_next = clear_write ? '0 : count == '1 ? count : count + 1'b1;

  assign count_write = update_operation == OP_UPDATE;
  assign clear_write = update_operation == OP_CLEAR;
  assign write_address = update_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_clear <= 1'b0;
    end else begin
      last_valid <= count_write || clear_write;
      last_clear <= clear_write;
    end
  end

  always_ff @(posedge clk) begin
    last_address <= write_address;
    last_count <= count_next;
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
