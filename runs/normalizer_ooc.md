# Normalizer, register window and histogrammer, out of context

All three run on the 75 MHz core clock and are timed at 100 MHz, a third
above it, with flow/ooc.sh (Yosys read_slang and synth_ecp5 -nowidelut, then
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer
static, seeds 1 and 2 side by side).

```
flow/ooc.sh centroid_normalizer 100 "1 2" build/core/ooc_centroid_normalizer \
  rtl/common/tpc_pkg.sv rtl/common/sync_fifo.sv rtl/core/restoring_divider.sv \
  rtl/core/integer_sqrt.sv rtl/core/pipeline_delay.sv rtl/core/centroid_normalizer.sv
flow/ooc.sh core_registers 100 "1 2" build/core/ooc_core_registers \
  rtl/common/tpc_pkg.sv rtl/core/core_registers.sv
flow/ooc.sh histogrammer 100 "1 2" build/core/ooc_histogrammer \
  rtl/common/tpc_pkg.sv rtl/common/sync_fifo.sv rtl/common/ram_sdp.sv rtl/core/histogrammer.sv
```

## Results

| Unit | Seed 1 | Seed 2 | LUT4 | FF | EBR | MULT18 | Estimate (LUT, EBR, MULT) |
|---|---|---|---|---|---|---|---|
| centroid_normalizer | 117.76 MHz | 115.39 MHz | 4,294 | 2,343 | 0 | 7 | 1,500, 0, 4 |
| core_registers | 119.96 MHz | 121.80 MHz | 1,425 | 235 | 0 | 0 | |
| histogrammer | 109.72 MHz | 108.74 MHz | 1,315 | 710 | 6 | 0 | 600, 6, 0 |

LUT4 counts are nextpnr's "Total LUT4s", in which carry cells count twice and
distributed RAM counts its LUTs. Of the normalizer's LUTs, 1,746 are carry,
340 RAM and 170 RAM-write LUTs.

## Normalizer

The normalizer divides exactly, so every quotient bit costs a 20-bit
subtraction and a 19-bit select. The four quotients (time and pad means, 12
and 9 bits, and the two second moments, 24 and 18 bits) take 63 steps, two
per pipeline stage, and the two square roots take 20 more. That is where the
LUTs go, and it is close to three times the estimate. The pipeline is 24
stages deep. Fields that need no arithmetic travel through distributed RAM
instead of registers.

The reference shift needs r Q and r (2 T1 - r Q) for time and pad. The
products with Q take its low 18 bits in one multiplier and fold Q bit 18
into the capture stage. The second products are 10 by 31 and 8 by 25 bits,
kept modulo the width of S2.

| Run | Upper time product, pad upper product, pad mean squared | MULT18 | Seed 1 | Seed 2 |
|---|---|---|---|---|
| 1 | shift-and-add chains in LUTs | 5 | 42.11 MHz | 44.60 MHz |
| 2 | multiplier, balanced LUT tree, shift-and-add chain | 6 | 46.39 MHz | 46.91 MHz |
| 3 | multiplier, balanced LUT tree, multiplier | 7 | 112.61 MHz | 120.26 MHz |
| 4 | as run 3, arbiter passes over a link without output room | 7 | 117.76 MHz | 115.39 MHz |

Runs 1 and 2 failed on the shift-and-add chains, each a ripple of up to ten
adders in one stage (21.6 ns in run 2, from `mean_pad` through the whole chain to
`mean_pad_squared`). Moving the pad mean square onto a multiplier in run 3
leaves a multiplier path as the longest:

```
Info:   clk-to-q  0.46  0.46 Source time_factor3_TRELLIS_FF_Q_6.Q
Info:      logic  3.50  6.57 Source time_ref3_MULT18X18D_B9.P19
Info:      setup  0.00  8.88 Source time_correction4_TRELLIS_FF_Q_24.M
Info: 3.96 ns logic, 4.92 ns routing
```

The normalizer now uses seven multipliers against four in the estimate.
Two of them (the upper time product and the pad mean square) could go back
to LUTs as trees pipelined over spare stages, at about 200 LUTs and 100
flip-flops each.

## Throughput of a shared normalizer

One normalizer takes one cluster per core cycle from the two finders of its
pair. In the readout_core testbench (tb/core/run.sh) every link is fed at 80%
of core cycles, the link word rate, with the builder always ready, and no
cluster may be dropped. Three cases fail that way: the finders of both links
finish long runs of clusters in the same cycles, each then gets half of the
normalizer, and the 16-entry finder output queues overflow. With a deeper
queue (a local copy of finder_merge.sv) or with one normalizer per link
(a local copy of readout_core.sv), the same runs give:

