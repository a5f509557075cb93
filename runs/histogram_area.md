# Histogrammer and register window area

The calibration image needs eight EBRs back for the finders' candidate
queues, and every unit has to give up logic cells. We took one EBR out of
each histogrammer and trimmed the histogrammer and the core register window.

## How it was measured

Logic cells are nextpnr's TRELLIS_COMB after packing one instance out of
context, so a CCU2C counts two and a DPR16X4 counts its LUTs:

```
yosys -p "read_slang --empty-blackboxes --top histogrammer $(yosys-config --datdir)/ecp5/cells_bb.v \
  rtl/common/tpc_pkg.sv rtl/common/ram_sdp.sv rtl/common/sync_fifo.sv rtl/core/histogrammer.sv; \
  synth_ecp5 -nowidelut -top histogrammer -json build/hist/histogrammer.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only \
  --json build/hist/histogrammer.json --log build/hist/pack.log
```

core_registers was packed the same way from rtl/common/tpc_pkg.sv and
rtl/core/core_registers.sv. Timing comes from the project script at 100 MHz,
a third above the 75 MHz core clock:

```
flow/ooc.sh histogrammer 100 "1 2" build/hist/ooc rtl/common/tpc_pkg.sv \
  rtl/common/ram_sdp.sv rtl/common/sync_fifo.sv rtl/core/histogrammer.sv
flow/ooc.sh core_registers 100 "1 2" build/hist/ooc_core_registers \
  rtl/common/tpc_pkg.sv rtl/core/core_registers.sv
```

## Results

| Unit | Logic cells | FF | DP16KD | DPR16X4 | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| histogrammer, before | 448 | 185 | 7 | 4 | 121.67 MHz | 126.82 MHz |
| histogrammer, after | 346 | 131 | 6 | 4 | 119.30 MHz | 119.66 MHz |
| core_registers, before | 1,234 | 275 | 0 | 0 | 133.14 MHz | 129.65 MHz |
| core_registers, after | 1,187 | 305 | 0 | 0 | 135.57 MHz | 148.26 MHz |

The "before" frequencies are those recorded in runs/normalizer_ooc.md. The
calibration image gains 8 EBRs and about 860 logic cells (eight
histogrammers and one register window). Yosys alone on the whole
calibration core of the final tree (`read_slang -G VARIANT=1 --top
readout_core`, then `synth_ecp5 -nowidelut`) gives 140 DP16KD, 38,525 LUT4,
8,322 CCU2C and 1,536 DPR16X4.

## Where the histogrammer cells went

| Step | Logic cells | FF | DP16KD |
|---|---|---|---|
| start | 448 | 185 | 7 |
| counters cleared in place, mark RAM and its forwarding removed | 373 | 123 | 6 |
| bin from a coarse and a fine shift step | 325 | 123 | 6 |
| low bits in four single-EBR lanes instead of two cascaded pairs | 346 | 131 | 6 |

The marks row (512 x 16) made a clear take 512 cycles, but it cost an EBR
and a second forwarding path of 16 bits. The counters are now zeroed
themselves. Even and odd bins lie in separate RAMs that share the row
address, so a clear step writes two counters and a clear takes 4,096 slots.
A clear write is forwarded like an update, matched on the row. Without that,
an update in the slot behind a clear step read the old count, which the
clear-in-traffic test catches.

The bin was a 19-bit barrel shift by hist_shift and a compare, about 97
cells. Only four bin bits and an overflow flag are needed, so a coarse step
picks a 7-bit window by hist_shift[4:2] together with an OR of the bits above
it, and a fine step shifts that window by hist_shift[1:0]. Yosys proves the
new form equal to the old one for every charge and shift (`miter -equiv`
and `sat -verify -prove`, and the same check fails when one OR range is
moved by a bit).

The two-lane version (325 cells) put each lane's low bits in a 4K x 9 pair
of cascaded EBRs. flow/ooc.sh never finished on it. With seeds 1 and 2
the static placer still showed a RAM overlap of 33.3% after 40 minutes and
more than 40,000 iterations, and seeds 3 and 4 were stopped in the same
state after four to seven minutes. A one-lane 8K-deep version hung in the
same way. The same netlist placed and routed with `--placer heap` at
113.38 and 111.91 MHz. With four single-EBR lanes for the low bits the
static placer converges, at a cost of 21 cells for the wider read
multiplexer. We kept that version because the full-image flow uses the
static placer too.

## Register window

The address case that chose between settings, table words and counters is
gone. Every source now has a one-hot select registered with the request, as
the counters already had, so the read path is a single AND-OR. The
histogram word is picked the same way instead of by an 8:1 multiplexer on
the link bits of HIST_ADDRESS. The counter multiplexer over 1,288 input bits
remains most of the unit, and at two sources a LUT it is close to the least
a LUT4 fabric can do.

## Tests

All were run on the final tree:

- `tb/core/run.sh basic_clusters`: every run passes, including the
  histogrammer random run, both model histogram comparisons and the
  calibration core run.
- `tb/core/run.sh zigzag_samples`: the calibration and stalled-link core
  runs and both histogram comparisons pass. The physics run at 80% input
  fails as it did before (4 fragments with output drops, 928 clusters), a
  listed known miss.
- `tb/top/run.sh basic_clusters` and `tb/top/run.sh basic_clusters
  calibration`: pass.
- `JOBS=2 tb/top/regress.sh ci`: all 27 runs pass, among them
  basic_clusters:calibration, the only calibration run in the list.
- `make lint`: clean.

The histogrammer testbench gained two checks. An idle clear must keep
clear_busy high for exactly 4,096 cycles, and a clear in traffic must leave
every counter between the clusters sent after the clear ended and those
sent after it was requested. Removing the clear forwarding fails the second
one (channel 111 bin 13 reads 35 against 8 to 11), and clearing the wrong
pair of low lanes fails the readback after an idle clear (channel 0 bin 2
reads 277). The calibration core run now
reads a counted bin, writes HIST_CLEAR, checks that it reads 0xFF at once
and zero after 1,024 polls, and reads all 8,192 counters of link 0 as zero.
With the HIST_CLEAR write disabled in core_registers it fails.

Not run: `tb/run_units.sh` as a whole, the core testbench on other cases,
the full-length regression list and a pack of the whole calibration image.
The synthesis of the core above was not packed.
