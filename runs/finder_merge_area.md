# Finder merge walk: area

The merge walk, its stored list and its output queue were the largest part of the cluster finder, and eight finders did not fit the device beside the rest of the core. We cut their logic without changing any output, rate or port. Every step below kept `tb/finder/run.sh` bit-exact against the model on the ten short cases of `tb/run_units.sh` and on zigzag_short_late, in all four modes, with the same cycle, stall, backlog and drop figures in every line of its log as before the work.

Each figure is one instance, synthesized with

```
yosys -p "read_slang --empty-blackboxes --top <top> $(yosys-config --datdir)/ecp5/cells_bb.v \
  rtl/common/tpc_pkg.sv rtl/finder/finder_pkg.sv rtl/common/sync_fifo.sv rtl/common/ram_sdp.sv \
  rtl/finder/finder_list.sv rtl/finder/finder_queue.sv rtl/finder/finder_split.sv \
  rtl/finder/finder_peak.sv rtl/finder/finder_merge.sv rtl/finder/cluster_finder.sv;
  synth_ecp5 -nowidelut -top <top> -json <top>.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only --json <top>.json
```

and read from the pack log (logic cells are TRELLIS_COMB).

| Step | Merge walk logic cells | Merge walk FF | Finder logic cells | Finder FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|
| Before (1d9303b) | 3,732 | 2,874 | 6,255 | 4,179 | 9 | 8 |
| Entry update from one value, list RAMs without collision logic | 3,126 | 2,291 | 5,648 | 3,525 | 9 | 8 |
| Event-end arithmetic shared, entry time box from the merge decision | 3,031 | 2,301 | 5,532 | 3,535 | 9 | 8 |
| Candidate's own fields taken from the action register | 2,918 | 2,248 | 5,505 | 3,482 | 9 | 8 |
| Saturated count and time-cap flag of the head cluster cleared with the addend | 2,911 | 2,255 | 5,460 | 3,489 | 9 | 8 |

## Causes

- The entry update built a fresh entry, a continued one and a merged one, and selected among them for the current entry, again for the pending entry and a third time for the list write, 280 bits each time. Continuation, both merges and the hand-over from the current to the pending entry in fact never select between each other in one cycle: the step that merges into the pending entry places no candidate and hands nothing over. So one value (`entry`) is formed from one base, and the current and pending registers load it under their own enables. What remains is one select for the base and one for the list write, both sharing the fresh-or-current select. This took 294 LUT4.
- Both block RAMs of the list (stored heads and stored sums) were `ram_sdp` instances on one clock. Yosys then keeps a registered copy of the write data and an address compare for every bit, so that a read of the address being written returns the old word, because the ECP5 block RAM does not define it across its two ports. That cost about 290 LUT4 and 583 FF. The list never reads an address in the cycle it is written while the word is in use, because that would be a push into a full list, which the list assertion `push |-> held < DEPTH` rules out. Both memories are now written out in place with the `no_rw_check` attribute. The peak test's extent list uses `finder_list` too and gains the same.
- The event end added the fragment's overflow charge to the lost charge in an adder of its own, and kept a per-fragment drop counter beside `clusters_dropped`, cleared at every marker. A marker step never finishes a cluster, so one adder now serves both sums, and the drop count is `clusters_dropped` less its value at the last marker, which wraps exactly as the counter did. The event start takes its low 16 bits through the flags path. This took 35 logic cells.
- The merge decision already tracks the time box of the current and pending entries a cycle ahead of their sums, and forms the merged box for its cap test. The entry update compared and selected the same box again a cycle later. It now registers the box from the decision, and the placed box of a continuation reuses the merged one. This took 60 logic cells. The two boxes are equal only while the tracking is exact, so a copy of the RTL that recomputed the old box and stopped on any difference was run on the short cases and on physics_full, dense_full, zigzag_full, long_short_full and pads_1000_1000_1_1_full, all modes, without a difference.
- A candidate stays at the head of the token queue, and so in the action register, for every step it takes, and the peak queue and pad registers hold still beside it. Its own fields in the current entry (row, Qlast, qlast, cp, lo, hi) therefore always equal those of the action register whenever the current entry is used, and the current entry no longer keeps them. The merge walk alone lost 113 logic cells, the finder in context only 27 LUT4 and 53 FF. A copy of the RTL that stopped on any step where the kept fields would have differed ran on the same cases as above without a stop.
- The saturated count and the time-cap flag of an absorbed head cluster were gated by the absorb bit in front of the entry update. They now sit in the addend register and are cleared through its reset input like the sums. A register that does the same for the first pad (set to all ones instead of cleared) measured 11 logic cells worse and was left out.
