# Core paths between units

The routed images of round 6 (b8a63fe, runs/locked_shell_pnr.md) miss the
core clock on every seed. Apart from the finders, four groups of late core
endpoints have the same cause. A signal leaves a register in one unit and
passes several LUTs in another before it reaches a register, and the placer
puts the two units tens of tiles apart. We moved a register to the unit
boundary on each of them, so the long wire has a cycle of its own.

## Late endpoints before

Endpoints of the round 6 reports later than 12.33 ns (the 1 ns margin of
the late lists that `flow/late_endpoints.py` writes), and the latest of them,
for seeds 1 / 2 / 3 / 4:

| Path | Image | Endpoints | Latest, ns |
|---|---|---|---|
| histogram update queue write data, all links | calibration | 23 / 16 / 21 / 9 | 18.34 / 18.06 / 16.09 / 13.01 |
| format error counter enable, link 4 | calibration | 16 / 8 / 16 / 16 | 14.58 / 12.48 / 14.90 / 14.87 |
| decoder table read address, all links | calibration | 8 / 2 / 18 / 9 | 13.07 / 12.37 / 13.64 / 13.57 |
| register window enables | calibration | 38 / 0 / 1 / 13 | 14.06 / - / 12.42 / 13.23 |
| decoder table read address, all links | physics | 0 / 4 / 0 / 0 | - / 12.60 / - / - |
| register window enables | physics | 0 / 0 / 2 / 22 | - / - / 12.51 / 12.96 |

## Causes and fixes

**Histograms.** The worst path of the calibration image starts at the
HIST_SHIFT register and crosses the die twice:

```
Info:    routing  4.08  5.59 Net core.g_link[0].g_histogram.histogram.bin_LUT4_Z_B_LUT4_Z_1_D_LUT4_Z_1_D[1] (56,48) -> (105,67)
Info:    routing  7.32 13.13 Net core.g_link[0].g_histogram.histogram.bin_LUT4_Z_B_LUT4_Z_D_LUT4_C_Z_LUT4_Z_D[2] (105,67) -> (21,29)
Info:      setup  0.00 18.34 Source core.g_link[0].g_histogram.histogram.update_queue.mem.0.0$DPRAM_COMB0.WD
```

The eight histogrammers decode the same shift, so Yosys shared that part of
the bin logic among them and placed it at (105,67). The cluster itself
(`hist_valid`, `hist_channel`, `hist_charge`) came unregistered from the
finder's merge walk. The histogrammer now registers every input: the
cluster, the read request and address, the clear request and the shift. The
shift and the read address copies carry a keep, because they would
otherwise be merged back into one register. Every request reaches the slot
selection one cycle later and in the same order as before, so reads during
updates, clears in traffic and the 4,096-cycle clear behave as before. The
idle clear check of the testbench waits the extra cycle before it counts.

**Format error counter.** The 16-bit counter of link 4 was placed at
(70,44), beside the register window's read multiplexer, while its enable
came from the parse stage of the decoder at (119,37). The parse stage now
sets a one-cycle flag and the counter counts the flag, so an error reaches
FORMAT_ERRORS one cycle later. The count and its stop at 65,535 are
unchanged.

**Register window.** The writes in DECODE were enabled by the address
decode and the range checks of the request, eight LUT levels deep, and the
fields they load (the held table word, for example) are placed near their
users. The request is now decoded when it is taken in, into a one-hot
target and an error flag, so DECODE applies registered results and the
access still takes three cycles. The histogram answer (`hist_read_done` of
the link read and its data) is registered before it enables `reg_rdata`.

**Decoder table.** The read address was a multiplexer between the FIFO
head and `table_address`, selected by the lookup decision. That decision
runs through the word FIFO's fill, the finder's ready and a compare with
`table_address` from the register window 60 tiles away, seven to ten levels
in all. The select is now `register_turn`, a flip-flop set a cycle ahead,
and the register side reads from a kept copy of `table_address`. The store
strobe and word are registered with it, so the whole register side of the
table works one cycle late and a table word is shown four cycles after its
address. The register window waits one more cycle (TABLE_HOLD) before a
table read. The read enable no longer waits for the finder's ready, so a
pad header's entry may be read again while the header waits. That is
harmless, because `ram_data` is taken only two cycles after a lookup or a
register read. A lookup in the cycle of a store from the register window
still reads the old entry, and a store or an address change still delays a
pad header by one cycle.

The decoder testbench checks the register port against the address of four
cycles before. Run on the old decoder that check fails (87 mismatches on
basic_clusters link 0). Its flush_between run put the flush at cycle 300,
the first cycle of the gap between two fragments on the old decoder (the
gap runs from 300 to about 342). The new decoder ends the first fragment
one cycle later, so the flush at 300 closed it with the lost flag. The run
now flushes at 320, in the middle of the gap (302 to about 342).

