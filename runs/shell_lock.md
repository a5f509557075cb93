# Locked shell: split synthesis and one shell placement

We split synthesis into the shell and the per-image core, took the shell
placement from one placement of the physics image, and placed both images
with it bound (doc/floorplan.rst, "Locked shell"). Every run below is on the
RTL of 29f63cd with the flow of this change, on the shared machine (load
average 20 to 33), with Yosys 0.69 and nextpnr 0.11.1. Times are wall-clock
and include that load.

## Synthesis

| Step | Time |
|---|---|
| whole image, physics / calibration (`flow/synth.sh`, before) | 753 s / 931 s |
| shell (`flow/synth_shell.sh`) | 198 to 293 s |
| core, physics / calibration / golden | 768 s / 855 s / 771 s |
| join (`flow/join.sh`, with its shell comparison) | 52 to 83 s |
| `make -j4 synth`, shell and three cores side by side, then three joins | 781 s |
| `make shell-variants` | 340 s |
| `make -j4 pack shell-tests` from an empty build folder, later at lower load | 541 s |
| `make -j4 test` on fbb1939, all steps passed | 741 s |

The critical path of the split flow is one core and its join, about what one
whole image took, so CI's `make pack` now uses the joined images. It runs
one Yosys job more than before (the shell), about 5 minutes more CPU in all.

Cells of the joined images against whole-image synthesis of the same RTL
(Yosys `stat`, and logic cells from the pack log):

| | Physics whole | Physics joined | Calibration whole | Calibration joined |
|---|---|---|---|---|
| LUT4 | 40,242 | 40,276 | 42,489 | 42,529 |
| CCU2C | 9,388 | 9,388 | 9,501 | 9,500 |
| TRELLIS_DPR16X4 | 975 | 975 | 1,007 | 1,007 |
| TRELLIS_FF | 58,073 | 58,073 | 59,387 | 59,387 |
| DP16KD | 156 | 156 | 204 | 204 |
| MULT18X18D | 81 | 81 | 81 | 81 |
| Logic cells after packing | 70,171 (84%) | 70,205 (84%) | 72,904 (87%) | 72,942 (87%) |

The joined images cost 34 and 38 logic cells, which synthesis no longer
shares across the core boundary. Both pass `flow/pack_check.py`. The golden
image (core VARIANT 2) joins to the same counts as physics, because the core
treats every variant but calibration alike, and packs to 70,205 logic cells
(`make build/synth/golden/pack.ok`, PASS).

The shell netlist has 25,540 cells (10,917 LUT4, 12,452 FF, 1,915 CCU2C, 63
TRELLIS_DPR16X4, 32 DP16KD, one MULT18X18D) and the digest
`403655822f1f…`. Three separate syntheses gave the same digest, and every
join reported `PASS shell cells identical` against it.

Synthesized with `tpc_top` at the calibration variant, the shell has 34 LUT4
more and a different digest, and the difference is not confined to the
control unit:

```
FAIL builder: 9684 cells differ, for example
  builder.blk_data_TRELLIS_FF_Q: pins differ
FAIL control: 4245 cells differ, for example
FAIL ethernet: 11066 cells differ, for example
  ethernet.bad_crossing.dst_toggle_LUT4_B_1_Z_LUT4_Z_D_LUT4_D: parameters differ
KNOWN MISS shell:variant: the shell netlists differ
```

One constant in the identification register changes the LUT mapping, and with
it the names Yosys gives to cells and nets, across the whole shell. This is
why the shell is synthesized once rather than per image and checked by name.

## Reference placement and the shell placement file

`PNR_PLACE_ONLY=1 flow/pnr.sh physics build/reference 1 …` (what `make
shell-reference` runs) placed the physics image in 1,531 s, final wire
638,178. Its netlist was joined before the join drew the core's constants
from VLO and VHI cells. That step changes core cells only, and the shell
digest of both netlists is the same. `flow/shell_placement.py` took 11 s and wrote 29,037 shell cells
(3.2 MB, 29,039 lines with the two header lines), leaving 100,679 core cells
to the placer:

| Cells of the file | Count |
|---|---|
| logic cells (SLICE K0 and K1), with `$PACKER_GND` | 16,263 |
| flip-flops | 12,452 |
| RAM write ports | 63 |
| I/O, IOLOGIC, DP16KD, MULT18X18D, PLLs, clock buffers, USRMCLK | 259 |
| of the logic cells, carry cells named by their chain | 1,104 |

Packing both images with `--write` showed 29,036 named and numbered shell
cells of the same types in each, with the same names once the packer's
numbered carry cells are named by their chain. 1,080 of those numbers differ
between physics and calibration, for example `$nextpnr_CCU2C_2633` against
`$nextpnr_CCU2C_2667`. Neither image has a cluster of shell and core cells.

## Locked placements

