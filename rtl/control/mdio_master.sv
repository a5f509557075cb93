// IEEE 802.3 clause 22 management frames to the PHY on MDC and MDIO.
module mdio_master #(
  parameter int HALF_PERIOD = 10          // control clocks, MDC = 2.5 MHz
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int FRAME_BITS = 64;
  localparam int READ_RELEASE = 46;       // first turnaround bit of a read

  logic [$clog2(2*HALF_PERIOD)-1:0] phase;
  logic [5:0]  bit_index;
  logic [63:0] frame;
  logic        frame_write;
  logic [15:0] read_shift;
  logic        mdio_sample;

  // Each bit starts with MDC low. MDIO changes one clock after the falling
  // edge, and MDIO is taken at the clock that raises MDC.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= '0;
      bit_index <= '0;
      frame <= '0;
      frame_write <= 1'b0;
      read_shift <= '0;
      read_data <= '0;
      mdio_sample <= 1'b1;
      mdc <= 1'b0;
      mdio_out <= 1'b1;
      mdio_oe <= 1'b0;
    end else begin
      mdio_sample <= mdio_in;

      if (!busy) begin
        if (start) begin
          busy <= 1'b1;
          phase <= '0;
          bit_index <= '0;
          frame_write <= write;
          frame <= {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy_address, register_address,
                    write ? 2'b10 : 2'b11, write ? write_data : 16'hFFFF};
        end
      end else begin
        phase <= phase + 1'b1;
        if (phase == '0) begin
          mdio_out <= frame[63];
          mdio_oe <= frame_write || bit_index < 6'(READ_RELEASE);
        end
        if (phase == ($bits(phase))'(HALF_PERIOD - 1)) mdc <= 1'b1;
        if (phase == ($bits(phase))'(HALF_PERIOD)) read_shift <= {read_shift[14:0], mdio_sample};
        if (phase == ($bits(phase))'(2*HALF_PERIOD - 1)) begin
          phase <= '0;
          mdc <= 1'b0;
          frame <= frame << 1;
          bit_index <= bit_index + 1'b1;
          if (bit_index == 6'(FRAME_BITS - 1)) begin
            busy <= 1'b0;
            mdio_oe <= 1'b0;
            if (!frame_write) read_data <= read_shift;
          end
        end
      end
    end
  end

endmodule