**Finder thresholds.** The per-link copies of PEAK_THRESHOLD and
SPLIT_FRACTION in the readout core had been merged by Yosys into one
register (link 7's). They now carry a keep too.

## Before and after

Out of context with `flow/ooc.sh` at 100 MHz, seeds 1, 2 and 3 side by side,
on `git archive` exports of fe17784 and of the branch, with the file lists
of runs/histogram_area.md and runs/block_ram_outreg.md. The histogrammer was
run at 30d41a1 and the other two on a tree whose unit files equal those of
53d922d:

| Unit | fe17784 | 53d922d |
|---|---|---|
| histogrammer | 114.30 / 117.36 / 118.29 MHz | 117.15 / 114.16 / 115.62 MHz |
| sequence_decoder | 144.47 / 143.02 / 144.53 MHz | 154.13 / 162.68 / 141.82 MHz |
| core_registers | 139.37 / 144.09 / 146.03 MHz | 162.58 / 160.67 / 152.44 MHz |

The histogrammer is still limited inside, from the counter EBR's output
(5.05 ns clock to out) to `update_count`. Out-of-context figures do not show
the long wires, so the LUT levels a signal from another unit passes before
its first register are the better measure. They come from the calibration
core synthesized with `SYNTH_TOP=readout_core flow/synth.sh 1` (the image's
own core netlist), or from the out-of-context netlist where the path lies
inside one unit:

| Path | fe17784 | 53d922d |
|---|---|---|
| finder to update queue write data, links 0 / 2 / 4 | 9 / 6 / 7 | 0 |
| register window to counter RAM read address | 2 | 0 |
| decoder parse stage to format error counter enable | 11 | 1 (4 from the counter's own bits) |
| word FIFO, finder, register window to table read address, links 0 / 4 | 8 / 7 | 2 (the FIFO's LUT RAM read and the select) |
| the same to the table read enable | 8 / 7 | 4 |
| register request to `table_low` enable | 8 | 1 |
| register request to `reg_rdata` enable | 5 | 1 |
| `hist_read_done` to the first register of the window | 6 | 3 |

The calibration core grows from 32,230 to 32,366 LUT4 and from 46,957 to
47,579 flip-flops. Of the flip-flops, 49 are added per histogrammer, 11 per
decoder and 15 for each of the seven added threshold copies, and the
decoders share one 36-bit store word. The same synthesis with 6487f52
reverted gives 32,304 LUT4 and 47,474 flip-flops, so the kept threshold
copies cost 62 LUT4 besides their 105 flip-flops.

The levels were counted over the Yosys JSON in the way flow/dsp_paths.py
counts them for multipliers, by a short script that is not in the
repository.

## Latency seen at the ports

| Access | fe17784 | 53d922d |
|---|---|---|
| cluster to its histogram counter | | one cycle later |
| HIST_DATA read, request to acknowledge | waits for the histogram read | two cycles later |
| format error to FORMAT_ERRORS | | one cycle later |
| `table_address` to `table_read_data` | 3 cycles | 4 cycles |
| TABLE_DATA_LOW or TABLE_DATA_HIGH read, request to acknowledge | 5 cycles | 6 cycles |
| any other core register access, request to acknowledge | 3 cycles | 3 cycles |

The specification's block RAM section still gives three cycles for the
table and two extra cycles for a table read, and the core register window's
notes give three cycles for every access other than HIST_DATA, which was
already short of the five of a table read.

## Tests

On the branch head:

- `tb/core/run.sh` on basic_clusters, histogram_dense and format_errors:
  every run passes.
- `tb/link/run.sh lint decoder`: all decoder runs pass.
- `make lint` for the three images: clean.
- `tb/top/run.sh` on dense_clusters:eight_links, histogram_dense:histogram_reads,
  basic_clusters:calibration, basic_clusters:clean, format_errors:clean,
  basic_clusters:shell_map_calibration, basic_clusters:shell_map,
  basic_clusters:reset_core, basic_clusters:requests_in_flight and
  limit_change:threshold_write: all pass.
- `tb/xcheck/run.sh calibration` and `tb/xcheck/run.sh physics`: no unknown
  sample at any board output.

The new idle clear check fails when the clear starts two cycles after its
request (a mutant of the histogrammer).

## Not run

- Place and route of the full images, which is the only measure of the
  paths themselves. The figures above do not show that the core clock now
  meets 75 MHz.
- The readout core out of context. At about 32,000 LUT4 and 172 EBRs it is
  most of the device, and the static placer would take longer than the
  full image.
- `tb/top/regress.sh` as a whole, the full-length cases and
  `tb/run_units.sh`.
- No testbench makes a table read follow an address change as closely as
  the register window allows, so the extra TABLE_HOLD cycle rests on the
  cycle count in core_registers.sv. With it removed the physics core run on
  basic_clusters still passes, the only run tried on that mutant.
