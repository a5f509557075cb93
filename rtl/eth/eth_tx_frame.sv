// Transmit frame builder: ARP replies, register replies and record datagrams, one at a time.
module eth_tx_frame
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,
  input  logic [15:0] record_port,
  input  logic [15:0] register_port,

  input  logic [47:0] peer_mac,          // ARP and register replies
  input  logic [31:0] peer_ip,

  input  logic        arp_pending,
  output logic        arp_done,

  input  logic        reply_pending,
  input  logic [15:0] reply_port,
  input  logic [8:0]  reply_base,        // word address of the reply in the cache
  input  logic [8:0]  reply_bytes,
  output logic        reply_done,
  output logic [8:0]  reply_read_address,
  input  logic [31:0] reply_read_data,

  input  logic        record_pending,
  input  logic [47:0] record_mac,
  input  logic [31:0] record_ip,
  input  logic [15:0] record_host_port,
  input  logic [9:0]  record_base,       // word address of the datagram in the prefetch buffer
  input  logic [8:0]  record_words,
  input  logic [31:0] record_session,
  input  logic [47:0] record_offset,
  input  logic        record_resend,
  output logic        record_done,
  output logic        record_busy,       // a datagram is taken or on the wire
  output logic [9:0]  record_read_address,
  input  logic [31:0] record_read_data,

  output logic        out_valid,
  output logic [8:0]  out_data,
  input  logic [4:0]  out_fill
);

  typedef enum logic [2:0] {IDLE, SUM, LOAD, STREAM, FINISH, DRAIN} state_t;
  typedef enum logic [1:0] {KIND_ARP, KIND_REPLY, KIND_RECORD} kind_t;

  // FRAME PARAMETERS
  state_t      state;
  kind_t       kind;
  logic [47:0] dst_mac;
  logic [31:0] dst_ip;
  logic [15:0] src_port;
  logic [15:0] dst_port;
  logic [15:0] ip_total;
  logic [15:0] udp_length;
  logic [15:0] ip_id;
  logic [16:0] local_sum;               // board IP halves
  logic [16:0] peer_sum;                // destination IP halves
  logic [17:0] fixed_sum;               // constant words, identification and total length
  logic [17:0] address_sum;
  logic [18:0] ip_sum;
  logic [2:0]  step;
  logic [15:0] header_sum;            // ones' complement sum, sent inverted
  logic [10:0] last_before;             // index of the byte before the last
  logic [10:0] header_last;             // index of the last header byte
  logic [31:0] session;
  logic [47:0] offset;
  logic        resend;
  logic [10:0] index;
  logic        advance;
  logic        last_byte;
  logic        in_payload;
  logic [1:0]  lane;
  logic [9:0]  payload_word;
  logic [10:0] payload_bytes;
  logic        saw_arp;                 // pending flags a cycle late
  logic        saw_reply;
  logic        saw_peer;

  // HEADER BYTES
  // Bytes are selected by a position in the UDP header, registered a byte
  // ahead. An ARP reply maps its positions onto the UDP fields that carry the
  // same values, so ARP adds no inputs to the selection.
  logic [5:0]  look;                    // frame byte two ahead of the current one
  logic [5:0]  look_from_end;           // 60 minus look
  logic [2:0]  field_group;             // selection index of the next byte, from the end:
  logic [7:0]  field_low_hot;           // its high three bits, and its low three one-hot
  logic [5:0]  next_from_end;           // the selection index that these take next
  logic [7:0]  header_byte;
  logic [63:0] group_bytes;             // one byte of each group of eight positions
  logic [63:0] group_next;
  logic [7:0]  group_hot;               // group of the current byte, one-hot

  // Selection index of each ARP reply byte, position 63 first. Constants of
  // the reply come from UDP positions or from the three bytes after the UDP
  // header. Entries are a byte wide, so the index is a plain shift.
  localparam logic [511:0] ARP_FROM_END = {
    8'd63, 8'd63, 8'd63, 8'd63, 8'd63, 8'd63, 8'd63, 8'd63, 8'd63, 8'd63, 8'd63, 8'd63,
    8'd63, 8'd63, 8'd63, 8'd63, 8'd63, 8'd63, 8'd63, 8'd63, 8'd63, 8'd63, 8'd27, 8'd28,
    8'd29, 8'd30, 8'd55, 8'd56, 8'd57, 8'd58, 8'd59, 8'd60, 8'd31, 8'd32, 8'd33, 8'd34,
    8'd49, 8'd50, 8'd51, 8'd52, 8'd53, 8'd54, 8'd0, 8'd45, 8'd1, 8'd2, 8'd45, 8'd48,
    8'd16, 8'd45, 8'd2, 8'd48, 8'd49, 8'd50, 8'd51, 8'd52, 8'd53, 8'd54, 8'd55, 8'd56,
    8'd57, 8'd58, 8'd59, 8'd60
  };

  // The same table one position on, so the entry for the next byte is
  // registered as look advances.
  localparam logic [511:0] ARP_AFTER = {8'd63, ARP_FROM_END[511:8]};
  logic [5:0]  arp_from_end;            // ARP_FROM_END entry of look

  // UDP header bytes 0 to 57, then the ARP constants 06, 04 and 02
  logic [487:0] header_fields;

  assign header_fields = {dst_mac, board_mac, ETHERTYPE_IPV4, 8'h45, 8'h00, ip_total, ip_id, 16'h4000,
                          8'h40, IP_PROTOCOL_UDP, ~header_sum, board_ip, dst_ip, src_port, dst_port,
                          udp_length, 16'h0000, MAGIC, TYPE_RECORDS, 7'd0, resend, session, 16'h0000,
                          offset, 8'h06, 8'h04, 8'h02};

  // The selection is split in two. The low index bits narrow each group of
  // eight positions to one byte in a register, and the high bits, registered
  // beside them, pick the group. header_byte therefore changes exactly when
  // a single register holding it would, and positions above 60 read as zero
  // from the padding. Both selects are registered one-hot, so each is an
  // AND-OR of two LUT levels instead of a binary multiplexer of three or
  // four, whose routes between the scattered header fields made the
  // transmit clock's latest path in the full image.
  logic [511:0] header_padded;
  logic         header_load;

  assign header_padded = {24'd0, header_fields};
  assign next_from_end = kind == KIND_ARP ? arp_from_end : look_from_end;

  always_comb begin
    header_byte = '0;
    for (int g = 0; g < 8; g++) header_byte |= group_hot[g] ? group_bytes[8 * g +: 8] : 8'd0;
    group_next = '0;
    for (int g = 0; g < 8; g++)
      for (int b = 0; b < 8; b++)
        group_next[8 * g +: 8] |= field_low_hot[b] ? header_padded[64 * g + 8 * b +: 8] : 8'd0;
  end
  assign header_load = state == LOAD || advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_bytes <= '0;
      group_hot <= 8'd1;
    end else if (header_load) begin
      group_bytes <= group_next;
      group_hot <= 8'd1 << field_group;
    end
  end

  logic        space;

  // Five bytes can be in flight behind a registered space flag, so the limit
  // stays well below the staging FIFO depth of 16.
  assign advance = state == STREAM && space;


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      kind <= KIND_ARP;
      dst_mac <= '0;
      dst_ip <= '0;
      src_port <= '0;
      dst_port <= '0;
      ip_total <= '0;
      udp_length <= '0;
      ip_id <= '0;
      local_sum <= '0;
      peer_sum <= '0;
      fixed_sum <= '0;
      address_sum <= '0;
      ip_sum <= '0;
      step <= '0;
      header_sum <= '0;
      last_before <= '0;
      last_byte <= 1'b0;
      header_last <= '0;
      payload_bytes <= '0;
      saw_arp <= 1'b0;
      saw_reply <= 1'b0;
      saw_peer <= 1'b0;
      payload_word <= '0;
      in_payload <= 1'b0;
      lane <= '0;
      session <= '0;
      offset <= '0;
      resend <= 1'b0;
      index <= '0;
      space <= 1'b0;
      look <= '0;
      arp_from_end <= ARP_FROM_END[5:0];
      field_group <= '0;
      field_low_hot <= 8'd1;
      look_from_end <= 6'd60;
      arp_done <= 1'b0;
      reply_done <= 1'b0;
      record_done <= 1'b0;
      record_busy <= 1'b0;
    end else begin
      arp_done <= 1'b0;
      reply_done <= 1'b0;
      record_done <= 1'b0;
      space <= out_fill < 5'd9;
      saw_arp <= arp_pending;
      saw_reply <= reply_pending;
      saw_peer <= arp_pending || reply_pending;

      case (state)
        // Fields are loaded on every idle cycle, from the reply when one was
        // pending a cycle earlier and from the record otherwise. Picking the
        // source by the registered flags keeps the engine's and the sender's
        // decisions off the wide field loads. A frame starts only when the
        // registered flag agrees with the live one, so the fields loaded in
        // that cycle belong to it, and a reply's byte count, registered a
        // cycle behind its word count, has settled. An ARP reply uses none of
        // the UDP-only fields.
        IDLE: begin
          index <= '0;
          look <= '0;
          arp_from_end <= ARP_FROM_END[5:0];
          look_from_end <= 6'd60;
          step <= '0;
          in_payload <= 1'b0;
          lane <= '0;
          session <= record_session;
          offset <= record_offset;
          resend <= record_resend;
          dst_mac <= saw_peer ? peer_mac : record_mac;
          dst_ip <= saw_peer ? peer_ip : record_ip;
          src_port <= saw_reply ? register_port : record_port;
          dst_port <= saw_reply ? reply_port : record_host_port;
          payload_bytes <= saw_reply ? 11'(reply_bytes) : {record_words, 2'b00};
          last_before <= 11'd40;
          last_byte <= 1'b0;
          header_last <= saw_reply ? 11'd41 : 11'd57;
          payload_word <= saw_reply ? {1'b0, reply_base} : record_base;
          if (arp_pending) begin
            if (saw_arp) begin
              kind <= KIND_ARP;
              state <= LOAD;
            end
          end else if (reply_pending) begin
            if (saw_reply) begin
              kind <= KIND_REPLY;
              state <= SUM;
            end
          end else if (record_pending && !saw_peer) begin
            kind <= KIND_RECORD;
            record_busy <= 1'b1;
            state <= SUM;
          end
        end

        // The header checksum is summed as a tree of two-operand additions
        // over the header words, one level per step, and folded twice. The
        // constant words 4500, 4000 and 4011 enter as C511.
        SUM: begin
          step <= step + 1'b1;
          if (step == 3'd0) begin
            ip_total <= 16'(payload_bytes) + (kind == KIND_REPLY ? 16'd28 : 16'd44);
            udp_length <= 16'(payload_bytes) + (kind == KIND_REPLY ? 16'd8 : 16'd24);
            last_before <= payload_bytes + (kind == KIND_REPLY ? 11'd40 : 11'd56);
            local_sum <= 17'(board_ip[31:16]) + 17'(board_ip[15:0]);
            peer_sum <= 17'(dst_ip[31:16]) + 17'(dst_ip[15:0]);
            fixed_sum <= 18'(ip_id) + 18'h0C511;
          end
          if (step == 3'd1) begin
            address_sum <= 18'(local_sum) + 18'(peer_sum);
            fixed_sum <= fixed_sum + 18'(ip_total);
          end
          if (step == 3'd2) ip_sum <= 19'(address_sum) + 19'(fixed_sum);
          if (step == 3'd3) ip_sum <= 19'(ip_sum[15:0]) + 19'(ip_sum[18:16]);
          if (step == 3'd4) begin
            header_sum <= ip_sum[15:0] + 16'(ip_sum[16]);
            state <= LOAD;
          end
        end

        // Two steps fill the byte pipeline.
        LOAD: begin
          field_group <= next_from_end[5:3];
          field_low_hot <= 8'd1 << next_from_end[2:0];
          arp_from_end <= ARP_AFTER[{look, 3'd0} +: 6];
          look_from_end <= look_from_end - 1'b1;
          look <= look + 1'b1;
          if (look == 6'd1) state <= STREAM;
        end

        // Last-byte flag set a byte ahead
        STREAM: if (advance) begin
          index <= index + 1'b1;
          last_byte <= index == last_before;
          field_group <= next_from_end[5:3];
          field_low_hot <= 8'd1 << next_from_end[2:0];
          arp_from_end <= ARP_AFTER[{look, 3'd0} +: 6];
          look_from_end <= look_from_end - 1'b1;
          look <= look + 1'b1;
          if (kind != KIND_ARP && index == header_last) in_payload <= 1'b1;
          if (in_payload) begin
            lane <= lane + 1'b1;
            if (lane == 2'd3) payload_word <= payload_word + 1'b1;
          end
          if (last_byte) state <= FINISH;
        end

        // The source clears its pending flag on the done pulse, so one more
        // cycle passes before the next choice to avoid sending a frame twice.
        FINISH: begin
          state <= DRAIN;
          if (kind != KIND_ARP) ip_id <= ip_id + 1'b1;
          arp_done <= kind == KIND_ARP;
          reply_done <= kind == KIND_REPLY;
          record_done <= kind == KIND_RECORD;
        end

        default: begin
          record_busy <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // PAYLOAD READ
  assign reply_read_address = payload_word[8:0];
  assign record_read_address = payload_word;

  // OUTPUT STAGES
  // The payload RAMs answer from their output registers two cycles after the
  // address, so the header byte and the byte lane travel along two stages to
  // meet the read data. The chosen byte is registered again before it leaves
  // for the MAC's staging FIFO. The pick stage holds the RAM and lane choice
  // one-hot, with the header byte cleared in payload bytes, so the output
  // byte is an AND-OR of the two read words.
  logic        stage_valid;
  logic        stage_last;
  logic        stage_payload;
  logic [1:0]  stage_lane;
  logic [7:0]  stage_header;
  logic        pick_valid;
  logic        pick_last;
  logic [3:0]  pick_record;             // byte of the record word, one-hot, lane 0 high
  logic [3:0]  pick_reply;
  logic [7:0]  pick_header;
  logic [7:0]  payload_byte;

  always_comb begin
    payload_byte = pick_header;
    for (int b = 0; b < 4; b++) begin
      payload_byte |= pick_record[b] ? record_read_data[8 * b +: 8] : 8'd0;
      payload_byte |= pick_reply[b] ? reply_read_data[8 * b +: 8] : 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
      stage_payload <= 1'b0;
      stage_lane <= '0;
      stage_header <= '0;
      pick_valid <= 1'b0;
      pick_last <= 1'b0;
      pick_record <= '0;
      pick_reply <= '0;
      pick_header <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      stage_valid <= advance;
      stage_last <= last_byte;
      stage_payload <= in_payload;
      stage_lane <= lane;
      stage_header <= header_byte;
      pick_valid <= stage_valid;
      pick_last <= stage_last;
      pick_record <= stage_payload && kind == KIND_RECORD ? 4'b1000 >> stage_lane : 4'd0;
      pick_reply <= stage_payload && kind != KIND_RECORD ? 4'b1000 >> stage_lane : 4'd0;
      pick_header <= stage_payload ? 8'd0 : stage_header;
      out_valid <= pick_valid;
      out_data <= {pick_last, payload_byte};
    end
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) state != STREAM || last_byte == (index == 11'(last_before + 1'b1)))
    else $error("builder last byte flag differs from the index");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