Both images were placed with the file bound, seed 2, placement only. The
first run used `make BUILD=build/ci SEEDS=2 PNR_PLACE_ONLY=1
SHELL_PLACEMENT=… pnr` end to end. `flow/shell_lock.py` bound 29,022 cells
in each image, and 14 (PLLs and clock buffers) were already placed by the
packer. The two images agreed on every shell cell, but one flip-flop was not
at its site:

```
FAIL moved: 2
  builder.reserve_busy_…_CCU2C_COUT_B0_TRELLIS_FF_Q at X72/Y11/SLICEA.FF0 in …/physics/placed_2.json,
  X74/Y11/SLICEA.FF0 in build/reference/shell_placement.tsv
```

Its data input is tied low, and nextpnr packs the flip-flop with the
constant driver `$PACKER_GND` into one cluster. The driver was not in the
file, the cluster root was free, and the placer moved the bound flip-flop with
it. The generator now gives each constant driver the owner of its cluster,
so `$PACKER_GND` is bound with that flip-flop, while `$PACKER_VCC` shares a
slice with a core flip-flop and stays free. The second run, with the file
made again from the same reference, ran `flow/pnr.sh` and
`flow/shell_check.py` by hand with the arguments that `make pnr` gives them,
because make would have synthesized again after the generator changed:

| Run | Placement time | Final wire | Shell check |
|---|---|---|---|
| physics seed 1, free (reference) | 1,531 s | 638,178 | |
| physics seed 2, free | 1,227 s | 601,794 | |
| physics seed 2, shell bound, first file | 1,014 s | 678,623 | PASS against calibration, FAIL against the file (2) |
| calibration seed 2, shell bound, first file | 1,114 s | 723,599 | |
| physics seed 2, shell bound | 635 s | 678,140 | PASS against calibration and the file |
| calibration seed 2, shell bound | 856 s | 751,789 | |

The check on the second pair:

```
shell_check: 29037 shell cells in build/lock/physics/placed_2.json, 29037 in build/lock/calibration/placed_2.json, digest 403655822f1f…
shell_check: 29037 cells bound by build/reference/shell_placement.tsv
PASS shell identical in both images
```

With the shell fixed, the placer legalises 58,705 instead of 76,039 cells
(physics) and finished sooner in every run, though the load on the machine
changed between runs and the times compare only roughly. The bound physics
placement has 13% more wire than the free placement of the same seed,
because the shell sits where it suited the core of another placement.
Neither was routed, so what this costs in timing is not known.

nextpnr's estimates after placement (MHz, before routing) show the point of
the lock. Every shell clock comes out the same in the reference and in both
bound placements, since their paths lie inside the bound shell, and only the
core clock moves. `PNR_TMDRIV=1` placed the bound physics image in 844 s with
841,683 of wire, and its shell check against the bound calibration image and
the file passed as well.

| Placement, physics | core_clk | tx_clk | memory_clk | control_clk | worst link_clk |
|---|---|---|---|---|---|
| seed 1, free (reference) | 48.9 | 103.4 | 85.2 | 104.8 | 91.7 |
| seed 2, free | 41.0 | 104.8 | 76.5 | 83.4 | 116.1 |
| seed 2, shell bound | 42.3 | 103.4 | 85.2 | 104.8 | 91.7 |
| seed 2, shell bound, timing-driven | 35.0 | 103.4 | 85.2 | 104.8 | 91.7 |

`flow/shell_check.py` takes 22 s on two placed images. It was seen to fail
on the first file as above, on a copy of the calibration image with one
shell flip-flop moved a row

```
FAIL moved: 1
  ethernet.arp_pending_TRELLIS_FF_Q: X114/Y13/SLICEC.FF0 and X114/Y14/SLICEC.FF0
```

and on a missing image (`FAIL shell_check: …/placed_2_absent.json missing`).
`make test` runs the same cases on constructed images
(`flow/test_shell_check.py`).

## Placement time limit

`PNR_PLACE_ONLY=1 PNR_PLACE_LIMIT=2m flow/pnr.sh physics build/limit 3 …`
stopped the placement after two minutes, while it was still spreading, and
the run ended with status 1 and this summary:

```
| Seed | Placement |
|---|---|
| 3 | FAIL placement stopped at the limit of 2m |
```

A seed that stops at the limit in a routed run is listed the same way, and
its missing report fails the summary.

## Not done or unchecked

- No locked image was routed, so there is no timing figure with the shell
  bound, and the check has not run on routed images.
- Timing-driven placement (`PNR_TMDRIV=1`) was run once, bound and on one
  seed, and not routed.
- The golden image was packed but not placed.
- No shell placement file is committed: the shell RTL is about to change,
  and the file must be made again from the new shell digest.
- `tb/gate/run.sh calibration` was not run on the joined image. It checks
  the identification register, which reads variant 0 from the one shell
  until the control unit takes the variant from the core.
- The numbered carry cells and the constant drivers are matched by
  structure. If the packer paired `$PACKER_GND` with a core flip-flop in one
  image and a shell one in the other, the shell check would report it, and the
  bound cluster root could leave that core flip-flop unplaced.
