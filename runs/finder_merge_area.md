# Finder merge walk: area

The merge walk, with its stored list and output queue, was the largest part of the cluster finder, and eight finders did not fit the device beside the rest of the core. We removed waste from it without changing any output, rate, port or register. After every step `tb/finder/run.sh` passed on the ten short cases of `tb/run_units.sh` and on zigzag_short_late in all four modes, and its log was identical line for line to the one before the work, so the cycle counts, stalls, backlogs and drop counts did not move either. On the final RTL the same holds for physics_full, dense_full, zigzag_full, long_short_full and pads_1000_1000_1_1_full, whose logs match those of 1d9303b, and `tb/core/run.sh zigzag_samples` fails exactly as before (its known miss, 928 clusters dropped in the physics run).

## Results

Each figure is one instance, synthesized and packed with

```
yosys -p "read_slang --empty-blackboxes --top <top> $(yosys-config --datdir)/ecp5/cells_bb.v \
  rtl/common/tpc_pkg.sv rtl/finder/finder_pkg.sv rtl/common/sync_fifo.sv rtl/common/ram_sdp.sv \
  rtl/finder/finder_list.sv rtl/finder/finder_queue.sv rtl/finder/finder_split.sv \
  rtl/finder/finder_peak.sv rtl/finder/finder_merge.sv rtl/finder/cluster_finder.sv;
  synth_ecp5 -nowidelut -top <top> -json <top>.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only --json <top>.json
```

Logic cells are TRELLIS_COMB from the pack log. The finder columns are the ones that count, because the merge walk synthesized alone does not always shrink by the same amount.

| Step | Merge walk logic cells | Merge walk FF | Finder logic cells | Finder FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|
| Before (1d9303b) | 3,732 | 2,874 | 6,255 | 4,179 | 9 | 8 |
| One entry value, list RAMs without collision logic | 3,126 | 2,291 | 5,648 | 3,525 | 9 | 8 |
| Event end on one adder, time box from the merge decision | 3,031 | 2,301 | 5,532 | 3,535 | 9 | 8 |
| Candidate's own fields from the action register | 2,918 | 2,248 | 5,505 | 3,482 | 9 | 8 |
| Head cluster's saturated count and time cap in the addend | 2,911 | 2,255 | 5,460 | 3,489 | 9 | 8 |

One finder is 795 logic cells (12.7%) and 690 FF smaller, so the eight finders give back about 6,360 logic cells. The block RAM and multiplier counts are unchanged.

## Causes

- The entry update built a fresh, a continued and a merged entry and selected among them for the current entry, again for the pending entry and a third time for the list write, 280 bits each time. The step that merges into the pending entry never places a candidate or hands the current entry over, so one value (`entry`) now serves continuation, both merges and the hand-over. The current and pending registers load it under their own enables. What is left is one select for the base and one for the list write, which share the fresh-or-current select.
- Both list memories (stored heads and stored sums) were `ram_sdp` instances on one clock. For those Yosys keeps a registered copy of the write data and an address compare per bit, so that a read of the address being written returns the old word, because the ECP5 block RAM leaves that undefined across its two ports. This cost about 290 LUT4 and 583 FF. The lists never read a word in the cycle it is written while the word is in use, since that would be a push into a full list, and the list assertion `push |-> held < DEPTH` rules that out. Both memories are now written in place with the `no_rw_check` attribute. The peak test's extent list is a `finder_list` too and gains the same.
- The event end added the overflow charge in an adder of its own and kept a drop counter beside `clusters_dropped`. A marker step never finishes a cluster, so one adder now serves the lost charge of both, and the drop count is `clusters_dropped` less its value at the last marker, which wraps exactly as the counter did. The event start's number shares the flags path for its low 16 bits.
- The merge decision tracks the time box of the open entries a cycle ahead of their sums and already forms the merged box for its cap test. The entry update compared and selected the same box a cycle later. It now takes the box registered from the decision, and a continuation's placed box reuses the merged one.
- A candidate stays at the head of the token queue, and so in the action register, for every step it takes. Its own fields (row, Qlast, qlast, cp, lo, hi) in the current entry are therefore always equal to the action register's whenever the current entry is read, and the current entry no longer keeps them.
- The saturated count and the time-cap flag of an absorbed head cluster were gated by the absorb bit. They now sit in the addend register and are cleared through its reset input, as the sums were.

The time-box and own-field steps rest on invariants of the walk rather than on a local rewrite. We ran a copy of the RTL that recomputed the old values beside the new ones and stopped on any difference on the short cases and on physics_full, dense_full, zigzag_full, long_short_full and pads_1000_1000_1_1_full, all modes, and it never stopped. The same check fed a wrong time box (the base without the merge) stopped at once on basic_clusters.

We weighed and left out:

- The same cleared-register trick for the first pad (set to all ones) measured 11 logic cells worse.
- Registering the walk's qmax compare for the continuation's peak state saved a comparator but measured 5 logic cells worse.
- A flip-flop head for the list in place of the four slots in distributed RAM needs three entries for the same rate, and a 3:1 select per bit costs more than the 26 DPR16X4 it would replace.
- The output queue stays at 16 places of 203 bits (51 DPR16X4). Its depth is the specification's, no block RAM is free for it, and no field of a cluster can be left out.
- Pushing a directly written entry through the pending register would remove the list-write select but delays the entry by a cycle, which changes the walk's timing.

## Timing

The RTL of 6fe1dc1 was exported and timed with the project script:

```
git archive 6fe1dc1 rtl | tar -x -C build/merge/snap3
S=build/merge/snap3/rtl
F="$S/common/tpc_pkg.sv $S/finder/finder_pkg.sv $S/common/ram_sdp.sv $S/common/sync_fifo.sv \
   $S/finder/finder_list.sv $S/finder/finder_queue.sv $S/finder/finder_split.sv \
   $S/finder/finder_peak.sv $S/finder/finder_merge.sv $S/finder/cluster_finder.sv"
flow/ooc.sh cluster_finder 100 "1 2" build/merge/ooc_snap3 $F
flow/ooc.sh cluster_finder 100 "3 4" build/merge/ooc_snap3_34 $F
```

| Seed | Before, runs 26 and 27 of the finder record (MHz) | After (MHz) |
|---|---|---|
| 1 | 102.8 | 104.0 |
| 2 | 89.3 | 102.2 |
| 3 | 99.1 | 96.0 |
| 4 | 102.4 | 96.8 |

The path that limits seed 1 runs from the list's slot read index through the slot RAM into the action register (9.61 ns, 2.79 ns of it logic), a walk path the changes did not touch. Seed 2 is limited in the time split, as before. Seeds 3 and 4 are limited by the probe queue read through the peak test into its list's pop, a path the finder record already names (2.89 ns logic, 7.44 ns routing on seed 4). An intermediate netlist, after the first step only, gave 85.2, 99.2, 91.5 and 93.0 MHz on seeds 1 to 4, every path in the time split or the peak test, which shows the spread that placement alone gives.

## Not checked

- Timing is out of context at 100 MHz with the static placer, on four seeds.
- The invariant checks above were a temporary copy of the RTL. The unit testbench does not assert them.
