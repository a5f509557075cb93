// Receive parser: ARP, IPv4 and UDP checks and dispatch of transport and register messages.
module eth_rx_parser
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,
  input  logic [15:0] record_port,
  input  logic [15:0] register_port,
  input  logic        hold,              // no new frame while a reply is pending, a cycle late

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [8:0]  in_data,           // {last, byte}

  output logic        arp_valid,
  output logic [47:0] peer_mac,
  output logic [31:0] peer_ip,
  output logic [15:0] peer_port,

  output logic        ack_valid,
  output logic        open_valid,
  output logic [31:0] message_session,
  output logic [63:0] message_offset,

  output logic        request_valid,
  output logic [31:0] request_sequence,
  output logic [5:0]  request_count,
  output logic        request_write,
  output logic [8:0]  request_address,
  output logic [7:0]  request_data,

  output logic        frame_accepted,
  output logic        frame_ignored
);

  typedef enum logic [2:0] {RECEIVE, SUM, FOLD, CHECK, VERIFY, DISPATCH, SETTLE, RELEASE} state_t;

  state_t      state;
  logic [10:0] index;
  logic [55:0] window;
  logic [7:0]  data;
  logic        take;
  logic        last;
  logic        next_first;
  logic        receiving;
  logic [7:0]  compare_byte;            // copy of data for the address compares
  logic        compared;                // byte_is_* hold the byte taken a cycle ago
  logic [3:0]  byte_is_ip;              // data against board_ip, first byte on the wire at 0
  logic [5:0]  byte_is_mac;             // data against board_mac
  logic        byte_is_ones;
  logic [1:0]  byte_is_record_port;
  logic [1:0]  byte_is_register_port;

  // INPUT REGISTER
  // A byte is taken into a register whenever the parser will be able to
  // use it, so everything downstream is enabled by a flip-flop. No byte is
  // taken behind the last byte of a frame or, while a reply is pending,
  // as the first byte of the next one.
  assign in_ready = receiving && !(take && last) && !(next_first && hold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take <= 1'b0;
      last <= 1'b0;
      data <= '0;
      next_first <= 1'b1;
    end else begin
      take <= in_valid && in_ready;
      last <= in_data[8];
      data <= in_data[7:0];
      if (in_valid && in_ready) next_first <= in_data[8];
    end
  end

  // ADDRESS COMPARES
  // Each byte is compared with every byte of the board's addresses a cycle
  // after it is taken, from its own copy of the byte register, so the
  // compares sit neither behind the slice FIFO's read nor on the wide
  // fanout of data. The copy has no reset, which also keeps Yosys from
  // merging it with data.
  always_ff @(posedge clk) compare_byte <= in_data[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compared <= 1'b0;
      byte_is_ip <= '0;
      byte_is_mac <= '0;
      byte_is_ones <= 1'b0;
      byte_is_record_port <= '0;
      byte_is_register_port <= '0;
    end else begin
      compared <= take;
      for (int i = 0; i < 4; i++) byte_is_ip[i] <= compare_byte == board_ip[31 - 8 * i -: 8];
      for (int i = 0; i < 6; i++) byte_is_mac[i] <= compare_byte == board_mac[47 - 8 * i -: 8];
      byte_is_ones <= compare_byte == 8'hFF;
      for (int i = 0; i < 2; i++) begin
        byte_is_record_port[i] <= compare_byte == record_port[15 - 8 * i -: 8];
        byte_is_register_port[i] <= compare_byte == register_port[15 - 8 * i -: 8];
      end
    end
  end

  // FIELD CAPTURE
  logic [63:0] recent;
  logic        dst_ok;
  logic [15:0] ethertype;
  logic        arp_header_ok;
  logic [7:0]  ip_version;
  logic [15:0] ip_total;
  logic [13:0] ip_fragment;
  logic [7:0]  ip_protocol;
  logic        dst_ip_ok;
  logic        to_record_port;
  logic        to_register_port;
  logic [15:0] udp_length;
  logic [15:0] udp_checksum;
  logic        arp_target_ok;
  logic [63:0] payload_head;
  logic [11:0] ip_before_last;          // index before the last IP packet byte
  logic [11:0] ip_frame;                // index of the last FCS byte
  logic        arp_frame;
  logic [10:0] frame_last;

  // A run flag is set when the bytes that entered the window last match the
  // first bytes of an address, so an address ends in the window when the
  // longest run is set and the byte register matches the address's last
  // byte. One IP compare serves the IP destination (byte 33) and the ARP
  // target (byte 41). The MAC compare also accepts the broadcast address.
  // The destination port is compared with both ports the same way.
  logic        recent_is_board_ip;
  logic        recent_is_board_mac;
  logic [2:0]  ip_run;                  // bit k: the last k + 1 bytes match
  logic [4:0]  mac_run;
  logic [4:0]  ones_run;
  logic        record_port_run;
  logic        register_port_run;

  assign recent = {window, data};
  assign recent_is_board_ip = ip_run[2] && byte_is_ip[3];
  assign recent_is_board_mac = (mac_run[4] && byte_is_mac[5]) || (ones_run[4] && byte_is_ones);

  // FIELD POSITIONS
  // Each frame index used below is decoded one byte ahead into a flag, so a
  // field's enable is a gate on two flip-flops instead of an index compare.
  logic at_first;
  logic at_destination;                 // byte 5, end of the destination MAC
  logic at_source;                      // 11
  logic at_ethertype;                   // 13
  logic at_ip_length;                   // 17
  logic at_fragment;                    // 21
  logic at_protocol;                    // 23
  logic at_udp_start;                   // 25
  logic at_arp_sender;                  // 27
  logic at_ip_source;                   // 29
  logic at_arp_source;                  // 31
  logic at_ip_destination;              // 33
  logic at_ports;                       // 37
  logic at_udp_header;                  // 41
  logic at_payload_head;                // 49
  logic at_offset;                      // 57
  logic at_request_end;
  logic at_ip_last;
  logic check_destination;              // the compares of bytes 5, 33, 37 and 41
  logic check_ip_destination;
  logic check_ports;
  logic check_udp_header;

  function automatic logic reaching(logic [10:0] position, int field);
    return position == 11'(field - 1);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {at_destination, at_source, at_ethertype, at_ip_length, at_fragment, at_protocol, at_udp_start,
       at_arp_sender, at_ip_source, at_arp_source, at_ip_destination, at_ports, at_udp_header,
       at_payload_head, at_offset, at_request_end, at_ip_last} <= '0;
      at_first <= 1'b1;
    end else if (state == SUM) begin
      {at_destination, at_source, at_ethertype, at_ip_length, at_fragment, at_protocol, at_udp_start,
       at_arp_sender, at_ip_source, at_arp_source, at_ip_destination, at_ports, at_udp_header,
       at_payload_head, at_offset, at_request_end, at_ip_last} <= '0;
      at_first <= 1'b1;
    end else if (take) begin
      at_first <= reaching(index, 2048);
      at_destination <= reaching(index, 5);
      at_source <= reaching(index, 11);
      at_ethertype <= reaching(index, 13);
      at_ip_length <= reaching(index, 17);
      at_fragment <= reaching(index, 21);
      at_protocol <= reaching(index, 23);
      at_udp_start <= reaching(index, 25);
      at_arp_sender <= reaching(index, 27);
      at_ip_source <= reaching(index, 29);
      at_arp_source <= reaching(index, 31);
      at_ip_destination <= reaching(index, 33);
      at_ports <= reaching(index, 37);
      at_udp_header <= reaching(index, 41);
      at_payload_head <= reaching(index, 49);
      at_offset <= reaching(index, 57);
      at_request_end <= reaching(index, 41 + 8 + 8 * REQUEST_MAX_OPS);
      // Before byte 18 this compares with the previous frame's value, while
      // the UDP window is still closed.
      at_ip_last <= 12'(index) == ip_before_last;
    end
  end

  // The address checks follow their byte by a cycle, with the compares.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {check_destination, check_ip_destination, check_ports, check_udp_header} <= '0;
    end else begin
      check_destination <= take && at_destination;
      check_ip_destination <= take && at_ip_destination;
      check_ports <= take && at_ports;
      check_udp_header <= take && at_udp_header;
    end
  end

  // CHECKSUMS
  // Ones' complement sums, kept wide and folded once the frame has ended
  logic [19:0] ip_sum;                  // ten words, folded after the last
  logic [25:0] udp_sum;                 // up to 1,024 words
  logic        ip_window;
  logic        udp_window;
  logic        request_window;
  logic [15:0] byte_word;               // data in its half of the checksum word
  logic [16:0] ip_fold;
  logic [16:0] udp_fold;

  logic        arp_ok;
  logic        ip_header_ok;
  logic        ip_size_ok;
  logic        ip_ok;
  logic [15:0] ip_payload;              // UDP length that the IP length implies
  logic        length_ok;
  logic        udp_ok;
  logic        record_ok;
  logic        request_ok;
  logic [16:0] udp_pseudo;
  logic [15:0] request_length;
  logic        head_magic;              // payload_head carries MAGIC
  logic        head_record;             // an acknowledge or open
  logic        head_request;            // a request of 1 to REQUEST_MAX_OPS operations
  logic        request_length_ok;       // udp_length == request_length

  // The byte is placed in its half of the word as it is taken, from the
  // parity that index will have, so the checksum adders read their own
  // register instead of data.
  logic odd_next;

  assign odd_next = state == SUM ? 1'b0 : index[0] ^ (state == RECEIVE && take);

  always_ff @(posedge clk) byte_word <= odd_next ? {8'h00, in_data[7:0]} : {in_data[7:0], 8'h00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RECEIVE;
      index <= '0;
      receiving <= 1'b1;
      window <= '0;
      ip_run <= '0;
      mac_run <= '0;
      ones_run <= '0;
      record_port_run <= 1'b0;
      register_port_run <= 1'b0;
      dst_ok <= 1'b0;
      ethertype <= '0;
      arp_header_ok <= 1'b0;
      ip_version <= '0;
      ip_total <= '0;
      ip_before_last <= '0;
      ip_frame <= '0;
      arp_frame <= 1'b0;
      ip_fragment <= '0;
      ip_protocol <= '0;
      dst_ip_ok <= 1'b0;
      to_record_port <= 1'b0;
      to_register_port <= 1'b0;
      udp_length <= '0;
      udp_checksum <= '0;
      arp_target_ok <= 1'b0;
      payload_head <= '0;
      frame_last <= '0;
      ip_sum <= '0;
      udp_sum <= '0;
      ip_window <= 1'b0;
      udp_window <= 1'b0;
      request_window <= 1'b0;
      ip_fold <= '0;
      udp_fold <= '0;
      udp_pseudo <= '0;
      arp_ok <= 1'b0;
      ip_header_ok <= 1'b0;
      ip_size_ok <= 1'b0;
      ip_ok <= 1'b0;
      ip_payload <= '0;
      length_ok <= 1'b0;
      udp_ok <= 1'b0;
      record_ok <= 1'b0;
      request_ok <= 1'b0;
      head_magic <= 1'b0;
      head_record <= 1'b0;
      head_request <= 1'b0;
      request_length_ok <= 1'b0;
      request_length <= '0;
      message_session <= '0;
      message_offset <= '0;
      request_count <= '0;
      arp_valid <= 1'b0;
      ack_valid <= 1'b0;
      open_valid <= 1'b0;
      request_valid <= 1'b0;
      frame_accepted <= 1'b0;
      frame_ignored <= 1'b0;
    end else begin
      arp_valid <= 1'b0;
      ack_valid <= 1'b0;
      open_valid <= 1'b0;
      request_valid <= 1'b0;
      frame_accepted <= 1'b0;
      frame_ignored <= 1'b0;

      // The head of the payload is loaded at byte 49 and the request length
      // in SUM, so these flags are settled long before SUM and CHECK read
      // them, and the message checks take one LUT level there.
      head_magic <= payload_head[63:48] == MAGIC;
      head_record <= payload_head[47:40] == TYPE_ACK || payload_head[47:40] == TYPE_OPEN;
      head_request <= payload_head[47:40] == TYPE_REQUEST && payload_head[39:32] >= 8'd1
                      && payload_head[39:32] <= 8'(REQUEST_MAX_OPS);
      request_length_ok <= udp_length == request_length;

      case (state)
        RECEIVE: if (take) begin
          window <= recent[55:0];
          index <= index + 1'b1;
          // The pseudo header's addresses are summed as they pass, then the UDP
          // header and payload up to the end of the IP packet.
          // A frame whose IP length ends the window early fails the IP checks.
          if (udp_window) udp_sum <= udp_sum + 26'(byte_word);
          if (at_udp_start) udp_window <= 1'b1;
          else if (at_ip_last) udp_window <= 1'b0;
          if (ip_window) ip_sum <= ip_sum + 20'(byte_word);
          if (at_ethertype) ip_window <= 1'b1;
          else if (at_ip_destination) ip_window <= 1'b0;
          if (at_udp_header) request_window <= 1'b1;
          else if (at_request_end) request_window <= 1'b0;
          if (at_first) begin
            ip_sum <= '0;
            udp_sum <= '0;
            udp_window <= 1'b0;
            ip_window <= 1'b0;
            request_window <= 1'b0;
          end


          if (at_ethertype) begin
            ethertype <= recent[15:0];
            arp_frame <= recent[15:0] == ETHERTYPE_ARP;
          end
          if (at_ip_length) begin
            ip_version <= recent[31:24];
            ip_total <= recent[15:0];
            ip_before_last <= 12'd12 + recent[11:0];
            ip_frame <= 12'd17 + recent[11:0];
          end
          if (at_fragment) begin
            arp_header_ok <= recent == 64'h0001_0800_0604_0001;
            ip_fragment <= recent[13:0];
          end
          if (at_protocol) ip_protocol <= data;
          if (at_udp_header) begin
            udp_length <= recent[31:16];
            udp_pseudo <= {1'b0, recent[31:16]} + 17'(IP_PROTOCOL_UDP);
            udp_checksum <= recent[15:0];
          end
          if (at_payload_head) payload_head <= recent;
          if (at_offset) message_offset <= recent;

          if (last) begin
            frame_last <= index;
            receiving <= 1'b0;
            state <= SUM;
          end
        end

        SUM: begin
          index <= '0;
          udp_sum <= udp_sum + 26'(udp_pseudo);
          udp_window <= 1'b0;
          ip_window <= 1'b0;
          request_window <= 1'b0;
          ip_fold <= 17'(ip_sum[15:0]) + 17'(ip_sum[19:16]);
          arp_ok <= dst_ok && arp_frame && arp_header_ok && arp_target_ok;
          // The IP and length checks are completed in the next state
          ip_header_ok <= dst_ok && ethertype == ETHERTYPE_IPV4 && ip_version == 8'h45 && ip_fragment == '0
                          && ip_protocol == IP_PROTOCOL_UDP && dst_ip_ok;
          ip_size_ok <= ip_total >= 16'd28 && ip_total <= 16'd1500 && 12'(frame_last) >= ip_frame;
          ip_payload <= ip_total - 16'd20;
          record_ok <= to_record_port && udp_length >= 16'd24 && head_magic && head_record;
          request_ok <= to_register_port && head_magic && head_request;
          request_length <= 16'd16 + {5'd0, payload_head[39:32], 3'd0};
          state <= FOLD;
        end

        FOLD: begin
          ip_ok <= ip_header_ok && ip_size_ok;
          length_ok <= udp_length == ip_payload;
          ip_fold <= {1'b0, ip_fold[15:0]} + 17'(ip_fold[16]);
          udp_fold <= 17'(udp_sum[15:0]) + 17'(udp_sum[25:16]);
          state <= CHECK;
        end

        CHECK: begin
          udp_fold <= {1'b0, udp_fold[15:0]} + 17'(udp_fold[16]);
          ip_ok <= ip_ok && ip_fold == 17'h0FFFF && length_ok;
          request_ok <= request_ok && request_length_ok;
          state <= VERIFY;
        end

        VERIFY: begin
          udp_ok <= ip_ok && (udp_checksum == '0 || udp_fold == 17'h0FFFF);
          state <= DISPATCH;
        end

        DISPATCH: begin
          state <= SETTLE;
          message_session <= payload_head[31:0];
          request_count <= payload_head[37:32];
          if (arp_ok) begin
            arp_valid <= 1'b1;
            frame_accepted <= 1'b1;
          end else if (udp_ok && record_ok) begin
            ack_valid <= payload_head[47:40] == TYPE_ACK;
            open_valid <= payload_head[47:40] == TYPE_OPEN;
            frame_accepted <= 1'b1;
          end else if (udp_ok && request_ok) begin
            request_valid <= 1'b1;
            frame_accepted <= 1'b1;
          end else begin
            frame_ignored <= 1'b1;
          end
        end

        // The hold input follows a dispatched reply two cycles later.
        SETTLE: state <= RELEASE;

        default: begin
          state <= RECEIVE;
          receiving <= 1'b1;
        end
      endcase

      // ADDRESS CHECKS
      // These land a cycle after their byte. The receive MAC passes no frame
      // below 64 bytes, so the last of them (byte 41) is written long before
      // SUM reads it.
      if (compared) begin
        ip_run <= {ip_run[1:0] & byte_is_ip[2:1], byte_is_ip[0]};
        mac_run <= {mac_run[3:0] & byte_is_mac[4:1], byte_is_mac[0]};
        ones_run <= {ones_run[3:0] & {4{byte_is_ones}}, byte_is_ones};
        record_port_run <= byte_is_record_port[0];
        register_port_run <= byte_is_register_port[0];
      end
      if (check_destination) dst_ok <= recent_is_board_mac;
      if (check_ip_destination) dst_ip_ok <= recent_is_board_ip;
      if (check_ports) begin
        to_record_port <= record_port_run && byte_is_record_port[1];
        to_register_port <= register_port_run && byte_is_register_port[1];
      end
      if (check_udp_header) arp_target_ok <= recent_is_board_ip;
    end
  end

  // SENDER ADDRESS
  // A pending ARP or register reply holds the parser before the next frame,
  // so the reply takes its destination from here. These registers have no
  // reset, which keeps that destination through a receive reset.
  // A byte is taken only in the receive state.
  always_ff @(posedge clk) begin
    if (take) begin
      if (at_source || (at_arp_sender && arp_frame)) peer_mac <= recent[47:0];
      if (at_ip_source || (at_arp_source && arp_frame)) peer_ip <= recent[31:0];
      if (at_ports) peer_port <= recent[31:16];
    end
  end

  assign request_sequence = message_session;

`ifndef SYNTHESIS
  // A late address check must never fall after the frame's last byte.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    !(check_destination || check_ip_destination || check_ports || check_udp_header) || state == RECEIVE)
    else $error("parser address check after the end of a frame");
  assert property (@(posedge clk) disable iff (!rst_n)
    (state != SUM || (head_magic == (payload_head[63:48] == MAGIC)
                      && head_record == (payload_head[47:40] == TYPE_ACK || payload_head[47:40] == TYPE_OPEN)))
    && (state != CHECK || request_length_ok == (udp_length == request_length)))
    else $error("parser message flags differ from the payload head or the request length");
  /* verilator lint_on SYNCASYNCNET */
`endif


  // REQUEST BUFFER WRITE
  // Requests are written at their frame byte index, from 42 on. The write
  // is registered once more so the byte register stays beside the field
  // logic instead of being pulled toward the block RAM.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request_write <= take && request_window;
      request_address <= index[8:0];
      request_data <= data;
    end
  end

endmodule
