# Block RAM reads from the output register

Every block RAM was built by Yosys's memory mapping, which leaves the
DP16KD output register off, so each read gave its word 5.03 ns after the
clock (4.85 ns on DOA in the 36-bit mode) and the routed images had such
reads on the memory clock and on the core clock. `ram_sdp_outreg` now
instantiates DP16KD blocks with `REGMODE_B = OUTREG` (0.81 ns), and the
block FIFO of the SDRAM buffer, the decoder tables and the event table use
it, each with one more read stage around it. The core registers take the
register request into flip-flops on entry. Before is 29f63cd, after is the
RTL of fa13690 (e5c9c14 adds only the netlist check and documents).

## Out of context

`flow/ooc.sh` with seeds "1 2 3", on a `git archive` export of 29f63cd and
on the working tree of e5c9c14. The decoder was run with
`rtl/common/tpc_pkg.sv rtl/common/ram_sdp.sv rtl/common/dsp_multiply.sv
rtl/link/sequence_decoder.sv` (before; `ram_sdp_outreg.sv` after), the
buffer and the builder with the file lists of runs/sdram_timing.md and
runs/builder_ooc.md, plus `ram_sdp_outreg.sv`.

| Unit, clock (target) | 29f63cd, seeds 1 / 2 / 3 | e5c9c14 |
|---|---|---|
| sequence_decoder, clk (100 MHz) | 127.65 / 129.52 / 126.57 MHz | 155.30 / 145.88 / 144.51 MHz |
| sdram_buffer, sdram_clk (133 MHz) | 151.65 / 156.27 / 155.04 MHz | 162.97 / 163.77 / 149.21 MHz |
| sdram_buffer, core_clk | 183.79 / 178.41 / 174.92 MHz | 194.74 / 202.72 / 183.52 MHz |
| sdram_buffer, tx_clk | 166.36 / 166.83 / 159.97 MHz | 166.92 / 166.11 / 158.63 MHz |
| event_builder, clk (100 MHz) | 120.70 / 119.25 / 117.55 MHz | 113.74 / 114.84 / 120.55 MHz |

| Unit | LUT4 / FF / EBR before | after |
|---|---|---|
| sequence_decoder | 301 / 516 / 1 | 331 / 489 / 2 |
| sdram_buffer | 766 / 1,612 / 2 | 804 / 1,648 / 3 |
| event_builder | 3,688 / 3,605 / 17 | 3,661 / 3,530 / 18 |

The decoder's worst path was the table read into `parse_table` on seeds 1
and 3 (4.85 ns clock to output, 2.6 ns routing). It is now the table's read
address (`register_read` and `table_write` into ADB, 6.4 to 6.9 ns, 4.3 to
4.8 ns of it routing). The decoder had fewer flip-flops before only because
Yosys adds a bypass for the old table's read during a write. The buffer's
block FIFO RAM into its slots (5.05 + 1.35 ns, seed 2) is gone from the
lists, and the memory clock is held by the burst choice into `last_bank`
on seeds 1 and 3 (as on seeds 1 and 3 before, now 6.1 and 6.7 ns) and by
the command register on seed 2. Seed 3 is 5.8 MHz lower on that untouched path. The
event table into the summary FIFO (5.46 ns logic, seed 1) is gone from the
builder's lists, and every seed now ends on `summary_state` through the slot
count into the register read data, 8.3 to 8.8 ns of which 5.7 to 6.1 ns are
routing. The builder lost 7 and 4 MHz on seeds 1 and 2 to that path and
still passes 100 MHz.

## Physics image

`make synth` for the physics image (flow/synth.sh) and `nextpnr-ecp5
--pack-only` with `flow/pack_check.py`, on 29f63cd exported and on the
tree of e5c9c14:

| Run | Logic cells (TRELLIS_COMB) | LUT4 (Yosys) | FF | EBR |
|---|---|---|---|---|
| e0f3e0f (runs/full_image_pack.md) | 68,065 | | 53,095 | 156 |
| 29f63cd | 70,171 (84%) | 40,242 | 58,073 | 156 |
| e5c9c14 | 70,328 (84%) | 40,399 | 58,192 | 166 |

The ten more EBRs are the second block of every 33 to 36-bit RAM that moved
to `ram_sdp_outreg` (eight decoder tables, the block FIFO and the event
table), because the cell uses the 18-bit shape on both ports where Yosys
used the 36-bit mode. `flow/outreg_check.py`, now the last step of
`flow/synth.sh`, finds 20 DP16KD from `ram_sdp_outreg`, all with
`REGMODE_B` OUTREG, beside 146 others. It failed as it should on a netlist
of the cell alone built with `REGMODE_B("NOREG")`.

## Tests

On the tree of e5c9c14 (RTL as committed in fa13690): `make lint`,
`tb/common/run.sh` (the cell's own testbench in Icarus and Verilator, and
the async_fifo testbench with two registered sets), `tb/link/run_decoder.sh`
(25 cases), `tb/sdram/run.sh` (rates and bus word counts equal to 29f63cd:
2.401 / 0.603, 2.369, 2.964, and 3.177, 3.179, 2.940 Gb/s),
`tb/builder/run.sh` (nine scenarios and the ring, 59,340 busy cycles as
before), `tb/core/run.sh basic_clusters` and `zigzag_samples`, and
`JOBS=3 tb/top/regress.sh ci` (27 of 27 in 18 minutes) pass.
`zigzag_samples` fails its physics run as on 29f63cd, its listed known miss,
with 933 clusters dropped against 911 before. The builder testbench's new
check of a read and write of one event table entry in one cycle failed as it
should on a copy that reads every written entry.

The cell's testbench is minimal: four shapes on one clock, random traffic
against a cycle model, and one directed latency sequence. The collision rule
of the DP16KD model is seen to make an unknown word only for the order in
which the write runs first, and the model loads no INITVAL into the RAM, so
an unwritten word reads unknown. The four-state top-level run
(`tb/xcheck/run.sh physics`) first failed to build in Icarus, because the
instantiated blocks carried every pin multiplexer setting of the installed
DP16KD, which the model does not declare. The flows now leave out the
settings that name their own pin, and the run passes (no unknown output
sample, 444 s). The physics image counts above were taken before that
change, which only drops those default settings (the decoder out of context
gives the same 155.30 MHz on seed 1 after it). The gate-level run
(`tb/gate/run.sh`) was not made, and no placement or routing of a whole
image was made.
