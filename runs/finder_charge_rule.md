# Finder charge rule in the RTL

The charge rule of the specification (Merge walk) was built into
`finder_merge.sv` at ed805a7 in three places, all on registers that the walk
already had:

- A left-over peakless cluster is output when its qpeak exceeds
  `peak_threshold`. The compare is registered beside the apply register from
  the stored sums that the list reads for the step, and the output clears the
  peak charge when the cluster has no peak.
- A continuation takes `peaked` from the action register. The walk already
  formed `Y.peaked or (Y.cp and not cancel)` there for its finish decision,
  and `cancel` counts the earlier candidates' forward tests, so the compare of
  `c.qmax` against `Y.qlast` in the entry update is gone.
- The walk's `cancel` is carried in the action register. The pending entry is
  written in the step where the next candidate first meets the head cluster,
  and when that head was continued before the step, is cancelled and has no
  earlier peak, the written entry's `peaked` is cleared.

The model fractions before and after the rule are in `runs/model_fractions.md`.

## Area and timing

One finder, synthesized and placed out of context with `flow/ooc.sh` (Yosys
0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 with the static placer), and
packed alone with

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only \
  --json build/ooc_<main|rebased>/run12/cluster_finder.json
```

| | 2806908 (before) | ed805a7 (after) |
|---|---|---|
| Logic cells (TRELLIS_COMB, pack-only) | 4,962 | 4,990 |
| LUT4 and CCU2C in the Yosys statistics | 2,690 and 675 | 2,704 and 680 |
| Flip-flops | 4,065 | 4,046 |
| EBR, MULT18X18D, TRELLIS_RAMW | 13, 7, 86 | 13, 7, 86 |
| Fmax at 100 MHz, seeds 1 / 2 / 3 / 4 (MHz) | 114.48 / 115.63 / 112.30 / 106.35 | 109.18 / 111.22 / 104.30 / 109.47 |
| Mean of the four seeds (MHz) | 112.2 | 108.5 |

The rule adds 28 logic cells to a finder: the threshold compare (five
CCU2C), the clear of the peak charge on the output queue's write data and a
few gates. Synthesis drops 19 flip-flops, which we take to be the action and
apply register copies of `qmax_last` and the peak test that only the removed
compare read (not checked bit by bit).

The mean Fmax is 3.7 MHz lower and every seed stays above 104 MHz. None of the
four critical paths passes through the new logic. They run from the peak
test's list pop to the probe queue's pop (seeds 1 and 3) and from the merge
walk's event step through the flush counters to the list's read issue (seeds
2 and 4), while those of 2806908 end at the sums queue, the pending entry and
the action register. We read the difference as a change of placement rather
than of logic depth, but a single placement per seed does not show that.

A copy of ed805a7 in which the candidate's sums and pad moments are
multiplexed into the addend registers, the operand path that joining a
candidate to the entry of the candidate before it would need, packs to 5,128
logic cells, 138 more, without any of the join's control or last-pad fields.
The same copy on the earlier base d7d29c7 took 201 more. Either way the join
would miss the aim of 150 logic cells for the whole rule, so it is not built.

## Checks

- `tb/finder/run.sh` on the ten short cases of `tb/run_units.sh`, on
  `hidden_peak_ends`, `late_higher_candidate` and `zigzag_short_late`, and
  on `physics_full`, `dense_full`, `long_short_full`,
  `pads_1000_1000_1_1_full` and `zigzag_full`: every link passes in all four
  modes against the model of c1232e6.
- The input cycles, stalls and paced backlogs of the full-rate and paced
  modes are identical to those of 2806908's RTL on the short cases and on
  `physics_full`.
- Four planted faults were each caught by `tb/finder/run.sh`: without the
  withdrawal `late_higher_candidate`, `plane_edges` and `record_limit` fail,
  with the old continuation compare `late_higher_candidate` and
  `plane_edges`, with the threshold compare forced true `plane_edges` and
  `record_limit`, and with the compare made `>=` `plane_edges`. The RTL
  before the change fails `hidden_peak_ends` against the new expected files
  (checked over d7d29c7).
- `tb/top/regress.sh ci`: all 50 runs pass, with the shell map comparison
  and the reload chain, in 14 minutes with three runs at a time.
- `tb/core/run.sh basic_clusters` passes and `tb/core/run.sh zigzag_samples`
  fails as its listed miss, with 933 clusters dropped in the physics run, the
  count that d7d29c7's RTL gives.

Not run: the whole-image synthesis and pack of both images, place and route
of the images, the mutants, coverage and the release checks, so the image
figures in the README were not measured again. The two new cases run in the
model's unit tests, but the finder list of `tb/run_units.sh` does not name
them, so CI runs them through the model only.
