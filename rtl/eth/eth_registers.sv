// Ethernet register window: control-domain slave crossing into the eth_tx register file.
module eth_registers
  import eth_pkg::*;
#(
  localparam int COUNTERS = 16
) (
  input  logic        control_clk,
  input  logic        control_rst_n,
  input  logic        reg_req,
  input  logic [23:0] reg_addr,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [47:0] board_mac,
  output logic [31:0] board_ip,
  output logic [15:0] record_port,
  output logic [15:0] register_port,
  output logic [15:0] resend_us,
  output logic [23:0] window_bytes,

  input  logic [31:0] session,
  input  logic        session_open,
  input  logic [23:0] ack_ptr,
  input  logic [23:0] send_ptr,
  input  logic [23:0] wr_ptr,
  input  logic [31:0] host_ip,
  input  logic [15:0] host_port,
  input  logic [COUNTERS-1:0] events
);

  // CONTROL SIDE
  typedef enum logic [1:0] {IDLE, HOLD, WAIT} state_t;

  state_t      state;
  logic [5:0]  hold_cycles;
  logic        link_up;
  logic        link_start;
  logic        link_busy;
  logic        link_done;
  logic [32:0] link_response;
  logic [40:0] pending;                 // {offset, write, write data}
  logic        in_window;
  logic        access_valid;
  logic [40:0] access;
  logic [7:0]  offset;
  logic        write;
  logic [31:0] data;
  logic [31:0] access_data;
  logic        access_error;
  logic        counter_access;
  logic [31:0] counter_value;
  logic [31:0] counter_read;
  logic        access_second;

  assign link_start = state == HOLD && in_window && link_up && !link_busy;

  eth_handshake #(.REQUEST_WIDTH(41), .RESPONSE_WIDTH(33)) crossing (
    .src_clk(control_clk), .src_rst_n(control_rst_n),
    .dst_clk(tx_clk), .dst_rst_n(tx_rst_n),
    .src_up(link_up), .src_start(link_start), .src_request(pending),
    .src_busy(link_busy), .src_done(link_done), .src_response(link_response),
    .dst_valid(access_valid), .dst_request(access), .dst_done(access_second),
    .dst_response({access_error, access_data})
  );

  // An access that finds the eth_tx side in reset waits a few cycles for the
  // crossing to come up, then answers with an error so the bus never hangs.
  always_ff @(posedge control_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      state <= IDLE;
      hold_cycles <= '0;
      pending <= '0;
      in_window <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (state)
        IDLE: if (reg_req) begin
          pending <= {reg_addr[7:0], reg_write, reg_wdata};
          in_window <= reg_addr[23:8] == 16'h0003;
          hold_cycles <= '0;
          state <= HOLD;
        end

        HOLD: begin
          hold_cycles <= hold_cycles + 1'b1;
          if (!in_window) begin
            reg_ack <= 1'b1;
            reg_rdata <= '0;
            reg_error <= 1'b1;
            state <= IDLE;
          end else if (link_start) begin
            state <= WAIT;
          end else if (hold_cycles == '1) begin
            reg_ack <= 1'b1;
            reg_rdata <= '0;
            reg_error <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          if (link_done || !link_up) begin
            reg_ack <= 1'b1;
            reg_rdata <= link_done ? link_response[31:0] : '0;
            reg_error <= link_done ? link_response[32] : 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REGISTER FILE

  assign offset = access[40:33];
  assign write = access[32];
  assign data = access[31:0];
  assign counter_access = offset[7:4] == 4'h1;

  // A window access takes three cycles: two halves of the register file and
  // the counter word are selected into registers, then one of them is
  // picked, then the answer is given. A counter access first waits for the
  // scanner to write that counter, up to 16 cycles.
  logic [31:0] low_data;
  logic [31:0] high_data;
  logic [31:0] low_read;
  logic [31:0] high_read;
  logic [31:0] access_read;
  logic        access_fault;
  logic [1:0]  access_step;
  logic        counter_taken;

  always_comb begin
    case (offset[2:0])
      3'd0: low_data = {16'd0, board_mac[47:32]};
      3'd1: low_data = board_mac[31:0];
      3'd2: low_data = board_ip;
      3'd3: low_data = {16'd0, record_port};
      3'd4: low_data = {16'd0, register_port};
      3'd5: low_data = {16'd0, resend_us};
      3'd6: low_data = {8'd0, window_bytes};
      default: low_data = '0;
    endcase
    case (offset[2:0])
      3'd0: high_data = session;
      3'd1: high_data = {31'd0, session_open};
      3'd2: high_data = {8'd0, ack_ptr};
      3'd3: high_data = {8'd0, send_ptr};
      3'd4: high_data = {8'd0, wr_ptr};
      3'd5: high_data = host_ip;
      3'd6: high_data = {16'd0, host_port};
      default: high_data = '0;
    endcase
  end

  assign access_second = access_step == 2'd2;
  assign access_data = access_read;
  assign access_error = access_fault;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      access_step <= '0;
      low_read <= '0;
      high_read <= '0;
      access_read <= '0;
      access_fault <= 1'b0;
    end else begin
      low_read <= low_data;
      high_read <= high_data;
      if (!access_valid || access_second) access_step <= '0;
      else if (!counter_access || counter_taken) access_step <= access_step + 1'b1;
      access_read <= counter_access ? counter_value : offset[3] ? high_read : low_read;
      if (counter_access) access_fault <= write;
      else if (offset[7:3] == 5'd1) access_fault <= write || offset[2:0] == 3'd7;
      else access_fault <= offset[7:3] != 5'd0 || offset[2:0] == 3'd7;
    end
  end

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      board_mac <= DEFAULT_MAC;
      board_ip <= DEFAULT_IP;
      record_port <= DEFAULT_RECORD_PORT;
      register_port <= DEFAULT_REGISTER_PORT;
      resend_us <= DEFAULT_RESEND_US;
      window_bytes <= DEFAULT_WINDOW;
    end else if (access_second && write) begin
      case (offset)
        8'h00: board_mac[47:32] <= data[15:0];
        8'h01: board_mac[31:0] <= data;
        8'h02: board_ip <= data;
        8'h03: record_port <= data[15:0];
        8'h04: register_port <= data[15:0];
        8'h05: resend_us <= data[15:0];
        8'h06: window_bytes <= data[23:0];
        default: ;
      endcase
    end
  end

  // COUNTERS
  // The counters live in a 16-word distributed RAM. Events wait in 2-bit
  // queued counts and a scanner adds them to one word per cycle: it reads a
  // word in one cycle, registers the saturated sum in the next and writes it
  // in the third, which is far faster than frames can raise them. The sum
  // register keeps the adder off the RAM's write data, which were the
  // transmit clock's latest paths in the full image. A word is read again
  // only 16 cycles after its read, so the write two cycles later never
  // races a read of the same word. After reset the scanner first writes
  // every word to zero. A register read takes the word the scanner writes,
  // so the RAM needs a single read port.
  logic [31:0] bank [COUNTERS];
  logic        top_ones [COUNTERS];   // bits 31:2 of the word all ones
  logic [1:0]  queued [COUNTERS];
  logic [3:0]  scan;
  logic [3:0]  scan_write;
  logic        clearing;
  logic        write_clear;
  logic [31:0] scan_value;
  logic        scan_top_ones;     // top_ones of the word read
  logic [1:0]  scan_events;
  logic        low_carry;         // the low two bits and the events carry
  logic        saturate;
  logic [31:0] sum_value;
  logic [3:0]  sum_index;

  // The sum saturates only from a word whose upper 30 bits are all ones, a
  // flag written and read beside the word, so neither the adder's carry out
  // nor a 30-bit AND behind the RAM read reaches the sum.
  assign low_carry = 3'(scan_value[1:0]) + 3'(scan_events) > 3'd3;
  assign saturate = scan_top_ones && low_carry;
  assign counter_value = counter_read;

  always_ff @(posedge tx_clk) begin
    scan_value <= bank[scan];
    scan_top_ones <= top_ones[scan];
    sum_value <= write_clear ? '0 : saturate ? '1 : scan_value + 32'(scan_events);
    bank[sum_index] <= sum_value;
    top_ones[sum_index] <= &sum_value[31:2];
    if (sum_index == offset[3:0]) counter_read <= sum_value;
  end

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) counter_taken <= 1'b0;
    else if (!access_valid || access_second) counter_taken <= 1'b0;
    else if (sum_index == offset[3:0]) counter_taken <= 1'b1;
  end

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      scan <= '0;
      scan_write <= '0;
      sum_index <= '0;
      clearing <= 1'b1;
      write_clear <= 1'b1;
      scan_events <= '0;
      for (int i = 0; i < COUNTERS; i++) queued[i] <= '0;
    end else begin
      scan <= scan + 1'b1;
      scan_write <= scan;
      sum_index <= scan_write;
      write_clear <= clearing;
      if (scan == 4'(COUNTERS - 1)) clearing <= 1'b0;
      scan_events <= clearing ? 2'd0 : queued[scan];
      for (int i = 0; i < COUNTERS; i++) begin
        if (!clearing && scan == 4'(i)) queued[i] <= {1'b0, events[i]};
        else if (events[i] && queued[i] != 2'd3) queued[i] <= queued[i] + 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  always_ff @(posedge tx_clk) begin
    if (!write_clear)
      assert (saturate == (33'(scan_value) + 33'(scan_events) > 33'hFFFF_FFFF))
        else $error("saturation flag differs from the carry of the sum");
  end
`endif

endmodule
