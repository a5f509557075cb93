// Behavioural ECP5 PLL: output periods and phases from the divider settings.
`timescale 1ns / 1ps
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output reg INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // Time from the first measured input period to LOCK, in ns
  parameter real LOCK_TIME = 3000.0;

  // DIVIDERS AND PHASES
  localparam integer FEEDBACK_DIV =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

  localparam integer FEEDBACK_CPHASE =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_CPHASE  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_CPHASE :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_CPHASE : CLKOP_CPHASE;
  localparam integer FEEDBACK_FPHASE =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_FPHASE  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_FPHASE :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_FPHASE : CLKOP_FPHASE;

  // The loop aligns the feedback output with CLKI, so every output is placed
  // by the difference of its phase counters to the feedback output's, in VCO
  // periods with FPHASE in eighths. This holds whichever CPHASE value a tool
  // takes as zero phase.
  function real phase_vco(input integer cphase, input integer fphase);
    phase_vco = (cphase - FEEDBACK_CPHASE) + (fphase - FEEDBACK_FPHASE) / 8.0;
  endfunction

  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

  real input_period;
  real vco_period;
  real reference;
  real last_edge;
  integer edges;
  reg running;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
    INTLOCK = 1'b0;
    running = 1'b0;
    edges = 0;
    input_period = 0.0;
  end

  // INPUT MEASUREMENT AND LOCK
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      edges = 0;
      running = 1'b0;
      LOCK = 1'b0;
      INTLOCK = 1'b0;
    end else begin
      if (edges > 0 && edges <= 16)
        input_period = ($realtime - last_edge) / edges + input_period * (edges - 1) / edges;
      last_edge = $realtime;
      if (edges == 16) begin
        vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
        reference = $realtime + LOCK_TIME;
        running = 1'b1;
      end
      if (edges < 17) edges = edges + 1;
    end
  end

  always @(posedge running) begin
    #(LOCK_TIME);
    if (running) begin
      LOCK = 1'b1;
      INTLOCK = 1'b1;
    end
  end

  // OUTPUT CLOCKS
  // Edges are placed at absolute times from one reference so that the
  // outputs keep their frequency ratios exactly over a long run.
  task automatic run_output(input integer output_index, input integer div,
                            input integer cphase, input integer fphase);
    real period;
    real start;
    real next_edge;
    longint half_count;
    period = vco_period * div;
    start = reference + phase_vco(cphase, fphase) * vco_period;
    while (start < $realtime) start = start + period;
    half_count = 0;
    while (running) begin
      next_edge = start + half_count * period / 2.0;
      if (next_edge > $realtime) #(next_edge - $realtime);
      if (!running) break;
      case (output_index)
        0: CLKOP = ~half_count[0];
        1: CLKOS = ~half_count[0];
        2: CLKOS2 = ~half_count[0];
        default: CLKOS3 = ~half_count[0];
      endcase
      half_count = half_count + 1;
    end
    case (output_index)
      0: CLKOP = 1'b0;
      1: CLKOS = 1'b0;
      2: CLKOS2 = 1'b0;
      default: CLKOS3 = 1'b0;
    endcase
  endtask

  always @(posedge running) if (CLKOP_ENABLE == "ENABLED") run_output(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
  always @(posedge running) if (CLKOS_ENABLE == "ENABLED") run_output(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
  always @(posedge running) if (CLKOS2_ENABLE == "ENABLED") run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
  always @(posedge running) if (CLKOS3_ENABLE == "ENABLED") run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);

endmodule
