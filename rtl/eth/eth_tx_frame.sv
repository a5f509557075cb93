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

  input  logic        arp_pending,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  output logic        arp_done,

  input  logic        reply_pending,
  input  logic [47:0] reply_mac,
  input  logic [31:0] reply_ip,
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

  typedef enum logic [2:0] {IDLE, SUM, CHECKSUM, STREAM, FINISH, DRAIN} state_t;
  typedef enum logic [1:0] {KIND_ARP, KIND_REPLY, KIND_RECORD} kind_t;

  // FRAME PARAMETERS
  state_t      state;
  kind_t       kind;
  logic [47:0] dst_mac;
  logic [31:0] dst_ip;
  logic [15:0] src_port;
  logic [15:0] dst_port;
  logic [15:0] ip_total;
  logic [15:0] ip_id;
  logic [19:0] ip_sum;
  logic [15:0] ip_checksum;
  logic [10:0] frame_bytes;
  logic [10:0] header_bytes;
  logic [31:0] session;
  logic [47:0] offset;
  logic        resend;
  logic [10:0] index;
  logic        advance;
  logic        last_byte;
  logic        in_payload;
  logic [1:0]  lane;
  logic [9:0]  payload_word;

  logic        space;

  // Four bytes can be in flight behind a registered space flag, so the limit
  // stays well below the staging FIFO depth of 16.
  assign advance = state == STREAM && space;
  assign last_byte = index == frame_bytes - 1'b1;
  assign record_busy = state == IDLE ? record_pending && !arp_pending && !reply_pending
                                     : kind == KIND_RECORD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      kind <= KIND_ARP;
      dst_mac <= '0;
      dst_ip <= '0;
      src_port <= '0;
      dst_port <= '0;
      ip_total <= '0;
      ip_id <= '0;
      ip_sum <= '0;
      ip_checksum <= '0;
      frame_bytes <= '0;
      header_bytes <= '0;
      payload_word <= '0;
      in_payload <= 1'b0;
      lane <= '0;
      session <= '0;
      offset <= '0;
      resend <= 1'b0;
      index <= '0;
      space <= 1'b0;
      arp_done <= 1'b0;
      reply_done <= 1'b0;
      record_done <= 1'b0;
    end else begin
      arp_done <= 1'b0;
      reply_done <= 1'b0;
      record_done <= 1'b0;
      space <= out_fill < 5'd9;

      case (state)
        IDLE: begin
          index <= '0;
          in_payload <= 1'b0;
          lane <= '0;
          session <= record_session;
          offset <= record_offset;
          resend <= record_resend;
          if (arp_pending) begin
            kind <= KIND_ARP;
            dst_mac <= arp_mac;
            dst_ip <= arp_ip;
            frame_bytes <= 11'd42;
            state <= STREAM;
          end else if (reply_pending) begin
            kind <= KIND_REPLY;
            dst_mac <= reply_mac;
            dst_ip <= reply_ip;
            src_port <= register_port;
            dst_port <= reply_port;
            ip_total <= 16'd28 + 16'(reply_bytes);
            frame_bytes <= 11'd42 + 11'(reply_bytes);
            header_bytes <= 11'd42;
            payload_word <= {1'b0, reply_base};
            state <= SUM;
          end else if (record_pending) begin
            kind <= KIND_RECORD;
            dst_mac <= record_mac;
            dst_ip <= record_ip;
            src_port <= record_port;
            dst_port <= record_host_port;
            ip_total <= 16'd44 + {5'd0, record_words, 2'b00};
            frame_bytes <= 11'd58 + {record_words, 2'b00};
            header_bytes <= 11'd58;
            payload_word <= record_base;
            state <= SUM;
          end
        end

        SUM: begin
          ip_sum <= 20'h4500 + 20'(ip_total) + 20'(ip_id) + 20'h4000 + 20'h4011
                    + 20'(board_ip[31:16]) + 20'(board_ip[15:0]) + 20'(dst_ip[31:16]) + 20'(dst_ip[15:0]);
          state <= CHECKSUM;
        end

        CHECKSUM: begin
          ip_checksum <= ~fold16(32'(ip_sum));
          state <= STREAM;
        end

        STREAM: if (advance) begin
          index <= index + 1'b1;
          if (kind != KIND_ARP && index == header_bytes - 1'b1) in_payload <= 1'b1;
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

        default: state <= IDLE;
      endcase
    end
  end

  // HEADER BYTES
  logic [7:0]  header_byte;

  always_comb begin
    header_byte = 8'h00;
    if (kind == KIND_ARP) begin
      case (index[5:0])
        6'd0, 6'd32: header_byte = dst_mac[47:40];
        6'd1, 6'd33: header_byte = dst_mac[39:32];
        6'd2, 6'd34: header_byte = dst_mac[31:24];
        6'd3, 6'd35: header_byte = dst_mac[23:16];
        6'd4, 6'd36: header_byte = dst_mac[15:8];
        6'd5, 6'd37: header_byte = dst_mac[7:0];
        6'd6, 6'd22: header_byte = board_mac[47:40];
        6'd7, 6'd23: header_byte = board_mac[39:32];
        6'd8, 6'd24: header_byte = board_mac[31:24];
        6'd9, 6'd25: header_byte = board_mac[23:16];
        6'd10, 6'd26: header_byte = board_mac[15:8];
        6'd11, 6'd27: header_byte = board_mac[7:0];
        6'd12, 6'd16: header_byte = 8'h08;
        6'd13: header_byte = 8'h06;
        6'd15: header_byte = 8'h01;
        6'd18: header_byte = 8'h06;
        6'd19: header_byte = 8'h04;
        6'd21: header_byte = 8'h02;
        6'd28: header_byte = board_ip[31:24];
        6'd29: header_byte = board_ip[23:16];
        6'd30: header_byte = board_ip[15:8];
        6'd31: header_byte = board_ip[7:0];
        6'd38: header_byte = dst_ip[31:24];
        6'd39: header_byte = dst_ip[23:16];
        6'd40: header_byte = dst_ip[15:8];
        6'd41: header_byte = dst_ip[7:0];
        default: ;
      endcase
    end else begin
      case (index[5:0])
        6'd0: header_byte = dst_mac[47:40];
        6'd1: header_byte = dst_mac[39:32];
        6'd2: header_byte = dst_mac[31:24];
        6'd3: header_byte = dst_mac[23:16];
        6'd4: header_byte = dst_mac[15:8];
        6'd5: header_byte = dst_mac[7:0];
        6'd6: header_byte = board_mac[47:40];
        6'd7: header_byte = board_mac[39:32];
        6'd8: header_byte = board_mac[31:24];
        6'd9: header_byte = board_mac[23:16];
        6'd10: header_byte = board_mac[15:8];
        6'd11: header_byte = board_mac[7:0];
        6'd12: header_byte = 8'h08;
        6'd14: header_byte = 8'h45;
        6'd16: header_byte = ip_total[15:8];
        6'd17: header_byte = ip_total[7:0];
        6'd18: header_byte = ip_id[15:8];
        6'd19: header_byte = ip_id[7:0];
        6'd20: header_byte = 8'h40;
        6'd22: header_byte = 8'h40;
        6'd23: header_byte = IP_PROTOCOL_UDP;
        6'd24: header_byte = ip_checksum[15:8];
        6'd25: header_byte = ip_checksum[7:0];
        6'd26: header_byte = board_ip[31:24];
        6'd27: header_byte = board_ip[23:16];
        6'd28: header_byte = board_ip[15:8];
        6'd29: header_byte = board_ip[7:0];
        6'd30: header_byte = dst_ip[31:24];
        6'd31: header_byte = dst_ip[23:16];
        6'd32: header_byte = dst_ip[15:8];
        6'd33: header_byte = dst_ip[7:0];
        6'd34: header_byte = src_port[15:8];
        6'd35: header_byte = src_port[7:0];
        6'd36: header_byte = dst_port[15:8];
        6'd37: header_byte = dst_port[7:0];
        6'd38: header_byte = 8'((ip_total - 16'd20) >> 8);
        6'd39: header_byte = 8'(ip_total - 16'd20);
        6'd42: header_byte = MAGIC[15:8];
        6'd43: header_byte = MAGIC[7:0];
        6'd44: header_byte = TYPE_RECORDS;
        6'd45: header_byte = {7'd0, resend};
        6'd46: header_byte = session[31:24];
        6'd47: header_byte = session[23:16];
        6'd48: header_byte = session[15:8];
        6'd49: header_byte = session[7:0];
        6'd52: header_byte = offset[47:40];
        6'd53: header_byte = offset[39:32];
        6'd54: header_byte = offset[31:24];
        6'd55: header_byte = offset[23:16];
        6'd56: header_byte = offset[15:8];
        6'd57: header_byte = offset[7:0];
        default: ;
      endcase
    end
  end

  // PAYLOAD READ
  assign reply_read_address = payload_word[8:0];
  assign record_read_address = payload_word;

  // OUTPUT STAGES
  // The payload RAMs answer one cycle after the address and their outputs are
  // registered once more, so the header byte and the byte lane travel along
  // two stages to meet the read data.
  logic        stage_valid;
  logic        stage_last;
  logic        stage_payload;
  logic [1:0]  stage_lane;
  logic [7:0]  stage_header;
  logic        out_last;
  logic        out_payload;
  logic [1:0]  out_lane;
  logic [7:0]  out_header;
  logic [31:0] reply_word;
  logic [31:0] record_word;
  logic [31:0] payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
      stage_payload <= 1'b0;
      stage_lane <= '0;
      stage_header <= '0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_payload <= 1'b0;
      out_lane <= '0;
      out_header <= '0;
    end else begin
      stage_valid <= advance;
      stage_last <= last_byte;
      stage_payload <= in_payload;
      stage_lane <= lane;
      stage_header <= header_byte;
      out_valid <= stage_valid;
      out_last <= stage_last;
      out_payload <= stage_payload;
      out_lane <= stage_lane;
      out_header <= stage_header;
    end
  end

  always_ff @(posedge clk) begin
    reply_word <= reply_read_data;
    record_word <= record_read_data;
  end

  assign payload = kind == KIND_RECORD ? record_word : reply_word;
  assign out_data = {out_last, out_payload ? payload[{~out_lane, 3'b000} +: 8] : out_header};

endmodule
