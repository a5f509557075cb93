// RGMII transmit MAC: preamble, padding to the minimum frame, FCS and inter-frame gap.
module eth_tx_mac
  import eth_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       in_valid,
  output logic       in_ready,
  input  logic [8:0] in_data,          // {last, byte}
  output logic [4:0] in_fill,

  output logic [3:0] txd_rise,
  output logic [3:0] txd_fall,
  output logic       tx_ctl_rise,
  output logic       tx_ctl_fall,

  output logic       frame_sent,
  output logic       underrun
);

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} state_t;

  logic       staged_valid;
  logic       staged_ready;
  logic [8:0] staged_data;
  logic       byte_valid;
  logic       byte_ready;
  logic [8:0] byte_data;

  sync_fifo #(.WIDTH(9), .DEPTH(16)) staging (
    .clk(clk), .rst_n(rst_n),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
    .out_valid(staged_valid), .out_ready(staged_ready), .out_data(staged_data),
    .fill(in_fill)
  );

  // The head byte sits in a register, so the FIFO's fill compare and its
  // distributed-RAM read stay out of the CRC and state logic.
  assign staged_ready = !byte_valid || byte_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_data <= '0;
    end else if (staged_ready) begin
      byte_valid <= staged_valid;
      byte_data <= staged_data;
    end
  end

  state_t      state;
  logic [3:0]  count;
  logic [10:0] length;
  logic        length_full;             // length >= 59, no padding needed
  logic [31:0] crc;
  logic [7:0]  tx_byte;
  logic        tx_en;
  logic        tx_er;
  logic [7:0]  crc_byte;

  assign byte_ready = state == DATA;
  assign crc_byte = state == DATA ? byte_data[7:0] : 8'h00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      length <= '0;
      length_full <= 1'b0;
      crc <= '1;
      tx_byte <= '0;
      tx_en <= 1'b0;
      tx_er <= 1'b0;
      frame_sent <= 1'b0;
      underrun <= 1'b0;
    end else begin
      frame_sent <= 1'b0;
      underrun <= 1'b0;
      tx_er <= 1'b0;

      case (state)
        IDLE: begin
          tx_en <= 1'b0;
          tx_byte <= '0;
          count <= '0;
          length <= '0;
          length_full <= 1'b0;
          crc <= '1;
          if (byte_valid) state <= PREAMBLE;
        end

        PREAMBLE: begin
          tx_en <= 1'b1;
          tx_byte <= count == 4'd7 ? 8'hD5 : 8'h55;
          count <= count + 1'b1;
          if (count == 4'd7) state <= DATA;
        end

        // The builder stays at least eight bytes ahead, so an empty staging
        // FIFO here is a fault: the byte goes out with TX_ER and is counted.
        DATA: begin
          tx_byte <= byte_data[7:0];
          crc <= crc32_byte(crc, crc_byte);
          length <= length + 1'b1;
          if (length == 11'd58) length_full <= 1'b1;
          if (!byte_valid) begin
            tx_er <= 1'b1;
            underrun <= 1'b1;
          end else if (byte_data[8]) begin
            if (!length_full) state <= PAD;
            else state <= FCS;
            count <= '0;
          end
        end

        PAD: begin
          tx_byte <= '0;
          crc <= crc32_byte(crc, crc_byte);
          length <= length + 1'b1;
          if (length == 11'd58) length_full <= 1'b1;
          if (length_full) state <= FCS;
        end

        FCS: begin
          tx_byte <= ~crc[8*count[1:0] +: 8];
          count <= count + 1'b1;
          if (count == 4'd3) begin
            state <= GAP;
            count <= '0;
            frame_sent <= 1'b1;
          end
        end

        // A frame waiting at the end of the gap starts at once, so frames
        // are exactly 12 byte times apart.
        default: begin
          tx_en <= 1'b0;
          tx_byte <= '0;
          count <= count + 1'b1;
          if (count == 4'd11) begin
            count <= '0;
            length <= '0;
            length_full <= 1'b0;
            crc <= '1;
            if (byte_valid) state <= PREAMBLE;
            else state <= IDLE;
          end
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) length_full == (length >= 11'd59))
    else $error("transmit MAC length flag differs from the length");
  /* verilator lint_on SYNCASYNCNET */
`endif

  // RGMII OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txd_rise <= '0;
      txd_fall <= '0;
      tx_ctl_rise <= 1'b0;
      tx_ctl_fall <= 1'b0;
    end else begin
      txd_rise <= tx_byte[3:0];
      txd_fall <= tx_byte[7:4];
      tx_ctl_rise <= tx_en;
      tx_ctl_fall <= tx_en ^ tx_er;
    end
  end

endmodule
