// RGMII receive MAC: preamble and SFD strip, FCS check, frame commit into the receive FIFO.
module eth_rx_mac
  import eth_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] rxd_rise,
  input  logic [3:0] rxd_fall,
  input  logic       rx_ctl_rise,
  input  logic       rx_ctl_fall,

  output logic       fifo_valid,
  input  logic       fifo_ready,
  output logic [8:0] fifo_data,        // {last, byte}
  output logic       fifo_commit,
  output logic       fifo_rewind,

  output logic       frame_bad,        // FCS, receive error or length
  output logic       frame_overflow    // FIFO full during the frame
);

  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, DISCARD} state_t;

  // INPUT REGISTERS
  logic [7:0] rx_byte;
  logic       rx_dv;
  logic       rx_er;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_byte <= '0;
      rx_dv <= 1'b0;
      rx_er <= 1'b0;
    end else begin
      rx_byte <= {rxd_fall, rxd_rise};
      rx_dv <= rx_ctl_rise;
      rx_er <= rx_ctl_rise ^ rx_ctl_fall;
    end
  end

  // FRAME STATE
  // The last byte is only known when RX_DV falls, so every byte is held for
  // one cycle and written with the last flag at the end.
  state_t      state;
  logic [31:0] crc;
  logic [10:0] length;
  logic        long_enough;
  logic [7:0]  held_byte;
  logic        held;
  logic        errored;
  logic        frame_ok;

  assign frame_ok = !errored && long_enough && crc == FCS_RESIDUE;

  // WRITE STAGE
  logic       write_valid;
  logic [8:0] write_data;
  logic       write_end;
  logic       write_good;
  logic       refused;

  assign fifo_valid = write_valid && !refused;
  assign fifo_data = write_data;
  assign fifo_commit = write_end && write_good && fifo_ready && !refused;
  assign fifo_rewind = write_end && !fifo_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      crc <= '1;
      length <= '0;
      long_enough <= 1'b0;
      held_byte <= '0;
      held <= 1'b0;
      errored <= 1'b0;
      write_valid <= 1'b0;
      write_data <= '0;
      write_end <= 1'b0;
      write_good <= 1'b0;
      refused <= 1'b0;
      frame_bad <= 1'b0;
      frame_overflow <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      write_end <= 1'b0;
      frame_bad <= write_end && !write_good;
      frame_overflow <= write_end && write_good && !fifo_commit;

      if (write_end) refused <= 1'b0;
      else if (write_valid && !fifo_ready) refused <= 1'b1;

      case (state)
        IDLE: begin
          if (rx_dv && rx_byte == 8'h55) state <= PREAMBLE;
          else if (rx_dv && rx_byte == 8'hD5) state <= DATA;
          else if (rx_dv) state <= DISCARD;
          crc <= '1;
          length <= '0;
          long_enough <= 1'b0;
          held <= 1'b0;
          errored <= 1'b0;
        end

        PREAMBLE: begin
          if (!rx_dv) state <= IDLE;
          else if (rx_byte == 8'hD5) state <= DATA;
          else if (rx_byte != 8'h55 || rx_er) state <= DISCARD;
        end

        DATA: begin
          if (rx_dv) begin
            crc <= crc32_byte(crc, rx_byte);
            held_byte <= rx_byte;
            held <= 1'b1;
            write_valid <= held;
            write_data <= {1'b0, held_byte};
            if (rx_er) errored <= 1'b1;
            if (length == 11'd63) long_enough <= 1'b1;
            if (length == 11'(MAX_FRAME_BYTES)) errored <= 1'b1;
            else length <= length + 1'b1;
          end else begin
            state <= IDLE;
            write_valid <= held && frame_ok;
            write_data <= {1'b1, held_byte};
            write_end <= held;
            write_good <= frame_ok;
          end
        end

        default: begin
          if (!rx_dv) state <= IDLE;
        end
      endcase
    end
  end

endmodule
