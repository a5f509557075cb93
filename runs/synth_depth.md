# LUT mapping depth of the cluster finder

The merge walk's one-cycle loop has 6 to 8 LUT levels between registers in the routed images, and in the full device every level costs 1 to 2 ns of wire. A restructure of the pop terms did not lower the count, because the LUT mapper deepens short cones to the depth of the finder's deepest stretch (see the cluster finder run record, section Loop levels at the pops). We asked whether a different mapping keeps short cones short, and at what LUT cost.

In Yosys 0.69, `synth_ecp5` is a wrapper of `synth_lattice`, and its LUT mapping is always `abc9` (with `-nowidelut`, `abc9 -maxlut 4 -W 300`). ABC's `&if` maps for the best delay of the whole netlist, with 379 ps per LUT4 (its slowest input) and 300 ps of wire, and then recovers area on every path up to that one required time. So every register input may end as deep as the deepest one. `&if -t` sets the required time of each output to its own best arrival time instead, so area recovery keeps every register input at the depth of its own fastest mapping. This is the mapping we propose.

## Method

All figures are from the RTL of 66caadf. The finder was synthesized out of context the way `flow/synth.sh` synthesizes the core: `read_slang`, `synth_ecp5 -nowidelut` up to `map_ffs`, `dfflegalize -mince 4 -minsrst 4`, then to `map_luts`, the LUT mapping under test, and the rest from `map_cells`. We placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 100` on seeds 1 and 2. The levels are those of `tb/finder/loop_levels.py` with the cones and registers of `tb/finder/ooc.sh`. After `dfflegalize` no mapping keeps a net named `probe_pop`, so that cone is left out of the first table. "Deepest in the finder" is the most levels in front of any flip-flop, memory or multiplier input, counted by the same rules, with the number of inputs at that depth.

| LUT mapping | LUT4 | CCU2C | `walk_queue.head_key` | `list.head_key` | `moved` | `a` | `token_pop` | Groups over 7 / 6 / 5 | Deepest in the finder | Fmax seed 1 / 2 (MHz) |
|---|---|---|---|---|---|---|---|---|---|---|
| default (`abc9 -maxlut 4 -W 300`) | 2,736 | 727 | 9 | 9 | 8 | 9 | 7 | 15 / 26 / 42 | 9 (29) | 108.93 / 108.33 |
| `&if -t` | 2,929 | 730 | 6 | 7 | 6 | 8 | 5 | 4 / 9 / 16 | 8 (9) | 109.19 / 110.20 |
| `&if -t`, no `&mfs` | 3,115 | 730 | 6 | 7 | 6 | 7 | 5 | 1 / 6 / 12 | 8 (6) | 115.94 / 115.85 |
| `&if -t -R 20` | 2,741 | 727 | 8 | 9 | 9 | 10 | 7 | 18 / 25 / 38 | 10 (18) | not placed |
| `&if -q -F 0 -A 0` (no area recovery), no `&mfs` | 3,442 | 730 | 6 | 7 | 6 | 7 | 5 | 1 / 7 / 16 | 8 (6) | not placed |
| `abc -lut 4` (the mapper before `abc9`) | 2,715 | 741 | 7 | 7 | 7 | 7 | no group | 3 / 17 / 30 | 8 (25) | 99.31 / 98.67 |
| `synth_ecp5` without `-nowidelut` | 2,821 and 294 wide muxes | 722 | 8 | 8 | 8 | 9 | 6 | 13 / 16 / 24 | 11 (1), muxes counted as levels | not placed |

The other settings change nothing:

- `synth_ecp5 -abc9`, `-noabc9` and `-abc2` are accepted and ignored by this Yosys. With `-abc9` the netlist is byte-identical to the default.
- `abc9 -D 2100` (a target of about three levels) gives a netlist byte-identical to the same `abc9` call without `-D`, because `&if` cannot meet a target below its best delay and keeps that delay as the one required time.
- The legacy `abc -lut 4` has no carry delays. It gives the fewest LUTs, but the pending entry update (`merge_walk.b` to `merge_walk.pending`) then takes an 18-cell path and fails 100 MHz on both seeds.

In the form that `tb/finder/ooc.sh` checks (no `dfflegalize`, all four cones), `flow/ooc.sh` with `SYNTH_LUT_DEPTH=1` gives:

| | Default | `SYNTH_LUT_DEPTH=1` |
|---|---|---|
| LUT4 / CCU2C / FF | 2,774 / 727 / 4,069 | 2,914 / 730 / 4,069 |
| `walk_queue.head_key`, `merge_walk.list.head_key` | 8, 8 | 6, 6 |
| `list.slot_read`, `body_read`, `moved` | 7, 7, 7 | 6, 6, 6 |
| `merge_walk.a` | 8, through a carry chain | 6, through a carry chain |
| `token_pop`, `walk_queue.read_ptr`, `peak_queue.read_ptr` | 6, 6, 5 | 5, 5, 5 |
| Groups failing at a limit of 7 / 6 / 5 | 18 / 61 / 78 | 2 / 27 / 45 |
| Deepest in the finder | 8 (94) | 8 (2) |
| Fmax seed 1 / 2 (MHz) | 111.02 / 108.85 | 110.42 / 107.72 |

The two groups still at 8 are the peak test's own pop, from the extent list's move through the extent compares in carry chains. That depth is in the logic, not in the mapping.

The calibration core (`SYNTH_TOP=readout_core flow/synth.sh 1`) grows from 32,836 to 34,619 LUT4 (5.4%) and from 8,145 to 8,161 CCU2C, with 47,747 flip-flops in both. That is about 1,815 logic cells, or 2.2% of the device's 83,640, on top of the 91% of the calibration image, so it would pack to about 93%. It was not packed or placed.

## Finding

`&if -t` removes what made the earlier restructure fail: the loop registers come out at 6 to 7 levels instead of 8 to 9 with the flow's settings, and at 6 instead of 7 to 8 in the `tb/finder/ooc.sh` form, for 7% more LUTs in the finder and 5.4% more in the calibration core. Out of context the Fmax stays within the spread between seeds, because the paths there are short in wire, and with `&if -t` the limiting paths move from the walk's loop (`walk_queue.head_key`, `merge_walk.a`) to the pending entry update (`current_tmin` to `pending_tmax`) and the flush count, 15 to 18 cells through carry chains. The gain should show in the full device, where each level costs more wire, and the routed images are the test. Without `&mfs` the levels drop a little further and the finder reaches 116 MHz, but for 14% more LUTs, which the calibration image cannot take.

`flow/synth.sh` (with `SYNTH_TOP=readout_core` only) and `flow/ooc.sh` take `SYNTH_LUT_DEPTH=1` for the `&if -t` mapping. Its commands are kept once, in `flow/lut_depth.ys`, and both scripts paste them into their Yosys command list. Unset, both give netlists byte-identical to 66caadf (`cmp` of `readout_core.json` for the calibration core and of `cluster_finder.json`).

ABC's own combinational check (`&verify`) finds the mapped logic equivalent to its input for every `abc9` mapping above, the calibration core's included. The legacy `abc` pass runs no such check. We also ran the testbench of `tb/finder/run.sh` on the gate-level netlist of the `&if -t` finder (flow settings), built with Verilator from the Yosys ECP5 cell models and `tb/primitives`. `basic_clusters` passes in all four modes on both links, bit-exact against the model. With one LUT of `token_pop` changed (INIT 0x0fff to 0x0eff) the same run times out in every mode.

## Not run

- Packing, placement and routing of either image with the new mapping, so its effect on the routed loop and on the calibration image's fill is not known.
- Seeds 3 and 4 out of context, and placement of the variants marked "not placed".
- The physics core's LUT count with the new mapping.
- Gate-level runs of any case other than `basic_clusters`, and of any mapping other than `&if -t`. The assertions of `tb/finder/finder_assertions.sv` are bound into the RTL modules and do not run at gate level.
- The whole-core mapping without `&mfs`.
- The gate-level build and the out-of-context runs of the table were made with scripts outside the repository, so they cannot be repeated from it as they stand. Only the two `SYNTH_LUT_DEPTH` forms can.
