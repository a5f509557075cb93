// Register request engine: runs the operations of a request in order and keeps a replay cache.
module eth_register_engine
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_valid,
  input  logic [31:0] peer_ip,
  input  logic [15:0] peer_port,
  input  logic [31:0] request_sequence,
  input  logic [5:0]  request_count,
  input  logic        request_write,
  input  logic [8:0]  request_address,
  input  logic [7:0]  request_data,
  output logic        busy,

  input  logic        bus_up,
  output logic        bus_start,
  output logic [56:0] bus_request,       // {address, write, write data}
  input  logic        bus_busy,
  input  logic        bus_done,
  input  logic [32:0] bus_response,      // {error, read data}

  output logic        reply_pending,
  output logic [15:0] reply_port,
  output logic [8:0]  reply_base,
  output logic [8:0]  reply_bytes,
  input  logic        reply_done,
  input  logic [8:0]  reply_read_address,
  output logic [31:0] reply_read_data,

  output logic        count_executed,
  output logic        count_replayed
);

  typedef enum logic [3:0] {
    IDLE, LOOKUP, CHOOSE, HEADER, SEQUENCE, SOURCE_IP, SOURCE_PORT, FETCH, ISSUE, WAIT, RESULT, DATA,
    SEND
  } state_t;

  localparam int SOURCES = 4;

  // REQUEST BUFFER
  logic [8:0] fetch_address;
  logic [7:0] fetch_byte;

  // The parser is held while the engine is busy, so no frame writes here
  // while a request is read.
  ram_sdp_outreg #(.WIDTH(8), .DEPTH(512)) request_buffer (
    .wclk(clk), .wen(request_write), .waddr(request_address), .wdata(request_data),
    .rclk(clk), .ren(1'b1), .raddr(fetch_address), .oce(1'b1), .rdata(fetch_byte)
  );

  // REPLY CACHE
  // Each source owns 128 words of the cache, enough for the 66-word reply of
  // a full request, and its last reply is sent again for a repeated sequence.
  // Word 0 holds the reply header with the count, word 1 the sequence
  // number, and words 126 and 127 the source's UDP port and IP address.
  logic [SOURCES-1:0]  cache_valid;
  logic [1:0]          victim;
  logic                cache_write;
  logic [8:0]          cache_address;
  logic [31:0]         cache_data;
  logic [8:0]          cache_read_address;
  logic [8:0]          lookup_address;

  // The state only names the word to write, and the data register picks it
  // a cycle later from the one-hot kind, which keeps the state decode and
  // the six-way select apart.
  logic                write_pending;
  logic [8:0]          write_address;
  logic [5:0]          write_kind;      // header, sequence, IP, port, operation, result

  // No read that is used meets a write to the same word, because the cache
  // is written only between the lookup and the reply. Words leave the
  // block's output register two cycles after their address.
  ram_sdp_outreg #(.WIDTH(32), .DEPTH(512)) reply_cache (
    .wclk(clk), .wen(cache_write), .waddr(cache_address), .wdata(cache_data),
    .rclk(clk), .ren(1'b1), .raddr(cache_read_address), .oce(1'b1), .rdata(reply_read_data)
  );

  // LOOKUP
  // The four entries are read one word per cycle: IP address, port, sequence
  // and header. Each word is compared in halves as it is registered, and the
  // entry is decided on its header word.
  logic [4:0]  lookup_step;
  logic        lookup_last;             // lookup_step == 18
  logic [3:0]  word_step [3];
  logic [2:0]  word_valid;
  logic [5:0]  cache_word;              // count field of the word
  logic        source_equal;
  logic [1:0]  ip_equal;                // halves of the word against peer_ip
  logic        port_equal;
  logic [1:0]  sequence_halves_equal;
  logic        sequence_equal;
  logic        hit;
  logic        hit_sequence;
  logic [1:0]  hit_source;
  logic [5:0]  hit_count;
  logic        free;
  logic [1:0]  free_source;

  always_comb begin
    case (lookup_step[1:0])
      2'd0: lookup_address = {lookup_step[3:2], 7'd127};
      2'd1: lookup_address = {lookup_step[3:2], 7'd126};
      2'd2: lookup_address = {lookup_step[3:2], 7'd1};
      default: lookup_address = {lookup_step[3:2], 7'd0};
    endcase
  end

  always_comb begin
    free = 1'b0;
    free_source = '0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (!cache_valid[i]) begin
        free = 1'b1;
        free_source = 2'(i);
      end
    end
  end

  // OPERATIONS
  state_t      state;
  logic [1:0]  source;
  logic [31:0] sequence_number;
  logic [5:0]  count;
  logic [5:0]  operation;
  logic        operation_last;
  logic [3:0]  fetch_step;
  logic        fetch_last;              // fetch_step == 9
  logic [63:0] operation_word;
  logic        known;                   // operation code 01 or 02
  logic        operation_write;         // operation code 02
  logic        issuing;                 // state == ISSUE
  logic        waiting;                 // state == WAIT
  logic        looking;                 // state == LOOKUP
  logic        error;
  logic [31:0] result;

  // The frame builder reads a reply only while the engine sends it.
  assign cache_read_address = reply_pending ? reply_read_address : lookup_address;

  // The parser holds the requester's address while the engine is busy.
  assign reply_port = peer_port;
  assign reply_base = {source, 7'd0};
  // The start and the 57-bit request load of the crossing are enabled from
  // registers only. The code flags are decoded from the byte that is about
  // to become the code, and ISSUE and WAIT have their own flags.
  assign bus_request = {operation_word[55:32], operation_write, operation_word[31:0]};
  assign bus_start = issuing && bus_up && !bus_busy && known;
  assign fetch_address = 9'd50 + {operation[4:0], 3'd0} + 9'(fetch_step[2:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      source <= '0;
      sequence_number <= '0;
      count <= '0;
      operation <= '0;
      operation_last <= 1'b0;
      fetch_step <= '0;
      operation_word <= '0;
      known <= 1'b0;
      operation_write <= 1'b0;
      issuing <= 1'b0;
      waiting <= 1'b0;
      looking <= 1'b0;
      busy <= 1'b0;
      error <= 1'b0;
      result <= '0;
      victim <= '0;
      cache_write <= 1'b0;
      cache_address <= '0;
      cache_data <= '0;
      write_pending <= 1'b0;
      write_address <= '0;
      write_kind <= '0;
      cache_valid <= '0;
      lookup_step <= '0;
      lookup_last <= 1'b0;
      fetch_last <= 1'b0;
      word_valid <= '0;
      for (int i = 0; i < 3; i++) word_step[i] <= '0;
      cache_word <= '0;
      source_equal <= 1'b0;
      ip_equal <= '0;
      port_equal <= 1'b0;
      sequence_halves_equal <= '0;
      sequence_equal <= 1'b0;
      hit <= 1'b0;
      hit_sequence <= 1'b0;
      hit_source <= '0;
      hit_count <= '0;
      count_executed <= 1'b0;
      count_replayed <= 1'b0;
      reply_pending <= 1'b0;
      reply_bytes <= '0;
    end else begin
      count_executed <= 1'b0;
      count_replayed <= 1'b0;
      reply_bytes <= {count, 3'd0} + 9'd8;

      // The step counters move only in their own states and restart from
      // zero, so the flags of their last step are compared a cycle early.
      lookup_last <= lookup_step == 5'd17;
      fetch_last <= fetch_step == 4'd8;

      // Cache write, a cycle behind its state
      write_pending <= 1'b0;
      write_kind <= '0;
      cache_write <= write_pending;
      cache_address <= write_address;
      cache_data <= ({32{write_kind[0]}} & {MAGIC, TYPE_REPLY, 2'b00, count})
                  | ({32{write_kind[1]}} & sequence_number)
                  | ({32{write_kind[2]}} & peer_ip)
                  | ({32{write_kind[3]}} & {16'd0, reply_port})
                  | ({32{write_kind[4]}} & {operation_word[63:56] | {error, 7'd0}, operation_word[55:32]})
                  | ({32{write_kind[5]}} & result);

      // Lookup pipeline: address, read latch, output register, registered word
      word_valid <= {word_valid[1:0], looking && !lookup_step[4]};
      word_step[0] <= lookup_step[3:0];
      word_step[1] <= word_step[0];
      word_step[2] <= word_step[1];
      cache_word <= reply_read_data[5:0];
      ip_equal <= {reply_read_data[31:16] == peer_ip[31:16], reply_read_data[15:0] == peer_ip[15:0]};
      port_equal <= reply_read_data[15:0] == peer_port;
      sequence_halves_equal <= {reply_read_data[31:16] == sequence_number[31:16],
                                reply_read_data[15:0] == sequence_number[15:0]};
      if (word_valid[2]) begin
        case (word_step[2][1:0])
          2'd0: source_equal <= &ip_equal;
          2'd1: source_equal <= source_equal && port_equal;
          2'd2: sequence_equal <= &sequence_halves_equal;
          default:
            if (!hit && cache_valid[word_step[2][3:2]] && source_equal) begin
              hit <= 1'b1;
              hit_sequence <= sequence_equal;
              hit_source <= word_step[2][3:2];
              hit_count <= cache_word[5:0];
            end
        endcase
      end

      // Result of the bus access
      if (issuing && (!known || !bus_up)) begin
        error <= 1'b1;
        result <= '0;
      end
      if (waiting && bus_done) begin
        error <= bus_response[32];
        result <= operation_write ? operation_word[31:0] : bus_response[31:0];
      end else if (waiting && !bus_up) begin
        error <= 1'b1;
        result <= '0;
      end

      case (state)
        IDLE: if (request_valid) begin
          sequence_number <= request_sequence;
          count <= request_count;
          lookup_step <= '0;
          hit <= 1'b0;
          looking <= 1'b1;
          busy <= 1'b1;
          state <= LOOKUP;
        end

        // Sixteen reads, then three cycles until the last word is decided
        LOOKUP: begin
          lookup_step <= lookup_step + 1'b1;
          if (lookup_last) begin
            looking <= 1'b0;
            state <= CHOOSE;
          end
        end

        CHOOSE: begin
          if (hit && hit_sequence) begin
            source <= hit_source;
            count <= hit_count;
            count_replayed <= 1'b1;
            reply_pending <= 1'b1;
            state <= SEND;
          end else begin
            source <= hit ? hit_source : free ? free_source : victim;
            if (!hit && !free) victim <= victim + 1'b1;
            state <= HEADER;
          end
        end

        HEADER: begin
          cache_valid[source] <= 1'b1;
          write_pending <= 1'b1;
          write_address <= {source, 7'd0};
          write_kind <= 6'b000001;
          state <= SEQUENCE;
        end

        SEQUENCE: begin
          write_pending <= 1'b1;
          write_address <= {source, 7'd1};
          write_kind <= 6'b000010;
          state <= SOURCE_IP;
        end

        SOURCE_IP: begin
          write_pending <= 1'b1;
          write_address <= {source, 7'd127};
          write_kind <= 6'b000100;
          state <= SOURCE_PORT;
        end

        SOURCE_PORT: begin
          write_pending <= 1'b1;
          write_address <= {source, 7'd126};
          write_kind <= 6'b001000;
          operation <= '0;
          fetch_step <= '0;
          state <= FETCH;
        end

        // Eight byte reads, each landing two cycles after its address.
        FETCH: begin
          fetch_step <= fetch_step + 1'b1;
          if (fetch_step >= 4'd2) begin
            operation_word <= {operation_word[55:0], fetch_byte};
            known <= operation_word[55:48] == 8'h01 || operation_word[55:48] == 8'h02;
            operation_write <= operation_word[55:48] == 8'h02;
          end
          if (fetch_last) begin
            issuing <= 1'b1;
            state <= ISSUE;
          end
        end

        ISSUE: begin
          if (!known || !bus_up) begin
            issuing <= 1'b0;
            state <= RESULT;
          end else if (bus_start) begin
            issuing <= 1'b0;
            waiting <= 1'b1;
            state <= WAIT;
          end
        end

        WAIT: if (bus_done || !bus_up) begin
          waiting <= 1'b0;
          state <= RESULT;
        end

        RESULT: begin
          operation_last <= operation + 1'b1 == count;
          write_pending <= 1'b1;
          write_address <= {source, operation, 1'b0} + 9'd2;
          write_kind <= 6'b010000;
          state <= DATA;
        end

        DATA: begin
          write_pending <= 1'b1;
          write_address <= {source, operation, 1'b1} + 9'd2;
          write_kind <= 6'b100000;
          operation <= operation + 1'b1;
          fetch_step <= '0;
          error <= 1'b0;
          if (operation_last) begin
            count_executed <= 1'b1;
            reply_pending <= 1'b1;
            state <= SEND;
          end else begin
            state <= FETCH;
          end
        end

        SEND: if (reply_done) begin
          reply_pending <= 1'b0;
          busy <= 1'b0;
          state <= IDLE;
        end

        default: begin
          looking <= 1'b0;
          busy <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
                   issuing == (state == ISSUE) && waiting == (state == WAIT)
                   && looking == (state == LOOKUP) && busy == (state != IDLE)
                   && known == (operation_word[63:56] == 8'h01 || operation_word[63:56] == 8'h02)
                   && operation_write == (operation_word[63:56] == 8'h02))
    else $error("engine flags differ from the state or the operation code");
  assert property (@(posedge clk) disable iff (!rst_n)
                   (state != LOOKUP || lookup_last == (lookup_step == 5'd18))
                   && (state != FETCH || fetch_last == (fetch_step == 4'd9)))
    else $error("engine last-step flags differ from the step counters");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
