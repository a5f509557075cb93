// Ring buffer of record blocks in a 32-bit SDR SDRAM, with its controller.
module sdram_buffer #(
  parameter int RING_LOG2 = 23,             // ring of 2^RING_LOG2 words
  parameter int INIT_CYCLES = 20000,        // power-up wait, 200 us at 100 MHz
  parameter int REFRESH_CYCLES = 1500,      // 15 us, below the 15.6 us average
  parameter int READ_LATENCY = 5            // READ on sd_* to word 0 on sd_dq_in
) (
  input  logic        sdram_clk,
  input  logic        sdram_rst_n,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        blk_valid,
  output logic        blk_ready,
  input  logic [31:0] blk_data,
  input  logic        blk_last,

  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        rd_req_valid,
  output logic        rd_req_ready,
  input  logic [22:0] rd_req_addr,
  input  logic [9:0]  rd_req_len,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [31:0] rd_data,
  output logic [23:0] wr_ptr,
  input  logic [23:0] ack_ptr,
  input  logic        ack_ahead,          // ack_ptr frees no ring word yet

  output logic [23:0] free_words,

  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [11:0] sd_a,
  output logic [3:0]  sd_dqm,
  output logic [31:0] sd_dq_out,
  output logic        sd_dq_oe,
  input  logic [31:0] sd_dq_in,

  output logic [23:0] ack_held,          // acknowledge pointer as held here, tx domain
  output logic        ring_ready,         // low after every sdram reset, tx domain

  input  logic        reg_req,
  input  logic [7:0]  reg_addr,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  input  logic        reserve_busy,       // core domain
  input  logic        refused_reserve_toggle  // control domain
);

  localparam int PTR = RING_LOG2 + 1;       // word pointer with a wrap bit
  localparam int RING_WORDS = 1 << RING_LOG2;
  localparam int RETURN_LOG2 = 9;
  localparam int BURST = 8;

  // Clocks at 100 MHz (see doc/sdram.rst)
  localparam int T_RP = 2;
  localparam int T_RFC = 6;
  localparam int T_MRD = 2;
  localparam int INIT_REFRESHES = 8;
  // ACTIVATE spacing, counted from the previous ACTIVATE
  localparam int ACT_TO_ACT = 8;            // one burst of data
  localparam int READ_TO_WRITE = 12;        // read data off the bus before write data
  localparam int SAME_BANK = 13;            // tRCD + burst + tWR + tRP after a write
  localparam int ALL_IDLE = 13;
  localparam int LONGEST = SAME_BANK > ALL_IDLE ? SAME_BANK : ALL_IDLE;

  localparam logic [3:0] CMD_NOP = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE = 4'b0011;
  localparam logic [3:0] CMD_READ = 4'b0101;
  localparam logic [3:0] CMD_WRITE = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH = 4'b0001;
  localparam logic [3:0] CMD_MODE = 4'b0000;
  // Burst length 8, sequential, CAS latency 3, burst writes
  localparam logic [11:0] MODE_WORD = 12'h033;

  // DOMAIN RESETS SEEN IN THE SDRAM DOMAIN
  // Same structure as the FIFOs' own reset handshakes, so the engines stop
  // exactly while the FIFO sides they use are held in reset.
  logic core_side_rst_n;
  logic tx_side_rst_n;

  reset_sync sync_core_reset (.clk(sdram_clk), .arst_n(core_rst_n & sdram_rst_n), .rst_n(core_side_rst_n));
  reset_sync sync_tx_reset (.clk(sdram_clk), .arst_n(tx_rst_n & sdram_rst_n), .rst_n(tx_side_rst_n));

  // The engines take registered copies, which assert with the synchronizer
  // outputs and release a cycle later, so the synchronizer outputs and the
  // FIFO read-side resets merged with them stay out of the command cones.
  logic write_rst_n;
  logic read_rst_n;

  reset_copy write_reset (.clk(sdram_clk), .rst_n(core_side_rst_n), .unit_rst_n(write_rst_n));
  reset_copy read_reset (.clk(sdram_clk), .rst_n(tx_side_rst_n), .unit_rst_n(read_rst_n));

  // Seen by the sender for at least two clocks after any sdram reset, with
  // wr_ptr and ack_held already back at zero
  reset_sync sync_ring_reset (.clk(tx_clk), .arst_n(sdram_rst_n), .rst_n(ring_ready));

  // BLOCK INPUT, CORE DOMAIN
  // Words are published to the SDRAM side only at a block's last word. After
  // an SDRAM-side reset the rest of a block that was under way is dropped.
  logic sdram_seen_rst_n;
  logic in_block;
  logic drop_block;
  logic block_wready;
  logic block_push;

  reset_sync sync_sdram_reset (.clk(core_clk), .arst_n(sdram_rst_n & core_rst_n), .rst_n(sdram_seen_rst_n));

  assign block_push = blk_valid && blk_ready && !drop_block;
  assign blk_ready = core_rst_n && (drop_block || (block_wready && sdram_seen_rst_n));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_block <= 1'b0;
      drop_block <= 1'b0;
    end else begin
      if (blk_valid && blk_ready) in_block <= !blk_last;
      if (!sdram_seen_rst_n) drop_block <= in_block;
      else if (blk_valid && blk_ready && blk_last) drop_block <= 1'b0;
    end
  end

  logic        block_valid;
  logic        block_pop;
  logic [31:0] block_word;
  logic        block_word_last;
  logic [RETURN_LOG2:0] block_fill;

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(9), .COMMIT(1'b1), .OUTPUT_REGISTER(1'b1)) block_fifo (
    .wclk(core_clk), .wrst_n(core_rst_n), .wvalid(block_push), .wready(block_wready), .wheld(),
    .wdata({blk_last, blk_data}), .wcommit(block_push && blk_last), .wrewind(1'b0), .wfill(),
    .rclk(sdram_clk), .rrst_n(sdram_rst_n), .rvalid(block_valid), .rready(block_pop),
    .rdata({block_word_last, block_word}), .rfill(block_fill)
  );

  // READ REQUESTS AND DATA, TX DOMAIN
  logic        request_valid;
  logic        request_pop;
  logic [22:0] request_addr;
  logic [9:0]  request_len;
  logic        return_push;
  logic [31:0] read_word;
  logic [RETURN_LOG2:0] return_fill;

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(4)) request_fifo (
    .wclk(tx_clk), .wrst_n(tx_rst_n), .wvalid(rd_req_valid), .wready(rd_req_ready), .wheld(),
    .wdata({rd_req_addr, rd_req_len}), .wcommit(1'b0), .wrewind(1'b0), .wfill(),
    .rclk(sdram_clk), .rrst_n(sdram_rst_n), .rvalid(request_valid), .rready(request_pop),
    .rdata({request_addr, request_len}), .rfill()
  );

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(RETURN_LOG2)) return_fifo (
    .wclk(sdram_clk), .wrst_n(sdram_rst_n), .wvalid(return_push), .wready(), .wheld(),
    .wdata(read_word), .wcommit(1'b0), .wrewind(1'b0), .wfill(return_fill),
    .rclk(tx_clk), .rrst_n(tx_rst_n), .rvalid(rd_valid), .rready(rd_ready),
    .rdata(rd_data), .rfill()
  );

  // POINTERS
  logic [PTR-1:0] write_address;      // next word to be written
  logic [PTR-1:0] write_published;    // end of the last whole block written
  logic [PTR-1:0] ack_pointer;
  logic [PTR-1:0] free_pointer;       // words behind it may be written again
  logic [24:0]    ack_in_sdram;       // ack_ahead and ack_ptr
  logic [PTR-1:0] ack_candidate;
  logic           ack_valid;
  logic           ack_matches;        // the sender's pointer equalled the kept one
  logic           ack_synced;         // the sender has offered the kept pointer
  logic           ack_differs;        // ack_value is not the kept pointer
  logic [1:0]     ack_moved;          // pointer moved one and two cycles ago
  logic           ack_update;
  logic [PTR:0]   ack_below;          // ack_candidate - ack_pointer with its borrow
  logic [PTR:0]   ack_above;          // ack_pointer - ack_candidate
  logic [PTR:0]   ack_room;           // ack_span - ack_offset, negative past the written words
  logic [PTR:0]   seen_below;         // ack_seen - ack_pointer
  logic [PTR:0]   seen_above;
  logic [PTR-1:0] ack_seen;
  logic [PTR-1:0] ack_offset;         // sender's pointer past the kept one
  logic [PTR-1:0] ack_span;           // written words past the kept one
  logic [PTR-1:0] ack_value;
  logic [23:0]    free_in_sdram;

  value_handshake #(.WIDTH(24)) cross_write (
    .src_clk(sdram_clk), .src_rst_n(sdram_rst_n), .src_value(24'(write_published)),
    .dst_clk(tx_clk), .dst_rst_n(tx_rst_n), .dst_value(wr_ptr)
  );

  value_handshake #(.WIDTH(25)) cross_ack (
    .src_clk(tx_clk), .src_rst_n(tx_rst_n), .src_value({ack_ahead, ack_ptr}),
    .dst_clk(sdram_clk), .dst_rst_n(sdram_rst_n), .dst_value(ack_in_sdram)
  );

  value_handshake #(.WIDTH(24)) cross_ack_held (
    .src_clk(sdram_clk), .src_rst_n(sdram_rst_n), .src_value(24'(ack_pointer)),
    .dst_clk(tx_clk), .dst_rst_n(tx_rst_n), .dst_value(ack_held)
  );

  value_handshake #(.WIDTH(24)) cross_free (
    .src_clk(sdram_clk), .src_rst_n(sdram_rst_n), .src_value(free_in_sdram),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_value(free_words)
  );

  assign ack_candidate = ack_in_sdram[PTR-1:0];

  // The pointer compares are the borrows of subtractions, one carry chain
  // each, instead of trees of LUTs
  assign ack_below = {1'b0, ack_candidate} - {1'b0, ack_pointer};
  assign ack_above = {1'b0, ack_pointer} - {1'b0, ack_candidate};
  assign ack_room = {1'b0, ack_span} - {1'b0, ack_offset};
  assign seen_below = {1'b0, ack_seen} - {1'b0, ack_pointer};
  assign seen_above = {1'b0, ack_pointer} - {1'b0, ack_seen};
  assign ack_update = ack_valid && ack_moved == '0;

  // CONTROLLER STATE
  typedef enum logic [2:0] {
    INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, READY
  } phase_t;

  phase_t      phase;
  logic        ready_now;           // phase is READY
  logic        phase_ready;         // phase was READY a cycle ago
  logic [15:0] wait_count;
  logic        wait_done;           // wait_count is zero
  logic [16:0] wait_margin;         // wait_count - 2, negative on the last count
  logic [3:0]  init_refreshes;
  logic [3:0]  init_command;        // issued a cycle after the phase logic chose it
  logic [11:0] init_address;
  logic        init_load;
  logic [$clog2(REFRESH_CYCLES+1)-1:0] refresh_count;
  logic        refresh_zero;        // refresh_count is zero
  logic        refresh_due;
  logic [LONGEST:1] elapsed;        // bit k: k or more cycles since the last ACTIVATE
  logic        last_read;
  logic [1:0]  last_bank;
  logic [2:0]  gap;                  // cycles left after REFRESH or MODE
  logic [2:0]  gap_next;
  logic        gap_low;             // gap is at most one

  // Column command two cycles after its ACTIVATE
  logic [1:0]  column_pipe;
  logic        column_read;
  logic [PTR-1:0] column_base;
  logic [BURST-1:0] write_mask;     // wanted words of the burst
  logic [BURST-1:0] read_mask;
  logic [BURST-1:0] read_lower;     // words from read_offset on

  // Write data phase, one clock ahead of the write data register
  logic        data_active;
  logic [2:0]  data_now;            // word of the burst in this data cycle
  logic [BURST-1:0] wanted;         // bit 0 is the current word
  logic [PTR-1:0] data_base_now;    // ring address of word 0
  logic        data_broken;
  logic        data_wanted;         // equals data_active && wanted[0]
  logic        data_wanted_next;
  logic        data_last;           // equals data_active && data_now == 7
  logic [31:0] staged_word;
  logic [3:0]  staged_mask;
  logic        staged_drive;
  logic        popped_end_valid;    // the last word of a block left the block FIFO last cycle
  logic [PTR-1:0] popped_end;       // ring address after that word
  logic [PTR-1:0] published_now;
  logic [RETURN_LOG2:0] chosen;     // words chosen for bursts, running count
  logic [RETURN_LOG2:0] taken;      // words taken from the block FIFO, running count
  logic [RETURN_LOG2:0] taken_next;

  // Read engine
  logic        read_active;
  logic [PTR-1:0] read_address;
  logic [9:0]  read_remaining;
  logic [10:0] read_issued;         // words asked of the SDRAM, running count
  logic [10:0] read_returned;       // words pushed to the return FIFO, running count
  // READ_LATENCY counts from the pin registers. The READ passes the relay
  // before them, and the read data passes its relay and read_word after them.
  localparam int RETURN_DELAY = READ_LATENCY + 4;
  localparam int CAPTURE = 1 + RETURN_DELAY + BURST;
  logic [CAPTURE-1:0] capture;

  // BURST CHOICE
  logic [PTR-1:0] ring_used;
  logic [2:0]  write_offset;
  logic [3:0]  write_words_now;
  logic        write_possible_now;
  logic [2:0]  read_offset;
  logic [3:0]  read_words_now;
  logic        read_possible_now;
  logic [3:0]  write_words;
  logic        write_possible;
  logic [3:0]  read_words;
  logic        read_possible;
  (* keep *) logic start_write;     // command and spacing registers
  (* keep *) logic start_read;
  logic        engine_write;        // address and count registers
  logic        engine_read;
  logic        data_write;          // data phase registers
  logic        data_read;
  logic        start_refresh;
  logic [2:0]  write_allowed;       // every start term but the burst itself, one copy a group
  logic [2:0]  read_allowed;
  logic [1:0]  burst_bank;
  logic [PTR-1:0] burst_address;
  logic        column_now;

  assign ring_used = write_address - free_pointer;
  assign write_offset = write_address[2:0];
  assign read_offset = read_address[2:0];

  // BURST CHOICE PIPELINE
  // The next burst is chosen from state three cycles old. Bursts start at
  // least eight cycles apart, so the choice never predates the last start,
  // and data arriving, words popped or space freed meanwhile only make it
  // conservative.
  logic [RETURN_LOG2:0] fill_q;
  logic [RETURN_LOG2:0] reserved_q;
  logic [PTR-1:0]       used_q;
  logic [12:0]          read_base_q;      // return FIFO room less a burst, 504 - return_fill
  logic [10:0]          in_flight_q;
  logic [RETURN_LOG2:0] available_q;
  logic [RETURN_LOG2:0] available_next;
  logic [PTR-1:0]       write_next;       // addresses after the chosen burst
  logic [BURST-1:0]     write_upper;      // words up to the last wanted one of the chosen burst
  logic [BURST-1:0]     read_upper;
  logic [PTR-1:0]       read_next;
  logic [9:0]           read_left;
  logic                 read_ends;        // read_left is zero

  // Room is asked for a whole burst of eight, so the last seven words before
  // the free pointer may stay unused until the next acknowledge. The compares
  // are registered beside the values they test, the room compares as the
  // signs of single subtractions.
  logic available_any;
  logic room_eight;
  logic read_room_eight;
  logic [PTR:0] room_short;         // RING_WORDS - BURST - used_q, negative without room
  logic [12:0]  read_room_short;    // read_base_q - in_flight_q, negative without room

  // A burst either runs to the end of its group of eight or ends short of it,
  // so the next address is the next group or the same group with a larger
  // offset. Both are formed beside the choice, which only selects between
  // them, to keep the compares out of the address adders.
  logic write_fills;                // the rest of the group is written
  logic read_fills;
  // Words and offset added, and the sums less eight, negative when the burst
  // ends short. Each compare is the sign of a carry chain, so that it stays
  // two levels whatever the mapping does with the logic around it.
  logic [RETURN_LOG2+1:0] write_sum;
  logic [RETURN_LOG2+1:0] write_over;
  logic [2:0]  write_final;         // last wanted word of the chosen burst
  logic [10:0] read_sum;
  logic [10:0] read_over;
  logic [10:0] read_beyond;         // read_sum - 9, negative when the request ends with the burst
  logic [2:0]  read_final;
  logic [PTR-4:0] write_group_next;
  logic [PTR-4:0] read_group_next;

  assign write_sum = (RETURN_LOG2+2)'(available_q) + (RETURN_LOG2+2)'(write_offset);
  assign write_over = write_sum - (RETURN_LOG2+2)'(BURST);
  assign write_fills = !write_over[RETURN_LOG2+1];
  assign write_final = write_fills ? 3'd7 : 3'(write_sum[2:0] - 3'd1);
  assign write_words_now = write_fills ? 4'(BURST - write_offset) : available_q[3:0];
  assign write_possible_now = available_any && room_eight;
  assign read_sum = 11'(read_remaining) + 11'(read_offset);
  assign read_over = read_sum - 11'(BURST);
  assign read_beyond = read_sum - 11'(BURST + 1);
  assign read_fills = !read_over[10];
  assign read_final = read_fills ? 3'd7 : 3'(read_sum[2:0] - 3'd1);
  assign read_words_now = read_fills ? 4'(BURST - read_offset) : 4'(read_remaining);
  assign write_group_next = write_address[PTR-1:3] + 1'b1;
  assign read_group_next = read_address[PTR-1:3] + 1'b1;
  assign read_possible_now = read_active && read_room_eight;
  assign available_next = fill_q - reserved_q;
  assign room_short = {1'b0, PTR'(RING_WORDS - BURST)} - {1'b0, used_q};
  assign read_room_short = read_base_q - 13'(in_flight_q);

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      fill_q <= '0;
      reserved_q <= '0;
      used_q <= '0;
      read_base_q <= '0;
      in_flight_q <= '0;
      available_q <= '0;
      available_any <= 1'b0;
      room_eight <= 1'b0;
      read_room_eight <= 1'b0;
      write_words <= '0;
      write_possible <= 1'b0;
      read_words <= '0;
      read_possible <= 1'b0;
      write_next <= '0;
      read_next <= '0;
      write_upper <= '0;
      read_upper <= '0;
      read_left <= '0;
      read_ends <= 1'b1;
    end else begin
      fill_q <= block_fill;
      reserved_q <= chosen - taken;
      used_q <= ring_used;
      read_base_q <= 13'((1 << RETURN_LOG2) - BURST) - 13'(return_fill);
      in_flight_q <= read_issued - read_returned;
      available_q <= available_next;
      available_any <= available_next != '0;
      // The ring never holds more than RING_WORDS words, nor the return FIFO
      // and the reads in flight more than its 512, so neither difference wraps
      room_eight <= !room_short[PTR];
      read_room_eight <= !read_room_short[12];
      write_words <= write_words_now;
      write_possible <= write_possible_now && write_rst_n;
      read_words <= read_words_now;
      read_possible <= read_possible_now && read_rst_n;
      // Short of the group end, the words and the offset stay below eight
      write_next <= write_fills ? {write_group_next, 3'b000} : {write_address[PTR-1:3], write_sum[2:0]};
      write_upper <= BURST'('1) >> (3'd7 - write_final);
      read_upper <= BURST'('1) >> (3'd7 - read_final);
      read_next <= read_fills ? {read_group_next, 3'b000} : {read_address[PTR-1:3], read_sum[2:0]};
      read_left <= read_fills ? read_over[9:0] : '0;
      // read_left is zero exactly when the words and the offset add up to
      // eight or less
      read_ends <= read_beyond[10];
    end
  end

  // BURST START
  // The bus, spacing and bank terms are registered a clock ahead from the
  // next values of their own flags, so each start is one LUT after registers.
  // Each register group has its own copy of the decision to split the
  // clock enable fan-out.
  assign column_now = column_pipe[1];
  assign burst_address = write_possible ? write_address : read_address;
  assign burst_bank = burst_address[4:3];

  // write_go equals write_possible && write_rst_n, and read_go equals
  // read_possible && !write_possible && read_rst_n. Each is cleared by its
  // engine reset directly, so every start term is a two-input AND.
  logic write_go;
  logic read_go;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge sdram_clk or negedge write_rst_n) begin
    if (!write_rst_n) write_go <= 1'b0;
    else write_go <= write_possible_now;
  end

  always_ff @(posedge sdram_clk or negedge read_rst_n) begin
    if (!read_rst_n) read_go <= 1'b0;
    else read_go <= read_possible_now && !(write_possible_now && write_rst_n);
  end
  /* verilator lint_on SYNCASYNCNET */

  assign start_write = write_allowed[0] && write_go;
  assign start_read = read_allowed[0] && read_go;
  assign engine_write = write_allowed[1] && write_go;
  assign engine_read = read_allowed[1] && read_go;
  assign data_write = write_allowed[2] && write_go;
  assign data_read = read_allowed[2] && read_go;

  // The keep attributes hold these terms as nets of their own, so that the
  // LUT mapping cannot spread each register input over more levels
  logic refresh_due_next;
  (* keep *) logic burst_free_kept;
  (* keep *) logic refresh_free_kept;
  (* keep *) logic write_spaced_kept; // direction and bank spacing
  (* keep *) logic read_spaced_kept;
  (* keep *) logic start_any;

  assign start_any = start_write || start_read;

  // Terms as they will be in the next cycle if no burst starts in this one.
  // Each reads registers that equal the compares they stand for (ready_now,
  // gap_low, refresh_zero and the spacing bits of elapsed), so the burst
  // start enters only at the last LUT.
  assign refresh_due_next = (refresh_due || (ready_now && refresh_zero)) && !start_refresh;
  // A refresh start comes only with refresh_due, so refresh_due_next is low
  // exactly when neither refresh_due nor refresh_zero is set
  assign burst_free_kept = ready_now && gap_low && !column_pipe[0] && elapsed[ACT_TO_ACT - 1]
                           && !refresh_due && !refresh_zero;
  // ALL_IDLE spacing covers the ACTIVATE spacing
  assign refresh_free_kept = ready_now && gap_low && !start_refresh && !column_pipe[0]
                             && (refresh_due || refresh_zero) && elapsed[ALL_IDLE - 1];
  assign write_spaced_kept = (!last_read || elapsed[READ_TO_WRITE - 1])
                             && (write_address[4:3] != last_bank || elapsed[SAME_BANK - 1]);
  assign read_spaced_kept = read_address[4:3] != last_bank || elapsed[SAME_BANK - 1];

  // A count runs only while wait_done is low, and then it is one or more
  assign wait_margin = {1'b0, wait_count} - 17'd2;

  // Gap after REFRESH, and after MODE counted from a cycle before the mode
  // command is issued
  always_comb begin
    gap_next = gap - 3'(gap != '0);
    if (phase == INIT_MODE) gap_next = 3'(T_MRD + 1);
    if (start_refresh) gap_next = 3'(T_RFC - 1);
  end

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) start_refresh <= 1'b0;
    else start_refresh <= !start_any && refresh_free_kept;
  end

  // One block a copy, as the keep stops synthesis from merging separate
  // flip-flops but not the bits of one
  for (genvar k = 0; k < 3; k++) begin : g_allowed
    (* keep *) always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
      if (!sdram_rst_n) begin
        write_allowed[k] <= 1'b0;
        read_allowed[k] <= 1'b0;
      end else begin
        write_allowed[k] <= !start_any && burst_free_kept && write_spaced_kept;
        read_allowed[k] <= !start_any && burst_free_kept && read_spaced_kept;
      end
    end
  end

  // Masks of the wanted words, selected at the start like the burst address.
  // The data phase terms are kept as nets of their own, so that the mapping
  // cannot spread them over more levels.
  (* keep *) logic data_start;
  (* keep *) logic [BURST-1:0] burst_mask;
  (* keep *) logic [BURST-1:0] wanted_kept;   // wanted without a start
  (* keep *) logic write_first;                // a write burst wants its word 0
  (* keep *) logic wanted_more;                // the data phase goes on to a wanted word
  (* keep *) logic write_rewind;

  assign write_mask = (BURST'('1) << write_offset) & write_upper;
  assign read_mask = read_lower & read_upper;
  assign data_start = data_write || data_read;
  assign burst_mask = write_possible ? write_mask : read_mask;
  assign wanted_kept = data_active ? wanted >> 1 : wanted;

  // WRITE DATA
  // The data phase runs a clock ahead of the WRITE, so the FIFO output goes
  // into staged_word beside the FIFO and reaches dq_word as a plain wire.
  // A start with write_possible is a write.
  assign block_pop = data_wanted && block_valid;
  assign write_first = write_possible && write_offset == '0;
  assign wanted_more = data_active && !data_last && wanted[1];
  assign data_wanted_next = data_start ? write_first : wanted_more;
  assign taken_next = taken + (RETURN_LOG2+1)'(data_wanted);
  assign published_now = popped_end_valid ? popped_end : write_published;
  assign write_rewind = !write_rst_n || (data_last && (data_broken || (data_wanted && !block_pop)));

  // READ CAPTURE
  logic [31:0] read_relay;

  always_ff @(posedge sdram_clk) begin
    read_relay <= sd_dq_in;
    read_word <= read_relay;
  end

  assign return_push = capture[0] && read_rst_n;

  // COMMAND SEQUENCER
  logic [3:0]  command;               // {cs_n, ras_n, cas_n, we_n}
  logic [1:0]  command_bank;
  logic [11:0] command_address;
  logic [3:0]  dq_mask;
  logic [31:0] dq_word;
  logic        dq_drive;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      phase <= INIT_WAIT;
      ready_now <= 1'b0;
      phase_ready <= 1'b0;
      wait_count <= 16'(INIT_CYCLES);
      wait_done <= INIT_CYCLES == 0;
      init_refreshes <= '0;
      init_command <= CMD_NOP;
      init_address <= '0;
      init_load <= 1'b0;
      refresh_count <= '0;
      refresh_zero <= 1'b1;
      refresh_due <= 1'b0;
      elapsed <= '1;
      last_read <= 1'b0;
      last_bank <= '0;
      gap <= '0;
      gap_low <= 1'b1;
      column_pipe <= '0;
      column_read <= 1'b0;
      column_base <= '0;
      data_active <= 1'b0;
      data_now <= '0;
      wanted <= '0;
      data_base_now <= '0;
      data_broken <= 1'b0;
      data_wanted <= 1'b0;
      data_last <= 1'b0;
      staged_word <= '0;
      staged_mask <= 4'hF;
      staged_drive <= 1'b0;
      popped_end_valid <= 1'b0;
      popped_end <= '0;
      chosen <= '0;
      taken <= '0;
      write_address <= '0;
      write_published <= '0;
      ack_pointer <= '0;
      free_pointer <= '0;
      ack_valid <= 1'b0;
      ack_matches <= 1'b0;
      ack_synced <= 1'b0;
      ack_differs <= 1'b0;
      ack_moved <= '0;
      ack_seen <= '0;
      ack_offset <= '0;
      ack_span <= '0;
      ack_value <= '0;
      free_in_sdram <= '0;
      read_active <= 1'b0;
      read_address <= '0;
      read_lower <= '1;
      read_remaining <= '0;
      read_issued <= '0;
      read_returned <= '0;
      capture <= '0;
      command <= CMD_NOP;
      command_bank <= '0;
      command_address <= '0;
      dq_mask <= 4'hF;
      dq_word <= '0;
      dq_drive <= 1'b0;
    end else begin
      command <= init_command;
      init_command <= CMD_NOP;
      init_load <= 1'b0;
      phase_ready <= ready_now;
      column_pipe <= {column_pipe[0], 1'b0};

      // ACTIVATE spacing as a thermometer, shifted up every cycle
      elapsed <= start_any ? LONGEST'(1) : {elapsed[LONGEST-1:1], 1'b1};

      gap <= gap_next;
      gap_low <= gap_next <= 3'd1;

      // Refresh timer
      refresh_due <= refresh_due_next;
      if (ready_now) begin
        if (refresh_count == '0) refresh_count <= ($clog2(REFRESH_CYCLES+1))'(REFRESH_CYCLES - 1);
        else refresh_count <= refresh_count - 1'b1;
        refresh_zero <= refresh_count == '0 ? REFRESH_CYCLES == 1 : refresh_count == ($clog2(REFRESH_CYCLES+1))'(1);
      end

      // Acknowledge pointer, taken only inside the written part of the ring
      // The check takes two register stages and is skipped twice after each
      // update, so it is never applied against a pointer it did not see
      // After a reset of either side the sender's pointer is ignored until it
      // equals the kept one, which a restarted sender takes from ack_held.
      // Its reset value or a pointer into a ring that was reset would
      // otherwise pass the range check once the ring wraps or refills.
      // The compare is registered, so the pointer is taken a cycle later.
      ack_matches <= !ack_below[PTR] && !ack_above[PTR] && read_rst_n;
      if (!read_rst_n) ack_synced <= 1'b0;
      else if (ack_matches) ack_synced <= 1'b1;
      ack_seen <= ack_candidate;
      ack_offset <= ack_below[PTR-1:0];
      ack_span <= write_published - ack_pointer;
      ack_valid <= !ack_room[PTR] && ack_synced && read_rst_n;
      ack_value <= ack_seen;
      // The kept pointer does not move in the cycle before an update, so
      // ack_differs may compare with its value of that cycle
      ack_differs <= seen_below[PTR] || seen_above[PTR];
      ack_moved <= {ack_moved[0], ack_update && ack_differs};
      if (ack_update) ack_pointer <= ack_value;

      // A pointer that the sender flags as ahead of its send pointer is kept
      // at once but frees no words while the flag is up, because a fill under
      // way in the sender may still read them. Values arrive in order, so
      // once the newest comes without the flag, every pointer kept before it
      // may free its words.
      if (!ack_in_sdram[24]) free_pointer <= ack_pointer;

      free_in_sdram <= 24'(PTR'(RING_WORDS) - used_q);

      // Initialisation
      unique case (phase)
        INIT_WAIT: begin
          if (wait_done) begin
            phase <= INIT_PRECHARGE;
          end else begin
            wait_count <= wait_count - 1'b1;
            wait_done <= wait_margin[16];
          end
        end
        INIT_PRECHARGE: begin
          init_command <= CMD_PRECHARGE;
          init_address <= 12'h400;
          init_load <= 1'b1;
          wait_count <= 16'(T_RP - 1);
          wait_done <= T_RP == 1;
          phase <= INIT_REFRESH;
        end
        INIT_REFRESH: begin
          if (!wait_done) begin
            wait_count <= wait_count - 1'b1;
            wait_done <= wait_margin[16];
          end else if (init_refreshes == 4'(INIT_REFRESHES)) phase <= INIT_MODE;
          else begin
            init_command <= CMD_REFRESH;
            init_refreshes <= init_refreshes + 1'b1;
            wait_count <= 16'(T_RFC - 1);
            wait_done <= T_RFC == 1;
          end
        end
        INIT_MODE: begin
          init_command <= CMD_MODE;
          init_address <= MODE_WORD;
          init_load <= 1'b1;
          phase <= READY;
          ready_now <= 1'b1;
        end
        default: ;
      endcase

      if (init_load) begin
        command_bank <= '0;
        command_address <= init_address;
      end

      // Refresh and ACTIVATE, never in the same clock
      if (start_refresh) command <= CMD_REFRESH;

      if (start_write || start_read) begin
        command <= CMD_ACTIVE;
        command_bank <= burst_bank;
        command_address <= 12'(burst_address[RING_LOG2-1:0] >> 11);
        last_read <= start_read;
        last_bank <= burst_bank;
        column_pipe <= 2'b01;
        column_read <= start_read;
        column_base <= {burst_address[PTR-1:3], 3'b000};
      end

      if (engine_write) write_address <= write_next;

      if (engine_read) begin
        read_address <= read_next;
        read_lower <= BURST'('1) << read_next[2:0];
        read_remaining <= read_left;
        if (read_ends) read_active <= 1'b0;
      end

      // Column command with auto precharge
      if (column_now) begin
        command <= column_read ? CMD_READ : CMD_WRITE;
        command_address <= {1'b0, 1'b1, 1'b0, column_base[10:5], 3'b000};
      end

      // Write data, popped a clock before it reaches dq_word with the WRITE
      if (engine_write) chosen <= chosen + (RETURN_LOG2+1)'(write_words);
      taken <= taken_next;
      data_wanted <= data_wanted_next;
      data_last <= !data_start && data_active && data_now == 3'd6;
      staged_drive <= data_active;
      if (data_active) begin
        staged_word <= block_word;
        staged_mask <= block_pop ? 4'h0 : 4'hF;
        if (data_wanted && !block_pop) data_broken <= 1'b1;
        data_now <= data_now + 1'b1;
        if (data_now == 3'd7) data_active <= 1'b0;
      end

      dq_drive <= staged_drive;
      dq_mask <= 4'h0;
      if (staged_drive) begin
        dq_word <= staged_word;
        dq_mask <= staged_mask;
      end

      // The block FIFO's EBR output goes straight into registers, so a block
      // end is published a cycle after its last word left the FIFO
      popped_end_valid <= block_pop && block_word_last;
      popped_end <= data_base_now + PTR'(data_now) + 1'b1;
      write_published <= published_now;

      // Burst words and data phase, loaded with the ACTIVATE. The last word
      // of the burst before may still be under way.
      wanted <= data_start ? burst_mask : wanted_kept;
      if (data_start) begin
        data_active <= data_write;
        data_now <= '0;
        data_base_now <= {burst_address[PTR-1:3], 3'b000};
        data_broken <= 1'b0;
      end

      // A block cut short by a core-side reset is written again from its start
      if (write_rewind) begin
        write_address <= published_now;
        chosen <= taken_next;
      end

      // Read requests
      if (!read_active && request_valid && read_rst_n) begin
        read_active <= request_len != '0;
        read_address <= PTR'(request_addr[RING_LOG2-1:0]);
        read_lower <= BURST'('1) << request_addr[2:0];
        read_remaining <= request_len;
      end

      // Capture schedule, one bit per word in read_word
      capture <= capture >> 1;
      if (column_now && column_read) begin
        for (int p = 0; p < BURST; p++)
          if (wanted[p]) capture[RETURN_DELAY + p] <= 1'b1;
      end
      if (engine_read) read_issued <= read_issued + 11'(read_words);
      if (return_push) read_returned <= read_returned + 1'b1;

      if (!read_rst_n) begin
        read_active <= 1'b0;
        capture <= '0;
        read_issued <= '0;
        read_returned <= '0;
      end
    end
  end

  assign request_pop = !read_active && read_rst_n;

  // REGISTER WINDOW
  // The window reads controller registers and the two terms below, and
  // drives nothing back into the controller.
  logic reserve_busy_sync;
  logic refused_toggle_sync;

  sync_bits #(.WIDTH(1)) sync_reserve_busy (
    .clk(sdram_clk), .rst_n(sdram_rst_n), .d(reserve_busy), .q(reserve_busy_sync)
  );

  sync_bits #(.WIDTH(1)) sync_refused_toggle (
    .clk(sdram_clk), .rst_n(sdram_rst_n), .d(refused_reserve_toggle), .q(refused_toggle_sync)
  );

  buffer_registers #(.RING_LOG2(RING_LOG2)) registers (
    .clk(sdram_clk), .rst_n(sdram_rst_n),
    .reg_req, .reg_addr, .reg_write, .reg_ack, .reg_rdata, .reg_error,
    .initialised(phase_ready), .write_pointer(write_published), .ack_pointer,
    .request_taken(request_valid && request_pop), .request_addr(request_addr[RING_LOG2-1:0]),
    .request_len, .block_written(popped_end_valid),
    .block_waiting(available_any && !room_eight),
    .reserve_busy(reserve_busy_sync), .refused_toggle(refused_toggle_sync)
  );

  // RELAY AND PIN REGISTERS
  // The command pins and the data pins sit at opposite ends of the top edge.
  // Every bit passes a relay register and a pin register with no logic
  // between, so the command register stays with the controller and no
  // memory_clk path with logic in it has to cross the pin row.
  logic [3:0]  relay_command;
  logic [1:0]  relay_bank;
  logic [11:0] relay_address;
  logic [3:0]  relay_mask;
  logic [31:0] relay_word;
  logic        relay_drive;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      relay_command <= CMD_NOP;
      relay_bank <= '0;
      relay_address <= '0;
      relay_mask <= 4'hF;
      relay_word <= '0;
      relay_drive <= 1'b0;
      sd_cke <= 1'b1;
      {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= CMD_NOP;
      sd_ba <= '0;
      sd_a <= '0;
      sd_dqm <= 4'hF;
      sd_dq_out <= '0;
      sd_dq_oe <= 1'b0;
    end else begin
      relay_command <= command;
      relay_bank <= command_bank;
      relay_address <= command_address;
      relay_mask <= dq_mask;
      relay_word <= dq_word;
      relay_drive <= dq_drive;
      sd_cke <= 1'b1;
      {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= relay_command;
      sd_ba <= relay_bank;
      sd_a <= relay_address;
      sd_dqm <= relay_mask;
      sd_dq_out <= relay_word;
      sd_dq_oe <= relay_drive;
    end
  end

`ifndef SYNTHESIS
  // CHECKS OF THE REGISTERED TERMS
  // Each registered term must equal the compare it replaces. since_active
  // counts cycles from the last ACTIVATE and saturates at 15.
  // room_q and read_room_q are the room counts as registered before their
  // compares were.
  logic [3:0]           since_active;
  logic                 bus_free;
  logic [PTR-1:0]       room_q;
  logic [RETURN_LOG2:0] return_fill_q;
  logic [11:0]          read_room_q;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      since_active <= '1;
      room_q <= '0;
      return_fill_q <= '0;
      read_room_q <= '0;
    end else begin
      if (start_any) since_active <= 4'd1;
      else if (since_active != '1) since_active <= since_active + 1'b1;
      room_q <= PTR'(RING_WORDS) - used_q;
      return_fill_q <= return_fill;
      read_room_q <= 12'(1 << RETURN_LOG2) - 12'(return_fill_q) - 12'(in_flight_q);
    end
  end

  assign bus_free = phase_ready && gap == '0 && !column_now && since_active >= 4'(ACT_TO_ACT);

  /* verilator lint_off SYNCASYNCNET */
  for (genvar k = 1; k <= LONGEST; k++) begin : g_elapsed_check
    assert property (@(posedge sdram_clk) disable iff (!sdram_rst_n) elapsed[k] == (since_active >= 4'(k)))
      else $error("elapsed[%0d] differs from the cycles since the last ACTIVATE", k);
  end
  assert property (@(posedge sdram_clk) disable iff (!sdram_rst_n)
                   ready_now == (phase == READY) && gap_low == (gap <= 3'd1) && refresh_zero == (refresh_count == '0))
    else $error("phase, gap or refresh flags differ from their compares");
  assert property (@(posedge sdram_clk) disable iff (!sdram_rst_n)
                   available_any == (available_q != '0) && read_ends == (read_left == '0))
    else $error("burst choice flags differ from their compares");
  assert property (@(posedge sdram_clk) disable iff (!sdram_rst_n)
                   room_eight == (room_q >= PTR'(BURST)) && read_room_eight == (read_room_q >= 12'(BURST)))
    else $error("room flags differ from the room compares");
  assert property (@(posedge sdram_clk) disable iff (!sdram_rst_n) ack_update |-> ack_differs == (ack_value != ack_pointer))
    else $error("ack_differs differs from the pointer compare");
  assert property (@(posedge sdram_clk) disable iff (!sdram_rst_n)
                   write_go == (write_possible && write_rst_n) && read_go == (read_possible && !write_possible && read_rst_n))
    else $error("write_go or read_go differs from the burst choice");
  assert property (@(posedge sdram_clk) disable iff (!sdram_rst_n)
                   read_lower == BURST'('1) << read_offset)
    else $error("read_lower differs from the read offset");
  assert property (@(posedge sdram_clk) disable iff (!sdram_rst_n) !wait_done |-> wait_count != '0)
    else $error("wait count runs out before wait_done");
  assert property (@(posedge sdram_clk) disable iff (!sdram_rst_n)
                   data_wanted == (data_active && wanted[0]) && data_last == (data_active && data_now == 3'd7))
    else $error("data phase flags differ from the data phase");
  assert property (@(posedge sdram_clk) disable iff (!sdram_rst_n)
                   start_refresh == (bus_free && refresh_due && since_active >= 4'(ALL_IDLE)))
    else $error("start_refresh differs from the refresh terms");
  assert property (@(posedge sdram_clk) disable iff (!sdram_rst_n)
                   write_allowed == {3{bus_free && !refresh_due && (!last_read || since_active >= 4'(READ_TO_WRITE))
                                       && ($past(write_address[4:3] != last_bank) || since_active >= 4'(SAME_BANK))}})
    else $error("write_allowed differs from the start terms");
  assert property (@(posedge sdram_clk) disable iff (!sdram_rst_n)
                   read_allowed == {3{bus_free && !refresh_due
                                      && ($past(read_address[4:3] != last_bank) || since_active >= 4'(SAME_BANK))}})
    else $error("read_allowed differs from the start terms");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
