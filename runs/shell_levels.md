# Register inputs of the shell clocks within four LUT levels

In the routed images of 1d7277c (round 13 of `runs/locked_shell_pnr.md`)
the transmit, memory and link 4 clocks missed on every seed, while out of
context every unit met its clock with a third to spare. The critical paths
of physics seed 1 show why. Each LUT level cost 0.21 ns of logic and 0.8 to
1.8 ns of routing, and the failing paths were deep:

```
tx_clk      8.73 ns  engine FF -> sequence_equal -> 4 LUTs -> fetch_address CE      6 levels
memory_clk 10.71 ns  block_waiting -> start_read -> start_any -> act_spaced_next
                     -> gap_zero_next -> 2 LUTs -> turn_spaced_next                  6 levels
link_clk[4] 9.00 ns  r_in_w -> 2 LUTs -> write_next carry chain -> LUT -> write_ptr  4 levels + chain
```

Out of context a unit stays within a few tiles, so the same paths cost
about 0.4 ns a hop there and passed.

## Counting levels

`flow/logic_levels.py` walks a mapped netlist from register, block RAM and
port outputs to every clocked input and counts a LUT, a carry chain entry,
a distributed RAM read and an unclocked multiplier as one level each. The
ripple along a chain adds none. `flow/test_logic_levels.sh` checks it on
parity trees of known depth and sees a budget one below the depth fail.

## Two causes

The RTL had compares and decisions built from wide equality trees and
decisions taken in the cycle they were needed. We moved them onto carry
chain borrows, registered flags set a cycle ahead and one-hot state, in the
async FIFO, the link receiver, the SDRAM buffer and its register window and
the Ethernet unit (merges 38a60c8, 38543eb and 3437a3d). No data path gained
a cycle. After a reset the async FIFO's write ready rises one write clock
later and the buffer takes the sender's acknowledge pointer one clock later.

The mapping was the other cause. In the default `synth_ecp5` flow ABC maps
for delay and then recovers area against the deepest path of the whole
netlist, so a cone with slack grows back to that depth. Out of context,
deleting one unused wire moved two link clock inputs from four levels to
five. The shell now takes the per-output depth mapping of
`flow/lut_depth.ys` (`SHELL_LUT_DEPTH=1` in `flow/synth_shell.sh`), which
keeps each register input at the depth of its own fastest mapping.

## Results

Shell netlist, levels by clock (deepest, and endpoints at the two deepest
levels):

| Clock | 1d7277c, default mapping | 1d7277c, depth mapping | f479c8a, depth mapping |
|---|---|---|---|
| tx_clk | 6 (104 at 5, 5 at 6) | 5 (34 at 4, 5 at 5) | 4 (216 at 3, 6 at 4) |
| memory_clk | 7 (36 at 6, 2 at 7) | 5 (151 at 4, 26 at 5) | 4 (140 at 3, 1 at 4) |
| link_clk[n] | 5 to 6 (4 to 7 at 5, 2 at 6 on link 4) | 4 (3 to 5 at 4) | 4 (1 or 2 at 4) |
| rgmii_rxc | 5 (4 at 5) | 4 (13 at 4) | 5 (2 at 4, 1 at 5) |
| core_clk (shell part) | 8 (32 at 7, 5 at 8) | 7 (2 at 6, 11 at 7) | 7 (1 at 6, 11 at 7) |

`make synth` now fails when a transmit, memory or link clock input of the
shell is deeper than four levels. The depth mapping costs 912 LUTs on the
shell of 1d7277c (12,778 to 13,690 LUT4). Packed, physics goes from 71,634
to 72,702 logic cells (87%) and calibration from 74,275 to 75,393 (90%),
which includes the level cuts of the core below.

Out of context (`flow/ooc.sh`, seeds 1 / 2 / 3, MHz):

| Unit, clock at target | Before | After |
|---|---|---|
| Ethernet unit, tx_clk at 166 | 137.0 / 143.4 / 154.1 | 175.6 / 159.4 / 169.4 |
| SDRAM buffer, memory clock at 133 | 177.8 / 190.2 / 187.9 | 157.8 / 157.9 / 153.9 |
| Link receiver, link_clk at 160 | 193.6 / 195.3 / 212.5 | 214.9 / 209.1 / 216.7 |
| Sequence decoder, core at 100 | 154.2 / 161.9 / 163.3 | 195.5 / 195.6 / 193.6 |
| Cluster finder, core at 100 | 104.2 / 109.0 / 104.6 | 100.9 / 109.7 / 107.3 |

The SDRAM buffer lost out-of-context speed because its burst choice now
runs two short carry chains in series (6.3 to 6.5 ns compact), where the
old path had more LUT levels and less chain. The routed images decide
which matters.

## Core

The same treatment took the sequence decoder from 95 inputs at six levels
to none above four and the finder from 88 at seven and 2 at eight to none
above six, both out of context. In the joined physics netlist, whose core
is mapped as one netlist in the default mapping, the core clock inputs at
seven or more levels went from 1,101 (15 at eight) at 1d7277c to 366 (none
at eight) at f479c8a.

## Checks

Each branch ran its unit testbenches and the top-level CI list. The
Ethernet branch also ran its four-state run, its planted faults and
`gigabit_full` (904.56 Mb/s, no record missing), and the SDRAM branch
`capacity_full` (96.64%, the same figures as before the change). New
assertions beside each registered flag failed on planted faults. Not run
on the branches: place and route of the images.
