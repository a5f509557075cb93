// Clause 22 PHY management slave with frame and MDC timing checks.
`timescale 1ns / 1ps
module mdio_phy #(
  parameter logic [4:0]  ADDRESS = 5'd1,
  parameter logic [31:0] IDENTIFIER = 32'h7C50_0D10,   // registers 2 and 3, a model value
  parameter real         OUTPUT_DELAY = 100.0          // after the MDC rising edge, 0 to 300 ns
) (
  input  logic mdc,
  inout  wire  mdio,
  output logic driving
);

  // MDC limits of IEEE 802.3 clause 22.2.2.11 and the MDIO setup and hold of 22.3.4
  localparam real MIN_PERIOD = 400.0 - 0.01;
  localparam real MIN_PULSE = 160.0 - 0.01;
  localparam real MIN_SETUP = 10.0;
  localparam real MIN_HOLD = 10.0;
  localparam real STALL_LIMIT = 2000.0;

  // CHECK RESULTS
  int errors = 0;
  int frames_read = 0;
  int frames_written = 0;
  int frames_elsewhere = 0;                 // frames for another PHY address
  int preamble_bits = 0;                    // preamble length of the last frame
  logic [4:0]  last_register = '0;
  logic [15:0] last_data = '0;

  task automatic report(input string message);
    errors++;
    $display("%0t MDIO PHY ERROR %s", $time, message);
  endtask

  // REGISTERS
  logic [15:0] registers [32];
  logic [15:0] writable [32];

  task automatic load_defaults();
    for (int i = 0; i < 32; i++) begin
      registers[i] = '0;
      writable[i] = '0;
    end
    registers[0] = 16'h1140;  writable[0] = 16'h7FFF;   // control, bit 15 ignored
    registers[1] = 16'h796D;                             // status
    registers[2] = IDENTIFIER[31:16];
    registers[3] = IDENTIFIER[15:0];
    registers[4] = 16'h01E1;  writable[4] = 16'hFFFF;   // advertisement
    registers[9] = 16'h0300;  writable[9] = 16'hFFFF;   // 1000BASE-T control
    registers[31] = 16'h0000; writable[31] = 16'hFFFF;  // vendor scratch
  endtask

  initial load_defaults();

  // OUTPUT
  // A bench can change output_delay between frames.
  real  output_delay = OUTPUT_DELAY;
  logic phy_oe = 1'b0;
  logic phy_out = 1'b1;
  bit   phy_turn = 1'b0;                    // bits in which the PHY owns MDIO

  assign mdio = phy_oe ? phy_out : 1'bz;
  assign driving = phy_oe;

  task automatic drive_after_delay(input logic enable, input logic value);
    fork
      begin
        #(output_delay);
        phy_oe = enable;
        phy_out = value;
        // The release is the PHY's own change, so its turn ends just after it
        if (!enable) #(0.01) phy_turn = 1'b0;
      end
    join_none
  endtask

  // MDC TIMING
  realtime last_rise = -1.0e9;
  realtime last_fall = -1.0e9;
  realtime last_change = -1.0e9;
  bit      clocked = 1'b0;

  always @(posedge mdc) begin
    if (clocked && $realtime - last_rise < MIN_PERIOD)
      report($sformatf("MDC period %.1f ns, faster than 2.5 MHz", $realtime - last_rise));
    if (clocked && $realtime - last_fall < MIN_PULSE)
      report($sformatf("MDC low for %.1f ns, below 160 ns", $realtime - last_fall));
  end

  always @(negedge mdc) begin
    if (clocked && $realtime - last_rise < MIN_PULSE)
      report($sformatf("MDC high for %.1f ns, below 160 ns", $realtime - last_rise));
    last_fall = $realtime;
  end

  // FRAME DECODE
  // Bits are counted from the first start bit: 0 and 1 start, 2 and 3
  // operation, 4 to 8 PHY address, 9 to 13 register, 14 and 15 turnaround,
  // 16 to 31 data. The PHY's turn of a read runs from bit 14 to bit 31.
  typedef enum logic [1:0] {PREAMBLE, FRAME, RESYNC} phase_t;
  phase_t      phase = PREAMBLE;
  int          ones = 0;
  int          position = 0;
  logic [31:0] shift = '0;
  logic        reading = 1'b0;
  logic        selected = 1'b0;
  logic [15:0] read_value = '0;

  always @(posedge mdc) begin
    logic sample;
    sample = mdio;
    if (sample !== 1'b0 && sample !== 1'b1)
      report($sformatf("MDIO is %b at the MDC rising edge", sample));
    if (!phy_turn && $realtime - last_change < MIN_SETUP)
      report($sformatf("MDIO changed %.1f ns before the MDC rising edge", $realtime - last_change));
    clocked = 1'b1;
    last_rise = $realtime;

    case (phase)
      PREAMBLE, RESYNC: begin
        if (sample === 1'b1) begin
          ones++;
        end else begin
          if (phase == PREAMBLE && ones < 32)
            report($sformatf("preamble of %0d ones before the start bit", ones));
          preamble_bits = ones;
          phase = phase_t'(phase == PREAMBLE && ones >= 32 ? FRAME : RESYNC);
          ones = 0;
          position = 1;
          shift = '0;
        end
        // A frame seen after a fault is decoded again once 32 ones have passed
        if (phase == RESYNC && ones >= 32) phase = PREAMBLE;
      end

      FRAME: begin
        shift = {shift[30:0], sample};
        if (position == 1 && sample !== 1'b1) begin
          report("start of frame is 00, not 01");
          phase = RESYNC;
        end
        if (position == 3) begin
          reading = shift[1:0] == 2'b10;
          if (shift[1:0] != 2'b01 && shift[1:0] != 2'b10) begin
            report($sformatf("operation code %b", shift[1:0]));
            phase = RESYNC;
          end
        end
        if (position == 13) begin
          selected = shift[9:5] == ADDRESS;
          last_register = shift[4:0];
          read_value = registers[shift[4:0]];
        end

        // Turnaround and data of a read: the station must have released MDIO,
        // and the wire must then carry what this PHY drives
        if (phase == FRAME && reading) begin
          if (position == 14) begin
            phy_turn = 1'b1;
            if (sample !== 1'b1) report("station drives MDIO in the first turnaround bit of a read");
            if (selected) drive_after_delay(1'b1, 1'b0);
          end else if (position >= 15) begin
            logic expected;
            expected = !selected ? 1'b1 : position == 15 ? 1'b0 : read_value[31 - position];
            if (sample !== expected)
              report($sformatf("read bit %0d is %b on the wire, PHY drives %b", position, sample, expected));
            if (position < 31 && selected) drive_after_delay(1'b1, read_value[30 - position]);
          end
        end

        if (phase == FRAME && !reading && position == 15 && shift[1:0] != 2'b10) begin
          report($sformatf("write turnaround %b, not 10", shift[1:0]));
          phase = RESYNC;
        end

        if (phase == FRAME && position == 31) begin
          if (!selected) begin
            frames_elsewhere++;
          end else if (reading) begin
            frames_read++;
            last_data = read_value;
            drive_after_delay(1'b0, 1'b1);
          end else begin
            frames_written++;
            last_data = shift[15:0];
            registers[last_register] = (registers[last_register] & ~writable[last_register])
                                     | (shift[15:0] & writable[last_register]);
          end
          phase = PREAMBLE;
          ones = 0;
          // The PHY releases MDIO after its delay, so its turn ends with that change
          if (!(reading && selected)) phy_turn = 1'b0;
        end
        position++;
      end

      default: phase = PREAMBLE;
    endcase
  end

  // MDIO CHANGES
  // The station changes MDIO only while MDC is low, after the falling edge.
  always @(mdio) begin
    if (!phy_turn && mdc === 1'b1)
      report($sformatf("MDIO changed %.1f ns after the MDC rising edge, while MDC is high",
                       $realtime - last_rise));
    else if (!phy_turn && $realtime - last_rise < MIN_HOLD)
      report($sformatf("MDIO changed %.1f ns after the MDC rising edge", $realtime - last_rise));
    last_change = $realtime;
  end

  // A frame that stops once its start bits have been seen is cut short
  always begin
    #(STALL_LIMIT / 4);
    if (phase == FRAME && $realtime - last_rise > STALL_LIMIT) begin
      report($sformatf("frame stopped after %0d bits, MDC still for %.0f ns", position,
                       $realtime - last_rise));
      phase = PREAMBLE;
      ones = 0;
      phy_turn = 1'b0;
      phy_oe = 1'b0;
    end
  end

endmodule
