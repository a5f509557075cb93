// Core, SDRAM, capture, control and Ethernet transmit clocks from the 50 MHz oscillator.
module clock_generator (
  input  logic clk50,
  output logic core_clk,      // 75 MHz
  output logic memory_clk,    // 100 MHz
  output logic capture_clk,   // 100 MHz, 322.5 degrees after memory_clk
  output logic control_clk,   // 50 MHz
  output logic tx_clk,        // 125 MHz
  output logic pll_a_locked,
  output logic pll_b_locked
);

  // PLL A
  // VCO 600 MHz from 50 MHz / 2 * 3 * 8. The capture phase is 5 VCO cycles
  // plus 3/8 of one on top of the zero-phase setting (CPHASE 4). PLL A is
  // held at the upper-left site, whose dedicated input is the oscillator pin,
  // so the SDRAM clocks see no fabric routing jitter. PLL B takes the
  // oscillator through the fabric.
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  (* FREQUENCY_PIN_CLKI = "50" *)
  (* FREQUENCY_PIN_CLKOP = "75" *)
  (* FREQUENCY_PIN_CLKOS = "100" *)
  (* FREQUENCY_PIN_CLKOS2 = "100" *)
  (* FREQUENCY_PIN_CLKOS3 = "50" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(2),
    .CLKFB_DIV(3),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(8),
    .CLKOP_CPHASE(4),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(6),
    .CLKOS_CPHASE(4),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(6),
    .CLKOS2_CPHASE(9),
    .CLKOS2_FPHASE(3),
    .CLKOS3_ENABLE("ENABLED"),
    .CLKOS3_DIV(12),
    .CLKOS3_CPHASE(4),
    .CLKOS3_FPHASE(0)
  ) pll_a (
    .CLKI(clk50),
    .CLKFB(core_clk),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(core_clk),
    .CLKOS(memory_clk),
    .CLKOS2(capture_clk),
    .CLKOS3(control_clk),
    .LOCK(pll_a_locked),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  // PLL B
  // VCO 625 MHz from 50 MHz / 2 * 5 * 5.
  (* FREQUENCY_PIN_CLKI = "50" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(2),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(5),
    .CLKOP_CPHASE(2),
    .CLKOP_FPHASE(0)
  ) pll_b (
    .CLKI(clk50),
    .CLKFB(tx_clk),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(tx_clk),
    .CLKOS(),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(pll_b_locked),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

endmodule
