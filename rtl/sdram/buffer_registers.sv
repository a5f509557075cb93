// Register window of the buffer manager: ring pointers, fill, busy and wait times, counters.
module buffer_registers #(
  parameter int RING_LOG2 = 23,
  parameter int PTR = RING_LOG2 + 1,
  parameter int CLOCKS_PER_US = 100
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 reg_req,
  input  logic [7:0]           reg_addr,
  input  logic                 reg_write,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  output logic                 reg_error,

  input  logic                 initialised,
  input  logic [PTR-1:0]       write_pointer,   // end of the last whole block written
  input  logic [PTR-1:0]       ack_pointer,
  input  logic                 request_taken,
  input  logic [RING_LOG2-1:0] request_addr,
  input  logic [9:0]           request_len,
  input  logic                 block_written,
  input  logic                 block_waiting,
  input  logic                 reserve_busy,    // synchronized
  input  logic                 refused_toggle   // synchronized
);

  // ADDRESS MAP
  localparam logic [7:0] BUFFER_STATUS = 8'h00;
  localparam logic [7:0] WRITE_POINTER = 8'h01;
  localparam logic [7:0] SEND_POINTER = 8'h02;
  localparam logic [7:0] ACK_POINTER = 8'h03;
  localparam logic [7:0] RING_FILL = 8'h04;
  localparam logic [7:0] RING_PEAK = 8'h05;
  localparam logic [7:0] BUSY_TIME = 8'h06;
  localparam logic [7:0] WAIT_TIME = 8'h07;
  localparam logic [7:0] BLOCKS_WRITTEN = 8'h08;
  localparam logic [7:0] READ_REQUESTS = 8'h09;
  localparam logic [7:0] REFUSED_TRIGGERS = 8'h0A;
  localparam logic [7:0] BUFFER_CLEAR = 8'h0F;
  localparam int READABLE = 11;
  localparam int PRESCALE = $clog2(CLOCKS_PER_US);

  logic clear;

  // TAPS
  // Every signal taken from the controller enters a register here first, so
  // the window only adds a load to each controller net it reads.
  logic                 ready_q;
  logic [PTR-1:0]       write_q;
  logic [PTR-1:0]       ack_q;
  logic                 taken_q;
  logic [RING_LOG2-1:0] request_base;
  logic [9:0]           request_length;
  logic                 block_q;
  logic                 waiting_q;
  logic                 toggle_last;
  logic [2:0]           armed;          // toggle_last follows a settled synchronizer
  logic                 refused_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      write_q <= '0;
      ack_q <= '0;
      taken_q <= 1'b0;
      request_base <= '0;
      request_length <= '0;
      block_q <= 1'b0;
      waiting_q <= 1'b0;
      toggle_last <= 1'b0;
      armed <= '0;
      refused_q <= 1'b0;
    end else begin
      ready_q <= initialised;
      write_q <= write_pointer;
      ack_q <= ack_pointer;
      taken_q <= request_taken;
      if (request_taken) begin
        request_base <= request_addr;
        request_length <= request_len;
      end
      block_q <= block_written;
      waiting_q <= block_waiting;
      toggle_last <= refused_toggle;
      armed <= {armed[1:0], 1'b1};
      refused_q <= armed[2] && refused_toggle != toggle_last;
    end
  end

  // POINTERS AND FILL
  // A request carries no wrap bit. Its end lies at or behind the write
  // pointer, so the wrap bit is the write pointer's, flipped when the end's
  // ring address is ahead of the write pointer's.
  logic                 empty;
  logic [PTR-1:0]       fill;
  logic [PTR-1:0]       peak;
  logic                 end_pending;
  logic [RING_LOG2-1:0] request_end;
  logic [PTR-1:0]       send_pointer;
  logic [PTR:0]         peak_margin;   // peak - fill, negative when fill is higher
  logic [RING_LOG2:0]   end_margin;    // write pointer - request end, negative when the end is ahead
  logic [PTR:0]         write_ahead;   // ack_q - write_q, negative when the ring holds words
  logic [PTR:0]         ack_ahead;     // write_q - ack_q

  // The compares are written as subtractions, so that each is one carry
  // chain rather than a tree of LUTs
  assign peak_margin = {1'b0, peak} - {1'b0, fill};
  assign end_margin = {1'b0, write_q[RING_LOG2-1:0]} - {1'b0, request_end};
  assign write_ahead = {1'b0, ack_q} - {1'b0, write_q};
  assign ack_ahead = {1'b0, write_q} - {1'b0, ack_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty <= 1'b1;
      fill <= '0;
      peak <= '0;
      end_pending <= 1'b0;
      request_end <= '0;
      send_pointer <= '0;
    end else begin
      empty <= !write_ahead[PTR] && !ack_ahead[PTR];
      fill <= ack_ahead[PTR-1:0];
      if (clear || peak_margin[PTR]) peak <= fill;
      end_pending <= taken_q;
      if (taken_q) request_end <= request_base + RING_LOG2'(request_length);
      if (end_pending)
        send_pointer <= {write_q[PTR-1] ^ end_margin[RING_LOG2], request_end};
    end
  end

  // TIME COUNTERS
  // Each counts clocks with its condition high and steps once per hundred,
  // so the microseconds are exact to one and the counts saturate.
  logic [PRESCALE-1:0] busy_clocks;
  logic [PRESCALE-1:0] wait_clocks;
  logic                busy_step;
  logic                wait_step;
  logic [31:0]         busy_time;
  logic [31:0]         wait_time;
  logic [32:0]         busy_time_next;   // carry set when busy_time is saturated
  logic [32:0]         wait_time_next;

  assign busy_time_next = {1'b0, busy_time} + 1'b1;
  assign wait_time_next = {1'b0, wait_time} + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {busy_clocks, wait_clocks, busy_step, wait_step, busy_time, wait_time} <= '0;
    end else if (clear) begin
      {busy_clocks, wait_clocks, busy_step, wait_step, busy_time, wait_time} <= '0;
    end else begin
      busy_step <= 1'b0;
      wait_step <= 1'b0;
      if (reserve_busy) begin
        busy_clocks <= busy_clocks == PRESCALE'(CLOCKS_PER_US - 1) ? '0 : busy_clocks + 1'b1;
        busy_step <= busy_clocks == PRESCALE'(CLOCKS_PER_US - 1);
      end
      if (waiting_q) begin
        wait_clocks <= wait_clocks == PRESCALE'(CLOCKS_PER_US - 1) ? '0 : wait_clocks + 1'b1;
        wait_step <= wait_clocks == PRESCALE'(CLOCKS_PER_US - 1);
      end
      if (busy_step && !busy_time_next[32]) busy_time <= busy_time_next[31:0];
      if (wait_step && !wait_time_next[32]) wait_time <= wait_time_next[31:0];
    end
  end

  // EVENT COUNTERS
  logic [31:0] blocks_written;
  logic [31:0] read_requests;
  logic [31:0] refused_triggers;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {blocks_written, read_requests, refused_triggers} <= '0;
    end else if (clear) begin
      {blocks_written, read_requests, refused_triggers} <= '0;
    end else begin
      if (block_q) blocks_written <= blocks_written + 1'b1;
      if (taken_q) read_requests <= read_requests + 1'b1;
      if (refused_q) refused_triggers <= refused_triggers + 1'b1;
    end
  end

  // READ DATA
  // One-hot selects are decoded a cycle before the multiplexer, which is an
  // AND-OR of registers into reg_rdata.
  logic [READABLE-1:0][31:0] values;
  logic [READABLE-1:0]       select;
  logic [31:0]               read_value;

  assign values[BUFFER_STATUS] = {29'd0, reserve_busy, empty, ready_q};
  assign values[WRITE_POINTER] = 32'(write_q);
  assign values[SEND_POINTER] = 32'(send_pointer);
  assign values[ACK_POINTER] = 32'(ack_q);
  assign values[RING_FILL] = 32'(fill);
  assign values[RING_PEAK] = 32'(peak);
  assign values[BUSY_TIME] = busy_time;
  assign values[WAIT_TIME] = wait_time;
  assign values[BLOCKS_WRITTEN] = blocks_written;
  assign values[READ_REQUESTS] = read_requests;
  assign values[REFUSED_TRIGGERS] = refused_triggers;

  always_comb begin
    read_value = '0;
    for (int i = 0; i < READABLE; i++) read_value |= select[i] ? values[i] : '0;
  end

  // ACCESS SEQUENCE
  typedef enum logic [1:0] {IDLE, DECODE, ANSWER} state_t;

  state_t     state;
  logic [7:0] address;
  logic       write;
  logic       error;
  logic       clear_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      address <= '0;
      write <= 1'b0;
      error <= 1'b0;
      clear_write <= 1'b0;
      select <= '0;
      clear <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      clear <= 1'b0;

      unique case (state)
        IDLE: begin
          if (reg_req) begin
            address <= reg_addr;
            write <= reg_write;
            state <= DECODE;
          end
        end

        DECODE: begin
          for (int i = 0; i < READABLE; i++) select[i] <= !write && address == 8'(i);
          clear_write <= write && address == BUFFER_CLEAR;
          error <= write ? address != BUFFER_CLEAR : address >= 8'(READABLE);
          state <= ANSWER;
        end

        ANSWER: begin
          reg_rdata <= read_value;
          reg_error <= error;
          reg_ack <= 1'b1;
          clear <= clear_write;
          select <= '0;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