| Case | Clusters | Shared, queue 16 | Shared, queue 32 | Shared, queue 64 | One per link |
|---|---|---|---|---|---|
| zigzag_samples | 1,600 | 516 dropped | 260 | 0 | 0 |
| zigzag_full | 129,024 | 30,223 dropped | 25,661 | 15,997 | 0 |
| dense_full | 521,267 | 95 dropped | 18 | 0 | 0 |

These are seed 1. Seeds 2 and 3 drop 29,828 and 36,811 clusters of
zigzag_full with the 16-entry queue.

The zigzag cases are the pattern of one cluster per two words on both links
of a pair, which the normalizer was sized for. Their average demand is 0.75
clusters per cycle, but it comes in bursts on both links at once (a pad of
zigzag_full holds 256 candidates). In zigzag_full both finders of pair 0
had a cluster waiting in 19% of cycles, and the normalizer never stalled. Every dropped cluster was counted and its fragment
flagged, so nothing is lost silently. These runs stay in the unit script as
failing tests.

The event builder takes a record in its third cycle. With one output stream
per normalizer, a record waiting for link 2i held back link 2i+1 as well, and
a stalled link stopped its partner altogether. Each link now has a 32-entry
buffer after the normalizer, and the normalizer takes an item from a link
only while that link has fewer than 32 items taken and not yet delivered
(port `out_space`). The stalled-link run of tb/core/run.sh (the builder
takes nothing from link 0 for the whole case) passes with this and fails
on the revision before it. A first try with 16 entries capped one link at
16 items per round trip of about 27 cycles and dropped 344 clusters of
candidate_overflow, which the 32 entries do not. The buffers cost 50
distributed-RAM cells a link.

The stalled-link run fails on zigzag_full. Link 1 finishes while link 0 is
held, but link 0 then delivers about 15,000 fewer records than the model
while its fragment ends count only a few hundred as dropped, and its last
fragment never ends. The revision without link buffers shows the same on
both links of the pair, so the loss lies before the normalizer, in the
finder under long output back-pressure. The failing run is

```
build/core/sim/core_physics/Vreadout_core_tb +cases=build/cases/zigzag_full +seed=1 \
  +stall_link=0 +stall_cycles=303648
```

## Register window

The read multiplexer over 32 counters and eight table entries is most of the
1,425 LUTs. The longest path (8.34 ns, 6.21 ns of it routing) ends on the
enable of the held table word.

## Histogrammer

| Run | Change | Seed 1 | Seed 2 |
|---|---|---|---|
| 1 | forwarding compare and counter select in the update stage | 80.76 MHz | 77.28 MHz |
| 2 | update-stage address match registered a cycle early | 95.62 MHz | 98.43 MHz |
| 3 | counter selected from each source before the forwarding select | 99.74 MHz | 94.33 MHz |
| 4 | bin decoded to one-hot a cycle early, AND-OR counter select | 109.72 MHz | 108.74 MHz |

Run 1 spent 12.4 ns on the row-address compare, the 16-to-1 counter select,
the saturating increment and the row merge in one cycle. Taking the compare
and the bin decode into the read stage shortened it to 9.1 ns.

## Readout core, synthesis only

The whole core (eight decoders, eight finders, four normalizers with their
link buffers, the register window and, in calibration, eight histogrammers)
was synthesized with Yosys alone, once per variant:

```
yosys -p "read_slang --top readout_core -G VARIANT=0 <core sources>; synth_ecp5 -nowidelut -top readout_core; stat"
```

| Variant | LUT4 | CCU2C | TRELLIS_DPR16X4 | LUT4 counted as nextpnr does | FF | DP16KD | MULT18 |
|---|---|---|---|---|---|---|---|
| physics | 45,324 | 9,567 | 2,780 | 81,138 | 47,092 | 80 | 100 |
| calibration | 54,991 | 9,755 | 2,812 | 91,373 | 53,020 | 128 | 100 |

The fourth column adds two LUTs per carry cell and six per distributed-RAM
cell, as the placed normalizer showed. Against the device's 83,640 LUTs the
calibration core alone does not fit, and the physics core leaves about
2,500 for the shell. The normalizers with their link buffers account for
about 19,600 of it and the register window for 1,400.

## Not run

The whole readout_core was not placed and routed out of context, so the
paths between the finders, normalizers and register window are only timed
in the full-chip runs.
