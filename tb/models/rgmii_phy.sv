// RGMII-ID PHY: receive data centred on RXC, transmit sampled after the internal TXC delay.
`timescale 1ns / 1ps
module rgmii_phy #(
  parameter real PERIOD = 8.0,           // ns, 125 MHz from the PHY's own oscillator
  parameter real PPM = 35.0,
  parameter real TX_DELAY = 2.0          // internal TXC delay of the PHY, ns
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  import "DPI-C" function int host_phy_transmit(input longint time_ps);
  import "DPI-C" function void host_phy_receive(input int enable, input int error, input int data,
                                                input longint time_ps);

  // TOWARDS THE BOARD
  // Each half carries its nibble from a quarter period before to a quarter
  // period after the clock edge that samples it.
  initial begin : receive_clock
    real period;
    real edge_time;
    int  byte_value;
    logic valid;
    period = PERIOD / (1.0 + PPM * 1.0e-6);
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'h0;
    edge_time = 3.3;
    forever begin
      #(edge_time - period / 4.0 - $realtime);
      byte_value = host_phy_transmit(longint'($realtime * 1000.0));
      valid = byte_value >= 0;
      rx_ctl = valid;
      rxd = valid ? byte_value[3:0] : 4'h0;
      #(edge_time - $realtime);
      rxc = 1'b1;
      #(edge_time + period / 4.0 - $realtime);
      rxd = valid ? byte_value[7:4] : 4'h0;
      #(edge_time + period / 2.0 - $realtime);
      rxc = 1'b0;
      edge_time = edge_time + period;
    end
  end

  // FROM THE BOARD
  logic       enable_sample;
  logic [3:0] low_nibble;
  logic       previous_enable = 1'b0;
  logic       glitch;
  int         frames_seen = 0;
  int         frame_byte = 0;
  int         glitch_frame = -1;

  // A planted fault for the host's frame checks: TX_CTL low for one byte
  // time, 100 bytes into the given frame from the board
  initial void'($value$plusargs("tx_ctl_glitch_frame=%d", glitch_frame));

  always @(posedge txc) begin
    #(TX_DELAY);
    enable_sample = tx_ctl;
    low_nibble = txd;
  end

  always @(negedge txc) begin
    #(TX_DELAY);
    if (enable_sample && !previous_enable) begin
      frames_seen++;
      frame_byte = 0;
    end
    glitch = enable_sample && frames_seen == glitch_frame && frame_byte == 100;
    previous_enable = enable_sample;
    frame_byte++;
    host_phy_receive(int'(enable_sample && !glitch), int'(enable_sample ^ tx_ctl),
                     int'({txd, low_nibble}), longint'($realtime * 1000.0));
  end

endmodule
