# Top level bring-up: pins, clocks and the SDRAM read path

These runs checked that the pin plan, the PLLs and the I/O ring place and
route before the units were complete, and fixed the SDRAM read latency that
the top level hands to the buffer.

## Placement with stubs for the units

The top level was synthesized with the real control unit, I/O ring, clock
generator and link receivers, and with port-only stubs for the readout core,
event builder, SDRAM buffer and Ethernet unit:

```
yosys -p "read_slang --empty-blackboxes $(yosys-config --datdir)/ecp5/cells_bb.v \
  --top tpc_top <rtl files and stubs>; synth_ecp5 -nowidelut -top tpc_top -json tpc_top.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json tpc_top.json \
  --lpf constraints/tpc_top.lpf --placer static --seed 1 --report report_2.json
```

| Item | Result |
|---|---|
| I/O | 118 of 365, every port at its LPF site, LVDS on C pins accepted |
| Primary clocks (DCCA) | 14, as planned |
| I/O logic | 24 IOLOGIC (links), 67 SIOLOGIC (SDRAM and RGMII) |
| PLLs | 2, PLL A at X1/Y4/EHXPLL_UL, PLL B at X2/Y94/EHXPLL_LL |
| Worst clock | control_clk 107.99 MHz for 50 MHz, link clocks 167 MHz or more for 120 MHz |
| memory_clk to capture_clk | 1.59 ns (budget 8.96 ns) |
| capture_clk to memory_clk falling edge | 1.35 ns (budget 6.04 ns) |

The first run placed PLL A at the lower-left site and reached the oscillator
through the fabric. A BEL attribute now holds PLL A at the upper-left site,
whose dedicated input is the oscillator pin, and the second run shows it
there. The data pins of the SDRAM carry an output and an input DDR register on
the same capture clock, and nextpnr packs both into one SIOLOGIC per pin.

## SDRAM read latency

The clock notes first counted the read data one cycle late: CAS latency 3
puts the data out tAC after the second edge after the READ edge, not the
third. The I/O ring testbench (tb/control/io_ring_tb.sv, clock generator,
I/O ring, primitive models and the SDRAM model) showed the first word of a
burst in cycle 7 after the READ, and all eight words in order. The top level
now sets the buffer's READ_LATENCY to 7, and the clock notes carry the
corrected window (47.2 ns to 50.9 ns after the command edge, capture at
48.96 ns).

| Model round trip (T_RETURN) | Result |
|---|---|
| 0 ns | every word missed (unknown) |
| 1.5 ns | pass |
| 5.0 ns | pass |
| 8.3 ns | pass |

## Whole design

With every unit as it stood at 14:50 UTC, the physics image packed to
98,056 logic cells of 83,640 (117 %), 113 EBRs and 100 multipliers, and the
placement was stopped. Synthesis gave 57,177 LUT4, 12,045 CCU2C, 1,763
TRELLIS_DPR16X4 and 58,637 flip-flops. No routed result of the whole design
exists yet.

## Not checked

The clock insertion delay from a PCLK pin to the edge I/O logic is not in
nextpnr's reports, so the link and RGMII receive budgets rest on the assumed
figure in the clock notes.
