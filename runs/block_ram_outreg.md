# Block RAM reads from the output register

Every block RAM was built by Yosys's memory mapping, which leaves the
DP16KD output register off, so each read gave its word 5.03 ns after the
clock (4.85 ns on DOA in the 36-bit mode) and the routed images had such
reads on the memory clock and on the core clock. `ram_sdp_outreg` now
instantiates DP16KD blocks with `REGMODE_B = OUTREG` (0.81 ns), and the
block FIFO of the SDRAM buffer, the decoder tables and the event table use
it, each with one more read stage around it. The core registers take the
register request into flip-flops on entry. Before is 29f63cd, after is the
RTL of 7b7768a.

The first version of the cell built every word wider than 18 bits from
18-bit blocks. That cost ten EBRs (166 in the physics image), and the
calibration image, at 204 of 208 before, would not have fitted. With
`ONE_CLOCK` the decoder tables and the event table now take one 36-bit
block each, and only the dual-clock block FIFO takes two.

## Out of context

`flow/ooc.sh` with seeds "1 2 3", on a `git archive` export of 29f63cd and
on the working tree. The decoder was run with `rtl/common/tpc_pkg.sv
rtl/common/ram_sdp.sv rtl/common/dsp_multiply.sv
rtl/link/sequence_decoder.sv` (before; `ram_sdp_outreg.sv` after), the
buffer and the builder with the file lists of runs/sdram_timing.md and
runs/builder_ooc.md, plus `ram_sdp_outreg.sv`.

| Unit, clock (target) | 29f63cd, seeds 1 / 2 / 3 | 7b7768a |
|---|---|---|
| sequence_decoder, clk (100 MHz) | 127.65 / 129.52 / 126.57 MHz | 144.47 / 143.02 / 144.53 MHz |
| sdram_buffer, sdram_clk (133 MHz) | 151.65 / 156.27 / 155.04 MHz | 158.30 / 148.26 / 164.23 MHz |
| sdram_buffer, core_clk | 183.79 / 178.41 / 174.92 MHz | 183.05 / 194.40 / 185.12 MHz |
| sdram_buffer, tx_clk | 166.36 / 166.83 / 159.97 MHz | 166.81 / 162.73 / 166.97 MHz |
| event_builder, clk (100 MHz) | 120.70 / 119.25 / 117.55 MHz | 118.25 / 122.22 / 123.00 MHz |

| Unit | LUT4 / FF / EBR before | after |
|---|---|---|
| sequence_decoder | 301 / 516 / 1 | 337 / 489 / 1 |
| sdram_buffer | 766 / 1,612 / 2 | 802 / 1,648 / 3 |
| event_builder | 3,688 / 3,605 / 17 | 3,663 / 3,530 / 17 |

The decoder's worst path was the table read into `parse_table` on seeds 1
and 3 (4.85 ns clock to output, 2.6 ns routing). Now every seed ends in
fabric logic behind the table registers (`parse_table` or `staged_valid`
into the correction stage and the flush enables, 6.9 to 7.0 ns, 4.5 to
5.1 ns of it routing). The decoder had more flip-flops before because Yosys adds
a bypass for the old table's read during a write. The buffer's block FIFO RAM into its slots (5.05 + 1.35 ns, seed 2
before) is gone from the lists, and every seed of the memory clock now ends
on the burst choice into `last_bank` (6.1 to 6.7 ns, 2.9 to 3.5 ns routing),
which held seeds 1 and 3 before and which this change does not touch, so
the spread between seeds is placement. The event
table into the summary FIFO (5.46 ns logic, seed 1) is gone from the
builder's lists, where every seed now ends on a wire of 6.3 to 6.8 ns (a
link's `included` or `rec_ready` into the grant, the request offset into
the register read data), as seeds 2 and 3 did before.

An earlier run of the 18-bit version gave the decoder 155.30 / 145.88 /
144.51 MHz and the builder 113.74 / 114.84 / 120.55 MHz, the latter ending
on `summary_state` through the slot count into the register read data.

## Whole images

`make -j2 pack` (flow/synth.sh and `nextpnr-ecp5 --pack-only` with
`flow/pack_check.py`) on the tree of 7b7768a, and the physics image of
29f63cd exported with `git archive`:

| Run | Image | Logic cells (TRELLIS_COMB) | LUT4 (Yosys) | FF | EBR |
|---|---|---|---|---|---|
| e0f3e0f (runs/full_image_pack.md) | physics | 68,065 | | 53,095 | 156 |
| 29f63cd | physics | 70,171 (84%) | 40,242 | 58,073 | 156 |
| 7b7768a | physics | 70,208 (84%) | 40,279 | 58,192 | 157 |
| e0f3e0f (runs/full_image_pack.md) | calibration | 70,784 | | 54,409 | 204 |
| 7b7768a | calibration | 73,203 (88%) | 42,784 | 59,506 | 205 (99%) |

Both images fit. `flow/outreg_check.py`, now the last step of
`flow/synth.sh`, finds 11 DP16KD from `ram_sdp_outreg` in each image, all
with `REGMODE_B` OUTREG. It failed as it should on a netlist of the cell
alone built with `REGMODE_B("NOREG")`.

## Tests

On the RTL of 7b7768a: `make lint`, `tb/common/run.sh` (the cell's own
testbench in Icarus and Verilator with six shapes, and the async_fifo
testbench with two registered sets), `tb/link/run_decoder.sh` (25 cases),
`tb/builder/run.sh` (nine scenarios and the ring, rates and 59,340 busy
cycles as before), `tb/core/run.sh basic_clusters`, `make pack` and
`JOBS=3 tb/top/regress.sh ci` (27 of 27) pass. On the RTL of fa13690,
which differs only in the 18-bit tables: `tb/sdram/run.sh` (rates and bus
word counts equal to 29f63cd), `tb/link/run.sh`, `tb/eth/run.sh`,
`tb/control/run.sh`, `tb/core/run.sh zigzag_samples` and `python3
flow/mutate.py run` (four of four caught, after planted fault 3 was moved to
the request register's line) pass, except the physics run of
`zigzag_samples`, which fails as on 29f63cd as its listed known miss (933
clusters dropped against 911). The builder testbench's new check of a read
and write of one event table entry in one cycle failed as it should on a
copy that reads every written entry.

`tb/xcheck/run.sh physics` first failed to build in Icarus, because the
instantiated blocks carried every pin multiplexer setting of the installed
DP16KD, which the model does not declare. The flows now leave out the
settings that name their own pin, and the run passes on the RTL of fa13690
and of 7b7768a (no unknown output sample).

## Not checked

- The cell's testbench is minimal: six shapes on one clock, random traffic
  against a cycle model, and one directed latency sequence. The units'
  testbenches are the real check.
- The collision rule of the DP16KD model is seen to make an unknown word only
  in the order where the write runs first, and the model loads no INITVAL, so
  an unwritten word reads unknown.
- Which clock and enable load the DOA half of a 36-bit read is not documented.
  The cell sets both output registers and both enables, which covers either
  only because it is used with one clock. nextpnr times DOA from CLKA.
- The gate-level run (`tb/gate/run.sh`) was not made, and no placement or
  routing of a whole image was made.
