# Locked shell place and route

The first full runs with the shell bound from `constraints/shell_placement.tsv`
and the floorplan's block RAM and multiplier regions, on the netlists of
99d6b19 (b717abe adds only the placement file and documents). The reference
is physics seed 1, placed with the same regions in 483 s. Four reference
seeds were placed, and seed 1 had the best worst shell-clock estimate
(link 0 at 90.3 MHz against 71.3 to 73.0 for the worst clock of the others).

## Round 1, b717abe

`make pnr` and `make pnr-golden`, four seeds side by side, static placer
without timing, router1 from the placed netlist. Every bound placement took
7 to 9 minutes (416 to 527 s), against 15 to 19 minutes for free placements
of 879c881. Router1 finished the physics seeds in 20 to 27 minutes, where it
had needed 61 to 94 minutes before.

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 | golden seed 1 |
|---|---|---|---|---|---|---|
| core_clk | 75 | 60.0 FAIL | 68.4 FAIL | 69.8 FAIL | 65.5 FAIL | 60.0 FAIL |
| link_clk[0] | 120 | 114.3 FAIL | 107.2 FAIL | 112.7 FAIL | 111.2 FAIL | 114.3 FAIL |
| link_clk[1..7], worst | 120 | 134.2 | 129.0 | 135.9 | 130.9 | 134.2 |
| memory_clk | 100 | 115.3 | 108.6 | 113.2 | 110.4 | 115.3 |
| tx_clk | 125 | 132.3 | 128.3 | 128.2 | 127.3 | 132.4 |
| rgmii_rxc | 125 | 153.3 | 157.6 | 162.1 | 162.1 | 153.3 |
| control_clk | 50 | 86.9 | 86.1 | 82.3 | 84.5 | 86.9 |

Memory and transmit now meet their clocks on every seed, which no earlier
tree did. nextpnr printed no hold violation on any seed. The crossing check
passed on seed 1 and on the golden image; on seeds 2 to 4 it stopped at a
finder list RAM in the 36-bit mode, whose read port it could not tell. With
that fixed (below) seeds 2 to 4 pass as well: 1,571 crossing arcs, 96 listed
pairs, none unlisted.

The calibration image did not route. All four seeds stopped first at "No
wire found for port Q" on a core reset flip-flop and, after that was
mended, at "Failed to find a route" for a link 3 receiver net. Both come
from packing that differs between the images while the shell cells are bound
where the reference put them:

- The packer pairs each constant driver with one flip-flop whose data input
  it ties. In calibration `$PACKER_VCC` took a core flip-flop, which stayed
  unplaced behind the bound driver. The driver is now bound only where its
  partner is the reference's.
- The packer pairs a flip-flop with the LUT on its data input where it can.
  In calibration it paired a link 3 phase flip-flop that the physics image
  fed on M, so its DI had to be reached from a LUT in another slice, which
  no wire does. `flow/shell_lock.py` now moves such a flip-flop's data to M
  (SD 0), as the reference has it.

With the constant driver bound only beside its own partner and the two
flip-flops given their data on M, the calibration netlist of b717abe placed
with the same shell placement in 404 s (seed 1) and router1 finished it in
about 57 minutes: core 69.0 MHz, link 0 113.5, the other links 133.4 to
153.8, memory 109.1, transmit 134.7, RGMII receive 159.5, control 80.6. The
crossing check passed (1,571 arcs, 96 listed pairs, none unlisted) and no
hold violation was printed. The physics image of that round had been
deleted by then, so the two were not compared cell by cell.

What limits each clock:

- core_clk: the finder's stored-list compare into the list pop and the body
  read enables (`core.g_link[3].finder.merge_walk`, 16.66 ns on seed 1, 13.66
  ns of it wire between rows 66 and 91), the walk queue, the core registers,
  and the event builder's shared read-pointer adder, whose carry chain fed
  every link's pointer (14.32 ns on seed 3).
- link_clk[0]: the elastic FIFO's Gray-to-binary conversion of the read
  pointer, which synthesis built as a chain of five LUTs (8.88 ns on seed 3,
  7.17 ns of it wire), because the path is not critical in the whole shell
  netlist. The receiver alone reaches 177 to 187 MHz.

Fixed for the next round: the builder links each increment their own read
pointer, and `async_fifo` converts the pointer in two register stages.

A timing-driven placement of the same physics netlist (seed 5,
`PNR_TMDRIV=1`) took 644 s and estimated the core clock at 45.7 MHz against
49.1 to 59.2 without timing; router1 still had 29,501 arcs left after 1,157 s,
where the others had finished.

## Round 2, fb368f0

The record sender, `async_fifo` and event builder changes renamed about half
of the shell's cells, so the shell was placed again (physics seed 3 of
2cb0098, the best worst shell-clock estimate of four reference placements;
seed 1 stayed in strict legalisation). Bound placements took 7 to 8
minutes, router1 22 to 31 minutes.

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 | golden seed 1 |
|---|---|---|---|---|---|---|
| core_clk | 75 | 58.9 FAIL | 61.6 FAIL | 60.6 FAIL | 62.5 FAIL | 58.9 FAIL |
| link_clk[0] | 120 | 145.0 | 136.2 | 130.0 | 146.3 | 145.0 |
| link_clk[6] | 120 | 109.6 FAIL | 115.4 FAIL | 114.6 FAIL | 106.9 FAIL | 109.6 FAIL |
| other links, worst | 120 | 138.7 | 138.9 | 134.2 | 138.3 | 138.7 |
| memory_clk | 100 | 97.2 FAIL | 95.5 FAIL | 97.2 FAIL | 91.9 FAIL | 97.2 FAIL |
| tx_clk | 125 | 138.2 | 123.4 FAIL | 134.6 | 135.3 | 138.2 |
| rgmii_rxc | 125 | 156.4 | 150.8 | 152.1 | 151.0 | 156.5 |
| control_clk | 50 | 81.8 | 82.9 | 80.4 | 80.5 | 81.8 |

The two-stage pointer conversion took link 0 from 107.2 to 114.3 MHz up to
130.0 to 146.3. The crossing check passed on every seed, with no unlisted
crossing, and nextpnr printed no hold violation.

This reference placed the shell worse than the first one. Link 6's
loss-of-framing logic (`link[6].receiver.loses`, 9.35 ns, 7.64 ns of it
wire) and the buffer window's ring fill (`buffer.ring_used`, 10.88 ns,
7.42 ns of it wire) are spread across the reference placement, and every
bound image inherits them. The estimates after placement did not predict
this (link 6 at 97.8 MHz and memory at 80.9 MHz were the worst two of the
reference, and routing gained less on them than on the first reference),
so the next reference is chosen from routed seeds.

The core clock is set by the finder on link 3 on every seed: the stored
list's key compare into the list pop and the body read enables
(`core.g_link[3].finder.merge_walk`, 16.0 to 17.0 ns) and its walk queue.
The same path meets about 100 MHz out of context; here its cells spread over
about 25 rows, because only the block RAMs and multipliers are held in the
link's region. A placement that also held the logic (`FLOORPLAN_LOGIC=1`,
seed 5) was still in global placement after 45 minutes and was stopped at
the limit.

The calibration image stopped in the static placer's refinement on every
seed, on an assertion (`slot == nullptr`, ecp5/arch.h:585). The packer had
paired `$PACKER_VCC` with a shell flip-flop, while the physics reference had
paired it with a core one, so the driver was left unbound with a bound
flip-flop in its cluster. `flow/shell_lock.py` now binds the driver on the
LUT beside that flip-flop. The packer also paired a relay LUT and a carry
output with flip-flops that the reference had fed on M; these are either
left to the placer with their clusters (37 shell cells, which the shell
check then reports) or moved to M (`SHELL_LOCK_REWIRE`).

## Round 3, 467fd8e

The reference was chosen from routed seeds this time: four physics seeds of
22d9b81 placed with the floorplan's regions and routed without a bound
shell, and seed 12 was the one that met every shell clock (links 135.3 to
165.5 MHz, memory 112.0, transmit 134.4, RGMII receive 170.1, control 81.0;
seeds 13 and 14 left link 0 at 120.7 and link 2 at 117.5 MHz). Its core
reached 66.8 MHz; seed 14's reached 73.9.

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 | golden seed 1 |
|---|---|---|---|---|---|---|
| core_clk | 75 | 74.0 FAIL | 72.9 FAIL | 59.6 FAIL | 71.5 FAIL | 74.0 FAIL |
| link_clk[0..7], worst | 120 | 143.9 | 136.9 | 132.3 | 123.1 | 143.9 |
| memory_clk | 100 | 108.4 | 107.4 | 115.8 | 108.2 | 108.4 |
| tx_clk | 125 | 132.6 | 130.3 | 131.4 | 130.3 | 132.6 |
| rgmii_rxc | 125 | 169.4 | 166.1 | 174.9 | 169.5 | 169.4 |
| control_clk | 50 | 87.3 | 83.1 | 82.5 | 79.8 | 87.3 |

Every shell clock meets its target on every physics seed, the crossing
check passes on each with no unlisted crossing, and no hold violation was
printed. Placement took 386 to 447 s and routing 16 to 25 minutes.

The core clock misses by 1.3% on seed 1 (13.51 ns against 13.33, 74 late
endpoints at a 1 ns margin). The late endpoints are the finders' merge walk
and walk queue: on seed 1 the entry update of link 2's walk (`merge_walk.b`
through the entry compare's carry chain into `merge_walk.current`, 2.93 ns
of logic and 10.57 ns of wire, from row 83 to row 69 and back to row 86),
and on seed 3 the links 3 and 7 walks (305 late endpoints). A finder alone
meets the path at about 100 MHz; in the image only its block RAMs and
multipliers are held in its region, so its logic spreads over 15 to 25 rows.

Four more physics seeds (5 to 8, same netlists and placement file) gave
core 70.1 / 65.9 / 69.0 / 71.2 MHz; every shell clock met on seeds 5 to 7,
and seed 8 left the transmit clock at 124.5 MHz against 125. The crossing
check passed on all of them.

The calibration image now places with every shell cell at the reference's
site (424 to 636 s): `flow/shell_lock.py` bound `$PACKER_VCC` beside the
shell flip-flop it pairs with here and gave two flip-flops their data on M.
Router1 took 52 to 70 minutes:

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 50.7 FAIL | 56.5 FAIL | 65.2 FAIL | 53.5 FAIL |
| link_clk[0..7], worst | 120 | 126.6 | 133.1 | 136.1 | 118.9 FAIL (link 0) |
| memory_clk | 100 | 105.9 | 109.2 | 98.1 FAIL | 114.2 |
| tx_clk | 125 | 133.3 | 133.8 | 135.3 | 129.0 |
| rgmii_rxc | 125 | 170.1 | 166.6 | 164.3 | 169.5 |
| control_clk | 50 | 74.7 | 70.8 | 72.6 | 74.8 |

Seeds 1 and 2 meet every shell clock; seeds 3 and 4 each miss one.

The shell check passed between physics seed 1 and calibration seeds 1 and
4, all routed: 32,079 shell cells at the same sites and the same shell
digest (`$PACKER_VCC` belongs to the core in the physics image and is left
out). The crossing check passed on every calibration seed and no hold
violation was printed. At 90% of the logic cells the calibration core spreads further
than the physics one: on seed 4 link 4's time split reaches
`valley_below_fmax_r` in 18.69 ns, 17.40 ns of it wire.

The charge rule build of the finder (see the README's known issues), joined
to the same shell, placed with this placement file in both images (physics
94% and calibration 97% of the logic cells). Its physics seeds 1 and 2
routed with every shell clock met and the core at 59.9 and 59.4 MHz,
against 74.0 and 72.9 without the rule; its calibration seeds still had
75,500 and 88,189 arcs to route after 55 minutes when the session's runs
were stopped.

## Round 4, ad6be10: timing-driven rip-up in the router

The netlists of ad6be10 (synthesized again on a new machine; the RTL is that
of 467fd8e) were placed by `flow/pnr.sh` with `PNR_PLACE_ONLY=1` and the
placement file of round 3, physics seeds 1 to 3 in 290 to 356 s and
calibration seeds 1 and 2 in 514 and 378 s. Each placement was then routed
twice side by side, once with the committed router1 command and once with
`--tmg-ripup` added, which lets router1 rip up arcs for timing as well as for
overuse.

| Clock (physics) | Target MHz | seed 1 | seed 1, rip-up | seed 2 | seed 2, rip-up | seed 3 |
|---|---|---|---|---|---|---|
| core_clk | 75 | 72.67 FAIL | 75.53 | 73.90 FAIL | 75.71 | 60.34 FAIL |
| link_clk[0..7], worst | 120 | 145.7 | 136.6 | 136.4 | 131.6 | 141.3 |
| memory_clk | 100 | 111.15 | 113.96 | 97.87 FAIL | 112.68 | 115.92 |
| tx_clk | 125 | 125.30 | 125.42 | 131.61 | 137.61 | 136.57 |
| rgmii_rxc | 125 | 167.81 | 174.89 | 168.07 | 170.50 | 170.10 |
| control_clk | 50 | 83.89 | 82.89 | 80.83 | 76.34 | 81.18 |
| routing time | | 930 s | 922 s | 1,066 s | 1,043 s | 1,212 s |

With rip-up both seeds meet every clock. The rip-up run of seed 3, whose
placement left the core at 60.34 MHz, still had 130 arcs to route after
7,483 s and was cycling between the same arcs when the session's runs were
stopped, so it is recorded as not finished. No hold violation count was
printed on any finished run. The late endpoints at a 1 ns margin are the
walk queue and merge walk of the finder on link 1 (73 endpoints on seed 1, 31
on seed 2), and the worst one reads the sums FIFO's move flag into the walk
queue's head key enables.

The two rip-up runs were made without the post-route arc dump, so the
routed netlists were loaded again with `flow/route_arcs.py` as post-route
script (the router found nothing to route and kept 75.53 and 75.71 MHz). The crossing
check then passed on both: 1,571 crossing arcs, 96 listed pairs, none
unlisted. The shell check passed between the routed physics rip-up seed 1
and the routed calibration seed 1 (same placement for both routers): 32,079
shell cells, digest 903b3620.

| Clock (calibration) | Target MHz | seed 1 | seed 2 |
|---|---|---|---|
| core_clk | 75 | 49.17 FAIL | 63.13 FAIL |
| link_clk[0..7], worst | 120 | 139.3 | 127.3 |
| memory_clk | 100 | 99.38 FAIL | 104.29 |
| tx_clk | 125 | 133.14 | 126.45 |
| rgmii_rxc | 125 | 171.56 | 167.03 |
| control_clk | 50 | 76.95 | 77.33 |

These are the committed router1 runs. The rip-up runs of the calibration
seeds still had 9,556 and 5,303 arcs left after about 7,200 s and were
stopped with the session, so rip-up gives the calibration image no figure
yet. `flow/pnr.sh` now routes with `--tmg-ripup`. Its 4-hour route limit
ends a cycling seed as a recorded failure.

`runs/placement_physics.png` and `runs/placement_calibration.png` are seed 1
of each image of this round.

Utilization after packing, 467fd8e (summaries of `make pnr`):

| Resource | Physics | Calibration | Available |
|---|---|---|---|
| TRELLIS_COMB | 72,086 (86%) | 75,001 (90%) | 83,640 |
| TRELLIS_FF | 59,397 (71%) | 60,711 (73%) | 83,640 |
| DP16KD | 159 (76%) | 207 (100%) | 208 |
| MULT18X18D | 81 (52%) | 81 (52%) | 156 |
| TRELLIS_IO | 118 | 118 | 365 |
| DCCA | 14 | 14 | 56 |

The placement pictures of round 3 were seed 1 of each image, one colour per
unit. Round 4 replaced them with its own seed 1.

## Round 5, 9f118c4: finder block RAM rows, spilled flip-flops, constant pairs

The netlists of 9f118c4 add the merge walk's side-by-side compares
(`runs/finder_ooc.md`) and the charge rule (`runs/finder_charge_rule.md`) to
the core: physics packs to 73,219 logic cells (87.5%), calibration to 75,893
(90.7%). The shell and its placement file are those of round 3.

### What round 4's calibration placements showed

Four calibration placements of the previous core (ad6be10 RTL, 90.0%) were
made again with the round 4 floorplan and routed with plain router1.
Seed 4 finished after 6,326 s with the core at 53.93 MHz, memory at 98.67
and transmit at 123.38 MHz. Seed 3 was still routing after 100 minutes and
was stopped.

- The placer split the finders' block RAMs between the two EBR rows of their
  link. On seed 1, six finders had 3 to 7 of their 13 block RAMs in the other
  row, 12 to 24 tile rows away (links 1, 2, 3, 5, 6, 7), and link 4 had one.
  The merge walk's eight list RAMs were split too (four and four on link 1).
- The worst core path of seed 4 starts and ends at one flip-flop of link 4's
  time split, `valley_below_fmax_r`, placed at (60,74) while its logic lies
  at (104,14) to (118,4): 13.3 of its 18.18 ns are the two wires to and from
  it. Of the core flip-flops of the placement that take their data on M,
  7,181 have their farthest connection more than 20 tiles away, and for 612
  core flip-flops even the nearest driver is 30 or more tiles away. These flip-flops have a clock enable or
  a reset of their own, and at this fill the legaliser found no slice near
  their logic whose control set they could share.

### Changes

- Floorplan: the 13 block RAMs of each finder have their own sites in one
  EBR row of the link (`doc/floorplan.rst`), links 3 and 6 with 12 + 1 and
  11 + 2 because the reference's shell sites share their rows.
- `flow/spill_refine.py`, a pre-route script of `flow/pnr.sh`, moves every
  core flip-flop that stands alone (data on M) and lies more than 20 tiles
  from its farthest connection to the nearest free site around the middle of
  its connections that the slice's control sets allow, within 30 tiles. On
  seed 4 above it moved 4,018 of the 7,181 and `valley_below_fmax_r` from
  129 to 34 tiles from its farthest connection. `m1_qtt_high` of the same
  time split (126 tiles) found no legal site.
- `flow/shell_lock.py`: in the physics image of 9f118c4 the packer paired
  `$PACKER_VCC` with the shell flip-flop `buffer.read_reset.unit_rst_n`,
  whose LUT beside it in the reference is a shell LUT. The rule then left
  both to the placer, and the placed shell check of the first `make pnr`
  run failed with the flip-flop 48 tiles from its site. Such a flip-flop now
  takes the constant on M and keeps its site, and the check leaves the
  packer's constant drivers out.

### Placement

`make pnr` with `PNR_PLACE_ONLY=1` placed both images with the new
floorplan, calibration seeds 1 to 4 in 836 to 1,029 s and physics in 788 to
838 s, under a load of 15 to 30 processes on the 15 cores. Its placed shell
check failed (the constant-pair case above), and physics was placed twice
more with the two fixes of `flow/shell_lock.py`, the last time in 571 to
614 s. The placed shell check then passed between physics and calibration
seed 1: 32,078 shell cells at the same sites, digest 903b3620.

Before routing, `flow/spill_refine.py` moved 4,476 to 4,809 of the 7,354 to
8,088 stand-alone physics flip-flops that lay more than 20 tiles from their
farthest connection, and 4,329 to 4,508 of 8,456 to 9,109 calibration ones.

### Routing

Routing was much slower than in round 4, where the physics seeds routed in
15 to 18 minutes. Physics seeds 1 to 4 were routed with `flow/pnr.sh`
(`PNR_ROUTE_ONLY=1`, rip-up), and seeds 1 and 2 once more with plain router1
as a fallback. Calibration seeds 1 to 4 were routed with plain router1
(the same command without `--tmg-ripup`, because rip-up had not finished a
calibration seed in two hours in round 4). To let physics seeds 1 and 2
finish within the session, the others were stopped:

| Run | Stopped after (s of routing) | Arcs left |
|---|---|---|
| physics seed 3, rip-up | 2,461 | 76,617 |
| physics seed 4, rip-up | 2,415 | 77,272 |
| calibration seed 1, plain | 3,172 | 103,181 |
| calibration seed 2, plain | 3,170 | 99,732 |
| calibration seed 3, plain | 2,861 | 111,580 |
| calibration seed 4, plain | 2,865 | 110,966 |

The placements of the one-row floorplan route slower than those of the
round 4 floorplan. Two calibration placements of each, routed with plain
router1 side by side under the same load, had 88,437 (new, RTL of 2806908)
and 58,503 (round 4, RTL of d7d29c7) arcs left after 2,200 s of routing, and
a physics placement of the new floorplan (RTL of 2806908, without the spill
step) still had 4,214 arcs left after 4,949 s of rip-up routing, where round
4's seeds had finished in about 1,000 s. The finders' logic, held around one
EBR row each, is denser there, which the router has to resolve.
 The
heap placer was tried on calibration once more: with the logic held in its
regions (`FLOORPLAN_LOGIC=1`) it stopped after 206,628,389 attempts to
legalise a decoder LUT of link 1, with or without timing, and with only the
hard blocks held its legal wirelength after 15 iterations was 1,019,294
against 670,237 to 739,280 for the static placer, so it was stopped there.

### Where this leaves the flow

Physics seeds 1 and 2 still had 26,345 and 16,333 arcs to route after
7,033 and 7,009 s of rip-up routing (plain router1 on the same placements
26,467 and 17,971 after 6,915 and 6,926 s) at the last check before the
session ended, so no routed figure came out of this round. Because the one-row shares cost
routing time and their timing gain is unmeasured, `flow/floorplan.py` keeps
them behind `FLOORPLAN_FINDER_ROWS=1` and `make pnr` goes back to the round 4
shares, with which physics met every clock at ad6be10. The spill step stays
in the routing command. Its effect on routed timing has not been measured:
the comparison of one physics placement routed with and without it was
stopped with the other runs. The core of 9f118c4 has not been routed with
the round 4 shares.

`runs/placement_physics.png` and `runs/placement_calibration.png` are now
seed 1 of each image of this round, placed with the one-row shares.


## Round 6, b8a63fe: new reference, control sets, spill step measured

The shell now holds the record sender that reads each ring word once
(e5340dc), so its placement was made again. The core of b8a63fe adds the
paced finder output (12 logic cells per finder), and core synthesis turns
clock enables and sync resets shared by fewer than four flip-flops back
into logic (`flow/synth.sh`): the calibration core's control sets went from
1,047 to 694, the 241 with a single flip-flop among them, for one LUT more.
Physics packs to 73,473 logic cells (88%) and calibration to 76,232 (91%).

### Reference

`make shell-reference` placed physics seeds 11 to 14 of e5340dc with the
floorplan and no bound shell (836 to 909 s; seed 14 stopped in strict
legalisation at the 45-minute limit). They were routed with plain router1,
with the spill step, in 5,636 to 7,485 s:

| Clock | Target MHz | seed 11 | seed 12 | seed 13 |
|---|---|---|---|---|
| core_clk | 75 | 62.2 FAIL | 65.6 FAIL | 61.5 FAIL |
| link_clk[0..7], worst | 120 | 125.8 | 116.8 FAIL | 132.1 |
| memory_clk | 100 | 117.0 | 119.4 | 105.2 |
| tx_clk | 125 | 127.9 | 128.1 | 133.3 |
| rgmii_rxc | 125 | 176.6 | 168.9 | 170.4 |
| control_clk | 50 | 75.2 | 79.5 | 71.6 |

Because routing took so long, the shell placement was written from seed 11
while the seeds were still routing, on its placement estimates, which were
the best of the three at the worst shell clock (memory 91.98 MHz estimated).
Seed 11 then met every shell clock when routed, with transmit at +2.4% the
smallest margin. `flow/pick_reference.py` would have taken seed 13 (+5.2%).
The generator line of `constraints/shell_placement.tsv` says so.

### Calibration placements and the constant driver

Every calibration placement of the first `make pnr` run (seeds 1 to 5)
stopped in the static placer's refinement on an assertion (`slot ==
nullptr`, arch.h:585) after 410 to 610 s. In calibration the packer pairs
`$PACKER_VCC` with a shell flip-flop of the SDRAM buffer's reset chain, and
`flow/shell_lock.py` chose to bind the driver on the LUT beside it but left
it in its list of skipped drivers, so the flip-flop was bound and its
driver was not (a pre-place probe counted one such pair). With the driver
bound, all four calibration seeds placed in 815 to 883 s.

### The spill step

Physics seed 1 was routed twice from one placement: with the spill step
(4,539 flip-flops moved) in 5,191 s to 61.5 MHz on the core clock, and
without it in 2,652 s to 68.4 MHz, every shell clock met in both. On
calibration, seeds routed without it had about as many arcs left after 880 s
(114,000) as seeds routed with it after 1,250 to 1,300 s. `flow/pnr.sh` now
leaves the spill step off (`PNR_SPILL_REFINE=1` turns it on), and the
physics and calibration seeds were routed again without it.

### Routed, without the spill step

The placements of `make pnr` (physics 717 to 777 s, calibration 815 to 883
s, under a load of 10 to 14 processes) were routed with plain router1 and
no spill step. Physics seed 1 is the comparison run above.

| Clock (physics) | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 68.4 FAIL | 72.8 FAIL | 69.8 FAIL | 71.3 FAIL |
| link_clk[0..7], worst | 120 | 129.0 | 124.6 | 126.7 | 129.8 |
| memory_clk | 100 | 117.4 | 118.1 | 114.3 | 114.5 |
| tx_clk | 125 | 131.1 | 136.3 | 127.0 | 128.3 |
| rgmii_rxc | 125 | 166.7 | 175.3 | 192.0 | 187.5 |
| control_clk | 50 | 75.3 | 72.9 | 77.1 | 79.4 |
| routing time | | 2,652 s | 2,391 s | 2,287 s | 2,245 s |
| with the spill step: core, routing time | | 61.5, 5,191 s | 71.0, 5,222 s | 64.3, 5,690 s (tx 122.8 FAIL) | 60.9, 6,078 s |

| Clock (calibration) | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 54.5 FAIL | 55.4 FAIL | 62.1 FAIL | 66.1 FAIL |
| link_clk[0..7], worst | 120 | 128.3 | 125.0 | 128.6 | 128.7 |
| memory_clk | 100 | 116.1 | 113.9 | 115.3 | 107.6 |
| tx_clk | 125 | 132.6 | 129.1 | 130.7 | 127.6 |
| rgmii_rxc | 125 | 170.7 | 169.4 | 182.3 | 184.3 |
| control_clk | 50 | 74.5 | 77.3 | 76.2 | 74.1 |
| routing time | | 6,842 s | 6,922 s | 6,696 s | 5,208 s |

Every shell clock meets its target on every seed of both images. No hold
violation was printed, the crossing check passed on every seed,
and the routed shell check passed between physics and calibration seed 1
(32,587 shell cells, digest 6bf4cca4, the constant driver left out). The
core clock misses on every seed. Physics seeds 2 and 4, within 5% of it,
were routed again with rip-up: both cycled on their last 1,400 to 3,400 arcs and reached
the 60-minute limit with 1,621 and 1,394 arcs left, so the plain router1
figures stand. The other seeds were further than 5% from 75 MHz.

The late core endpoints of physics are the finders' merge walk and walk
queue again. On reference seed 11 the worst path (16.08 ns) runs from the
walk queue's head key through the walk's compare carry chain and the pop
decision to the next head key, 2.8 ns of logic and 13.2 ns of wire between
six places up to 18 tiles apart, where the finder alone meets 100 MHz. On
calibration seed 1 the worst path (18.34 ns) feeds link 0's histogram
update queue from a bin LUT placed at (105,67), 85 tiles from the
histogrammer at (20,30). Holding the finders' logic in their regions
(`FLOORPLAN_LOGIC_UNITS=finder`, physics seed 1) did not leave global
placement within 40 minutes.

The calibration image now reaches 66.1 MHz on seed 4 (65.2 at best
before, at 467fd8e), still 12% short.

Utilization after packing, b8a63fe (summaries of the routed seeds):

| Resource | Physics | Calibration | Available |
|---|---|---|---|
| TRELLIS_COMB | 73,473 (88%) | 76,232 (91%) | 83,640 |
| TRELLIS_FF | 59,499 (71%) | 60,813 (73%) | 83,640 |
| TRELLIS_RAMW | 975 (9%) | 1,007 (10%) | 10,455 |
| DP16KD | 159 (76%) | 207 (100%) | 208 |
| MULT18X18D | 81 (52%) | 81 (52%) | 156 |

```
physics seed 2:     ERROR: Max frequency for clock '$glbnet$core_clk': 72.84 MHz (FAIL at 75.00 MHz)
physics seed 2:     core_clk (13.33 ns): 50 of 133235 endpoints
                          21  core.g_link[5].finder.merge_walk
                           8  builder.out_fifo.mem.0
                           7  core.g_link[5].finder.walk_queue
calibration seed 1: 18.34  core.g_link[0].g_histogram.histogram.update_queue.mem.0.0$RAMW_SLICE
                           -> core.g_link[0].g_histogram.histogram.update_queue.mem.0.0$DPRAM_COMB0.WD
```

`runs/placement_physics.png` and `runs/placement_calibration.png` are seed
1 of each image of this round.

## Round 7, da12128: changed shell, registered core boundaries

The shell now holds the record sender of c1deb1a and the event builder's
registered link OR in front of its output FIFO (9fc30be), so its placement
was made again (shell digest 4a3f657c, the same for the netlists of 9fc30be
and da12128). The core adds the finder's walk compares registered a cycle
ahead (b17b5ab) and registered unit boundaries in the histogrammer, the
decoder, the core registers and the per-link threshold copies (30d41a1 to
53d922d, `runs/core_paths.md`). Physics packs to 74,927 logic cells (90%)
and 59,926 FFs, calibration to 77,647 (93%) and 61,647 FFs, with 159 and 207
EBRs and 81 multipliers.

### Reference

Physics seeds 11 to 14 (netlist of 9fc30be) and 15 to 18 (da12128) were
placed with the floorplan and no bound shell. Five of the eight stopped in
the static placer's strict legalisation at their limit (seeds 13 and 14 at
40 minutes, 15, 17 and 18 at 30 minutes). The other three were routed with
plain router1 in 2,605 to 3,310 s:

| Clock | Target MHz | seed 11 | seed 12 | seed 16 |
|---|---|---|---|---|
| core_clk | 75 | 69.9 FAIL | 68.7 FAIL | 70.0 FAIL |
| link_clk[0..7], worst | 120 | 114.0 FAIL | 116.6 FAIL | 130.2 |
| memory_clk | 100 | 106.2 | 99.0 FAIL | 99.5 FAIL |
| tx_clk | 125 | 113.9 FAIL | 120.4 FAIL | 124.4 FAIL |
| rgmii_rxc | 125 | 176.3 | 149.7 | 162.5 |
| control_clk | 50 | 67.2 | 74.6 | 77.5 |

No seed met every shell clock, so `flow/pick_reference.py` fails and `make
shell-reference` would write nothing. The shell placement was written by
hand with `flow/shell_placement.py` from seed 16, 0.5% short on the memory
and transmit clocks, and its generator line says so. The transmit path of
seed 11 runs from the sender's accept through the SDRAM buffer's return FIFO
pop to its pointer enables, four LUT levels and 7.49 ns of wire; link 4's
runs six LUT levels through the receiver's half-word phase and loss logic.

### Images

Before seed 16 had been routed, both images were placed with seed 12's
shell bound (`make pnr`). Then both images were placed and routed with seed
16's shell, the committed one. Plain router1, no spill step, under a load of
12 to 17 processes:

| Clock | Target MHz | seed 12 shell: physics 1 / 2 / 3 / 4 | seed 16 shell: physics 1 / 2 / 3 / 4 |
|---|---|---|---|
| core_clk | 75 | 69.8 / 66.4 / 73.5 / 69.5 FAIL | 64.3 / 65.0 / 67.3 / 68.7 FAIL |
| link_clk, worst | 120 | 131.5 / 132.3 / 127.3 / 133.7 | 122.9 / 133.7 / 136.2 / 127.4 |
| memory_clk | 100 | 100.8 / 97.2 / 98.2 / 101.6 | 106.5 / 101.7 / 99.5 / 105.5 |
| tx_clk | 125 | 131.2 / 129.2 / 135.8 / 131.1 | 122.9 / 128.6 / 127.6 / 125.6 |
| routing time | | 4,083 to 4,581 s | 3,413 to 4,023 s |

No hold violation was printed and the crossing check passed on all eight
physics seeds. The calibration placements with seed 12's shell were stopped
by hand while routing, to free cores for the others. The four calibration
seeds with seed 16's shell placed in 1,067 to 1,326 s and were still routing
after 8,370 s (7,166 to 23,553 arcs left) when the session's runs ended, so
this round has no routed calibration image and no routed shell check. The
rip-up passes that started (physics seed 3 of the first set, seed 4 of the
second) were stopped by hand after 1,388 and 331 s.

The event builder's output FIFO, the histogram update queues and the core
registers no longer appear among the late endpoints. What is left is the
finders' walk loop (for example 15.55 ns on seed 1 of the second set, from
the walk queue's key memory to its head key) and a few decoder endpoints.
The same RTL gave 64.3 to 73.5 MHz on the core clock over eight routings,
about the spread of earlier rounds, so the registered compares did not
measurably raise it. The loop still has 6 to 9 LUT levels between registers
(`runs/finder_ooc.md`, `runs/synth_depth.md`).

The shell clocks of the images differ from those of the reference run whose
placement they bind: with seed 12's shell every link and the transmit clock
met on all four physics seeds, where seed 12 itself missed both.

`runs/placement_physics.png` is seed 1 of the second set and
`runs/placement_calibration.png` the placement of calibration seed 1 with
seed 16's shell, before routing.

## Seeded reference placement

The shell timing fixes (958c9ce) need a new reference placement. Eight
unseeded reference placements of its physics netlist (synthesized with
`SYNTH_LUT_DEPTH=1`) stayed in the static placer's strict legalisation of
79,203 cells until their 45-minute limit, so the reference placement was
seeded from the committed shell placement with `SHELL_LOCK_PARTIAL=1`. About half
the shell's cell names had changed, and every seeded placement aborted in
the simulated-annealing refinement that follows legalisation:

```
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)
```

### Cause

The assertion is in `Arch::bindBel`, which refuses a BEL that already holds
a cell. In the static placer (`common/place/placer_static.cc` of
YosysHQ/nextpnr) a packer cluster is legalised from its root, and every
cell of it is bound at the root's offset without being unbound from where
it was. A cell that the pre-place script had bound while its root was left
free therefore ends up at two BELs, and the first move of the refinement
(`common/place/placer1.cc`) onto the stale one trips the assertion. The
round 6 calibration abort was the same case with `$PACKER_VCC`. The abort
was not traced to one cell (the binary is stripped), but with no partly
bound cluster left both seeds ran through the refinement.

The partial lock already freed every cluster that it found partly bound,
but it found clusters by connectivity, and two kinds were invisible to it.
A pre-place probe that rebuilt the clusters from the netlist as packed
(before `flow/shell_lock.py` rewires anything) counted 254 bound cells
whose cluster was not bound whole on the 958c9ce netlist:

| Cluster kind | Bound cells | Why the lock missed it |
|---|---|---|
| Flip-flop paired with its LUT, flip-flop bound, LUT free | 219 | the flip-flop had been moved from DI to M, so no link was left |
| Same, LUT bound, flip-flop free | 15 | as above |
| RAMW_BLOCK cell of a distributed RAM, the RAM free | 20 | the packer's two block cells have no connections |

Moving a flip-flop to M changes its connections but not the packer's
cluster, which still holds it with its LUT. The ECP5 packer
(`ecp5/pack.cc`) builds clusters for carry chains (FCI), flip-flops paired
on DI, LUT5 pairs (F1), wide muxes (FXA, FXB) and distributed RAMs (WD,
WAD and the two RAMW_BLOCK cells). The sources read were public copies not
matched line by line to the installed nextpnr-0.11.1, and the Python API
of the installed binary gives no cluster information to check them
against. This netlist has no LUT5 pairs or wide muxes.

### Fix

`flow/shell_lock.py` now reads the cluster links in a partial lock before
any flip-flop is rewired, takes DI from a constant driver as a link, joins
the RAMW_BLOCK cells to their RAM by name and adds F1. With it, the same
probe finds no partly bound cluster.

The first routing of a seeded placement then failed on one arc
(`Failed to find a route for arc 0 of net builder.reg_req_LUT4_D_Z_LUT4_D_Z[2]`).
The flip-flop `builder.probe_link_TRELLIS_FF_Q` was bound at
`X70/Y54/SLICEA.FF0` on DI and its LUT at `X70/Y54/SLICEA.K1`. The rewire
rule moved a flip-flop to M only when its driver lay in another slice, but
DI of FF0 is reached only from K0. The rule now moves a flip-flop to M
whenever its driver is not on the LUT of the same index in its slice, which
moved 1,324 flip-flops to M in the seeded run instead of 1,264.

Routing the next two placements failed on a carry link each. On seed 41
the carry out of `…_CCU2C_S1_7$CCU2_COMB1` at `X52/Y18/SLICEB.K1` fed
`…_CCU2C_A0_1$CCU2_COMB0` at `X51/Y18/SLICEC.K0`, both bound from the
file. The chain cells kept their names, but the new netlist chains them in
another order, so a cluster bound whole can still break the packer's
shape. A partial lock now also frees every cluster in which a bound carry
link does not run to the next site of the chain (K0 to K1 in a slice, K1
to K0 of the next slice, SLICED to SLICEA of the next tile to the right),
or in which another link leaves its tile. This freed 33 carry chains (154 cells) on
958c9ce. A partial lock of the committed netlist, whose shell is the
file's, still bound all 32,755 cells and freed none.

### Runs

All placements were made on the physics netlist of 958c9ce with the
committed shell placement (shell digest 4a3f657c), `PNR_FLOORPLAN=1`, one
core each, beside other place-and-route runs on the machine.

| Run | Seed | Shell cells bound / left to the placer | Outcome |
|---|---|---|---|
| before the fix | 41 | 12,345 / 19,368 | aborted in the refinement (status 134) after 479 s |
| cluster links (a371348) | 41 | 12,082 / 19,387 | placed in 942 s |
| cluster links (a371348) | 42 | 12,082 / 19,387 | placed in 870 s, routing failed on one arc after 215 s |
| same-index rewire (6baeb32) | 41 | 12,082 / 19,387 | placed in 812 s, routing failed on one carry arc after 293 s |
| same-index rewire (6baeb32) | 42 | 12,082 / 19,387 | placed in 784 s, routing failed on one carry arc after 321 s |
| packer's shape (2685423) | 41 | 11,928 / 19,390 | placed in 863 s, routing not finished |
| packer's shape (2685423) | 42 | 11,928 / 19,390 | placed in 838 s, routing not finished |

The routing of the last two placements (plain router1, 45-minute limit) had
passed 620 s with 125,430 and 130,797 arcs left and no arc reported
unroutable when this record was written, so no routed figure exists yet and
the shell clocks of a seeded reference are unmeasured.

The placement estimates of the 2685423 seeds put the memory clock at 76.0
and 74.4 MHz and the transmit clock at 106.0 and 100.5 MHz, against 89.6
and 106.5 MHz for the committed image with the full lock. These are
estimates before routing, and more than half the shell was placed afresh.

### Full lock unchanged

The full lock does not read the cluster links, and the new rewire rule
moves no further flip-flop there. On the committed physics netlist (shell
check `--match` passed) the old and the new script printed the same four
`shell_lock` lines, ending in `shell_lock: 32755 shell cells bound from
constraints/shell_placement.tsv, 14 were placed by the packer`. A
place-only run of seed 1 placed in 786 s with the script of a371348 and in
685 s with that of 6baeb32. The script of 2685423 changes only the partial
lock and was compared on the pre-place lines.

### Unseeded stalls

We found no confirmed cause for the unseeded stalls. In
`placer_static.cc` the strict legaliser tries random sites for one cell or
cluster until it places it. Its error limit counts cells taken from the
queue, not attempts, so a cluster with no legal site anywhere is tried
without end instead of failing. A cluster may only displace unclustered
cells that the placer bound weakly, so at 92% of the logic cells a late
cluster can run out of sites. Because the binary is stripped, the stalled
cell could not be named, and this stays a reading of the source that no run
has confirmed. A bound shell leaves fewer cells and clusters to strict
legalisation (79,203 unseeded and 72,065 seeded on 958c9ce, 59,788 with
the full lock on the committed netlist), and bound placements have always
finished.

### Not run

No seeded placement has been routed to the end, so none of them is a
reference yet, and `make shell-reference` still places without a seed. The
calibration image was not placed with a partial lock. The cluster probe
that counted the partly bound clusters was a pre-place script outside the
repository, and the cluster kinds come from reading the packer's source,
so a cluster kind that the packer adds later would again go unseen.

## Round 8: reference attempt for the shell timing fixes, images on the committed shell

### Reference

The shell timing fixes (link receiver word classes a clock ahead, the
sender's ring read held ready, the SDRAM buffer's next addresses beside the
burst choice, the Ethernet receive FIFO's output register) were merged at
958c9ce and synthesized (physics 75,202 logic cells, 90%). Six physics seeds
(21 to 26) were placed by `make shell-reference` with the floorplan and no
bound shell, and two more (31, 32) with the core mapped by
`SYNTH_LUT_DEPTH=1` (76,825 cells, 92%). Global placement ended after about
7 minutes on every seed, and all eight then stayed in strict legalisation
until their 45-minute limit. Every image placement of round 7, with the whole
shell bound, placed in 1,008 to 1,326 s.

Three seeds (41 to 43) were then placed with the committed shell as a seed
(`SHELL_LOCK_PARTIAL=1`): the cells of `constraints/shell_placement.tsv`
that the new netlist still holds, at sites that still suit them. Yosys had
renamed about half of the shell's cells (17,467 of 32,756 entries had no
cell), so 14,911 were bound. All three passed strict legalisation in about
nine minutes and then aborted in the simulated-annealing refinement:

```
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)
```

Keeping a packer cluster bound only when all of its cells are, with the
clusters found by connectivity, left 12,342 cells bound and gave the same
abort on all three seeds. The section "Seeded reference placement" above
gives the cause (clusters the connectivity could not see) and the fix, with
which seeds 41 and 42 placed. Their routing (plain router1, no time limit)
was restarted at 18:46 and still had 30,149 and 23,414 arcs to route at
19:45, when the runs were stopped. With no routed
reference, a4d390a took the shell fixes out again, and the images below bind
the committed placement.

### Images

Both images of a4d390a (core unchanged since c622f36, shell digest 4a3f657c)
were placed with the committed shell placement and the floorplan, four seeds
each, placing in 960 to 1,160 s. Two more physics images joined the same
shell with the core mapped by `SYNTH_LUT_DEPTH=1` (`runs/synth_depth.md`,
76,739 logic cells, 92%), seeds 1 to 4. Plain router1 first; physics seeds
within 5% of every clock were routed again with rip-up.

| Clock | Target MHz | physics 1 / 2 / 3 / 4 | physics, depth mapping 1 / 2 / 3 / 4 |
|---|---|---|---|
| core_clk | 75 | 71.5 / 72.3 / 73.4 / 64.7 FAIL | 77.4 / 79.5 / 71.3 FAIL / 69.7 FAIL |
| link_clk, worst | 120 | 127.0 / 125.4 / 131.7 / 131.6 | 122.6 / 136.4 / 128.3 / 124.4 |
| memory_clk | 100 | 101.2 / 101.8 / 99.9 FAIL / 109.6 | 99.0 FAIL / 95.1 FAIL / 99.4 FAIL / 107.9 |
| tx_clk | 125 | 120.5 FAIL / 125.2 / 123.8 FAIL / 126.0 | 110.2 FAIL / 114.7 FAIL / 118.4 FAIL / 125.3 |
| rgmii_rxc | 125 | 158.9 / 162.0 / 156.0 / 157.8 | 158.2 / 155.5 / 156.3 / 158.8 |
| control_clk | 50 | 77.8 / 79.3 / 77.3 / 78.8 | 72.0 / 71.9 / 77.2 / 78.4 |
| routing time, plain router1 | | 4,217 / 5,531 / 3,062 / 2,891 s | 4,370 / 4,175 / 3,422 / 3,946 s |

Rip-up ran on physics seeds 1 to 3 (within 5% of every clock). On seed 1 it
finished in 4,079 s and replaced the plain result, as `flow/pnr.sh` does,
although it was worse on the core clock: 69.3 MHz against 71.5 (transmit
121.6, memory 106.3). On seed 3 it cycled on its last 2,300 to 2,600 arcs
until its 90-minute limit, and on seed 2 it cycled on 1,100 to 2,400 arcs
and was stopped by hand after 3,791 s; both keep plain router1. The table
gives the plain router1 figures, and `flow/pnr.sh`'s rule of taking any
finished rip-up result is now doubtful.

The depth mapping takes the core clock above its target on two of four
seeds, 77.4 and 79.5 MHz, the first core figures above 75 MHz since
ad6be10, and its mean over the four seeds is 74.5 MHz against 70.5 with
the default mapping. Seeds 3 and 4 stay at 71.3 and 69.7 MHz, so the
placement still decides. With the default mapping
the core stays at 64.7 to 73.4 MHz, ending on the finders' peak queue and
walk (`core.g_link[0].finder.peak_queue`, 15.45 ns on seed 4, 42 of 110 late
endpoints). With the depth mapping seed 2 has 10 endpoints within 1 ns of
the period and its worst, 12.48 ns, is the merge walk's list slot write.

The shell clocks trade against the core. With the default core the transmit
clock misses on seeds 1 and 3 and the memory clock on seed 3, by 0.1 to
3.6%, as in round 7. With the depth-mapped core, the two seeds that met the
core clock left the transmit clock at 110.2 and 114.7 MHz and the memory
clock at 99.0 and 95.1 MHz, although the shell's cells sit at the same
sites, while seed 4 met every shell clock and missed the core. The late
transmit endpoints of seed 2 are the SDRAM buffer's return FIFO, the
Ethernet parser and the register bank, and its late memory endpoints the
buffer's `ring_used` adder into the burst choice: the paths that the shell
timing fixes shorten. The denser core (92% against 90% of the logic cells)
is the likely cause of the longer shell routes; it was not traced. No seed
of either mapping met every clock.

The calibration image with the same shell placed in 1,016 to 1,160 s and
routed in 8,560 to 10,451 s. Seed 3 still had 12,606 arcs to route after
10,731 s and was stopped.

| Clock | Target MHz | calibration 1 / 2 / 4 |
|---|---|---|
| core_clk | 75 | 63.0 FAIL / 66.5 FAIL / 59.1 FAIL |
| link_clk, worst | 120 | 111.4 FAIL (link 4) / 133.4 / 127.9 |
| memory_clk | 100 | 99.1 FAIL / 107.8 / 96.1 FAIL |
| tx_clk | 125 | 121.8 FAIL / 119.1 FAIL / 116.6 FAIL |
| rgmii_rxc | 125 | 160.4 / 148.8 / 160.5 |
| control_clk | 50 | 73.2 / 74.6 / 71.8 |

Its late core endpoints on seed 1 are the finders' merge walk and walk queue
(175 within 1 ns of the period, 71 of them in link 2's merge walk). The
shell check passed between the routed physics and calibration seeds 1
(`flow/shell_check.py`, every shell cell at the same site, the constant
drivers left out as before).

No hold violation was printed on any routed seed, and the per-path crossing
check passed on every routed seed. `runs/placement_physics.png` and
`runs/placement_calibration.png` are seed 1 of each image of this round
(placed; the pictures still colour cells by their Yosys names).

## Round 9, 698d7cc and 5797657: seeded references of the shell timing fixes

### Shell timing fixes back

698d7cc brings back the shell timing fixes that a4d390a took out (its RTL
equals 958c9ce's). `make test` passed on it. Synthesized, the physics
image packs to 75,202 logic cells (90%) and the calibration image to
78,014 (93%); the shell holds 28,925 cells (digest c8f3c642).

### Unseeded placements

An unseeded physics placement of 698d7cc with the floorplan (static placer,
seed 15) entered strict legalisation of 79,203 cells about 4 minutes after
it started and was still there when it was stopped 8 minutes later, while
each seeded placement below took 9 to 11 minutes in all; the eight unseeded
seeds of round 8 had stayed there for 45 minutes. The analytic placer
(`PNR_PLACER=heap`, seed 11, same floorplan) wrote nothing after entering
its main analytical placement, 2 minutes after it started, until the
45-minute limit ended it (two more heap seeds were stopped after 12 minutes
to free cores). Read from the static placer's source (`legalise_placement_strict`
in `common/place/placer_static.cc` of YosysHQ/nextpnr, a public copy not
matched line by line to the installed 0.11.1): a cluster is placed only at a
site where none of its target BELs holds another cluster's cell or a
strongly bound cell, the search loop for one cell has no attempt limit, and
the placer's give-up count advances only per cell taken from the queue. A
cluster with no such site anywhere would therefore loop without end, which
matches what the log shows; which cluster it is was not found (the binary is
stripped).

### Seeded reference of 698d7cc

`SHELL_LOCK_PARTIAL=1`, seeded from the committed shell placement (11,924
of its cells bound, 19,406 left to the placer), four seeds (41 to 44), plain
router1. All four placed (558 to 654 s); seeds 43 and
44 were stopped after placement to free cores for the images below, and 41
and 42 routed in 3,871 and 3,738 s.

| Clock | Target MHz | seed 41 | seed 42 |
|---|---|---|---|
| core_clk | 75 | 76.0 | 70.2 FAIL |
| link_clk, worst | 120 | 119.0 FAIL (link 0) | 114.1 FAIL (link 0), 119.3 FAIL (link 3) |
| memory_clk | 100 | 101.5 | 94.6 FAIL |
| tx_clk | 125 | 109.8 FAIL | 118.0 FAIL |
| rgmii_rxc | 125 | 153.0 | 140.7 |
| control_clk | 50 | 69.4 | 63.6 |

`flow/pick_reference.py` found no seed that meets every shell clock. The
late transmit paths are the register window's counter scan (the scanned
word through the 33-bit saturating add into the distributed RAM's write
data, 8.47 ns on seed 42) and the frame builder's header select (the
selection index through four LUT levels into `group_bytes`, 9.11 ns on seed
41, 7.5 ns of it routing). Link 0 ends on its elastic FIFO's write pointer
(the read pointer in the write domain, two LUTs, the increment's carry chain
and the Gray conversion into `published_gray`, 8.4 to 8.8 ns), the memory
clock of seed 42 on the burst start decision into the enables of the read
address and `ring_used` (10.57 ns, 9.5 ns of it routing). The physics core
of seed 41, placed together with its shell, reached 76.0 MHz with the
default mapping.

### Images on seed 42's shell (698d7cc)

So as not to wait for the reference's routing, the images were placed with
the shell of seed 42 as soon as it had placed (written by
`flow/shell_placement.py` to a file outside the tree, 32,932 shell cells),
before its routing showed that it misses the transmit, memory and link 0
clocks. They are kept for their core figures, since the core does not
change in 5797657. Physics with the default mapping (seeds 1, 2), physics
with `SYNTH_LUT_DEPTH=1` (seeds 1 to 4), calibration (seeds 1 to 4, seeds 3
and 4 stopped after placement to free cores for the second reference) and
calibration with `SYNTH_LUT_DEPTH=1` (seed 1; seed 2 stopped in placement).
Every placement took 558 to 705 s. Plain router1; no seed came within 5% of
every clock, so rip-up was not tried.

| Clock | Target MHz | physics 1 / 2 | physics, depth mapping 1 / 2 / 3 / 4 |
|---|---|---|---|
| core_clk | 75 | 66.6 FAIL / 59.6 FAIL | 70.6 FAIL / 67.8 FAIL / 72.4 FAIL / 74.8 FAIL |
| link_clk, worst | 120 | 119.8 FAIL (link 3) / 114.7 FAIL (link 0) | 133.5 / 130.5 / 124.5 / 130.0 |
| memory_clk | 100 | 109.5 / 100.3 | 103.7 / 100.6 / 105.2 / 99.1 FAIL |
| tx_clk | 125 | 110.8 FAIL / 113.2 FAIL | 108.6 FAIL / 108.0 FAIL / 106.1 FAIL / 118.0 FAIL |
| rgmii_rxc | 125 | 144.2 / 135.8 | 140.4 / 139.5 / 136.7 / 151.9 |
| control_clk | 50 | 64.2 / 71.5 | 72.5 / 71.6 / 69.0 / 67.8 |
| routing time, plain router1 | | 3,781 / 4,401 s | 5,425 / 6,454 / 5,648 / 5,713 s |

On the same shell placement the depth-mapped core reaches 67.8 to 74.8 MHz
where the default mapping reaches 66.6 and 59.6; in round 8, on the
committed shell, the means over four seeds were 74.5 and 70.5 MHz. The
physics image is therefore synthesized with the depth mapping from this
round on (`LUT_DEPTH_physics` in the Makefile, also for the golden image).
The transmit clock missed on every seed, as in the reference it came from.

The calibration placements routed far more slowly. When they were stopped,
at 00:24 to free cores for the images of the committed shell, seeds 1 and 2
still had 43,311 and 60,574 arcs to route after 8,832 and 8,786 s, and the
depth-mapped seed 1 had 62,210 after 8,652 s, so this round has no routed
calibration figure.

### Transmit fixes and the second seeded reference (5797657)

5797657 adds two transmit-side changes for the paths above (the counter
scan's sum registered before the RAM write and a one-hot header select,
`runs/eth_ooc.md`). Its shell holds 33,011 placed cells (digest 1eea455d).
Six seeded reference seeds, each from the committed shell placement of
da12128: 41, 43 and 44 with the physics core in its default mapping, 45 to
47 with `SYNTH_LUT_DEPTH=1` (11,625 and 11,677 cells bound, about 19,700
left to the placer). All six placed in 533 to 568 s. Plain router1.

| Clock | Target MHz | 41 | 43 | 44 | 45 (depth) | 46 (depth) | 47 (depth) |
|---|---|---|---|---|---|---|---|
| core_clk | 75 | 75.2 | 67.4 FAIL | 71.6 FAIL | 71.6 FAIL | 69.7 FAIL | 69.9 FAIL |
| link_clk, worst | 120 | 122.0 | 121.9 | 117.7 FAIL | 124.6 | 121.6 | 117.3 FAIL |
| memory_clk | 100 | 102.8 | 102.6 | 94.0 FAIL | 92.3 FAIL | 93.6 FAIL | 93.5 FAIL |
| tx_clk | 125 | 124.0 FAIL | 109.1 FAIL | 122.2 FAIL | 121.4 FAIL | 120.7 FAIL | 115.0 FAIL |
| rgmii_rxc | 125 | 157.6 | 140.0 | 159.4 | 140.6 | 148.7 | 148.0 |
| control_clk | 50 | 72.8 | 70.9 | 69.1 | 61.7 | 75.6 | 67.9 |
| routing time | | 2,919 s | 3,976 s | 3,083 s | 4,340 s | 3,943 s | 4,868 s |

The transmit clock went from 109.8 and 118.0 MHz to 109.1 to 124.0 MHz
(four of six seeds above 120) and no longer ends on the counter scan or the header select; seed 41's late
transmit endpoints are the register engine's `reply_pending` enable
(8.07 ns), the builder's payload staging into `out_data` and the parser's
address compares, 7.4 to 8.1 ns. The memory clock missed on four seeds,
each time worst on the same path: the block FIFO's read data through one
LUT into bit 28 of `dq_word`, the SDRAM write data register (10.64 to
10.84 ns), followed on seeds 46 and 47 by the burst start decision into the
enables of the read word count and the burst address (9.8 to 10.3 ns) and
on seed 44 by the block FIFO's advance into its read pointer and
`block_fill`. One bit ending the same way on four placements suggests that
the bound part of the seeded shell keeps that register far from the block
FIFO; it was not traced further. `flow/pick_reference.py` again found no seed that
meets every shell clock. Seed 41 misses only the transmit clock, by 0.8%,
and meets every other clock, the core's included (75.2 MHz), so its shell
was written to `constraints/shell_placement.tsv` by hand, as in round 7,
with the run noted in the file's header.

### Images on the committed shell (6a1f34e)

Both images of 7611727 were placed with the committed shell placement
bound (`flow/shell_lock.py` bound 32,997 cells in physics and 32,998 in
calibration, the packer placed 14) and the floorplan: physics with its core
mapped by `SYNTH_LUT_DEPTH=1` (the Makefile's mapping, seeds 1 to 4; 590,
510, 508 and 518 s), two more physics seeds with the default mapping for
comparison, and calibration placed only (`PNR_PLACE_ONLY=1`, seeds 1 to 4;
587 s, limit, 889 and 905 s: seed 2 stayed in strict legalisation of 63,105 cells to the 45-minute limit, the first stall with the whole shell bound), since its routing took more than 8,700 s in this round
and would not have ended before the session's runs stopped. Plain router1,
no rip-up (`PNR_RIPUP=0`), to save the time.

| Clock | Target MHz | physics, depth mapping 1 / 2 / 3 / 4 | physics, default mapping 1 / 2 |
|---|---|---|---|
| core_clk | 75 | — / 70.5 FAIL / — / 70.1 FAIL | 73.6 FAIL / 65.4 FAIL |
| link_clk, worst | 120 | — / 120.0 FAIL (link 2, rounded) / — / 125.8 | 117.2 FAIL (link 2) / 118.8 FAIL (link 2) |
| memory_clk | 100 | — / 97.0 FAIL / — / 100.3 | 103.1 / 97.3 FAIL |
| tx_clk | 125 | — / 118.8 FAIL / — / 112.9 FAIL | 112.2 FAIL / 126.5 |
| rgmii_rxc | 125 | — / 154.9 / — / 157.1 | 156.3 / 159.9 |
| control_clk | 50 | — / 75.3 / — / 72.4 | 75.3 / 71.2 |
| routing time, plain router1 | | — / 6,498 / — / 6,360 s | 4,520 / 4,835 s |

Depth-mapped seeds 1 and 3 were still routing when the session's runs
stopped (seed 1 about 22,000 arcs left after 6,650 s, seed 3 a few
thousand after 6,740 s), so they have no figures.

The shell check passed between the placed physics and calibration seeds 1
(`flow/shell_check.py --placement constraints/shell_placement.tsv`: 33,010
shell cells in each, every one at the same site, `$PACKER_GND` paired with
a core flip-flop and left out). No routed calibration image exists for
this shell, so the routed comparison was not made.

No seed meets every clock. The core clock reaches 70.1 to 73.6 MHz; the
depth-mapped seeds end on the finders' merge walk and peak queue (seed 2,
link 3) and on link 1's finder (seed 4), the default-mapped ones on the
merge walk of links 2, 6 and 7. On this shell the depth mapping did not
beat the default one (70.5 and 70.1 against 73.6 and 65.4 MHz), unlike on
seed 42's shell, so the choice rests on rounds 8 and 9 together and two
routed seeds here. The link clock misses on link 2 on three of the four
routed seeds, all on its elastic FIFO's write pointer into the Gray
register (`published_gray`, 8.34 to 8.53 ns), the path that link 0 ended on
in the first reference. The transmit clock met on one seed (126.5 MHz)
and missed on three (112.2 to 118.8), ending in the register window, the
parser and the register engine; the memory clock missed on two (97.0 and
97.3 MHz).

On every routed seed the per-path crossing check passed (1,571 crossing
arcs traced, 96 listed pairs, none unlisted) and no hold violation was
printed. `runs/placement_physics.png` is physics seed 1 (placed, depth
mapping) and `runs/placement_calibration.png` calibration seed 1 (placed).

## Round 10, 4c7d53d: pipelined shell paths, seeded reference, images on its seed 44

### Shell and core changes

Round 9 left four shell paths that missed on most routed seeds and two
core paths. Each was cut in LUT levels rather than timed out of context,
since out of context a unit stays within a few tiles and every path met
there already:

- link clock: the elastic FIFO's write pointer into its Gray register went
  through the write ready and the increment (`r_in_w` to `published_gray`,
  8.3 ns). The Gray code now follows the registered published pointer a
  cycle later, on both sides of every `async_fifo` (ae038a9).
- core clock: the event builder's register read passed a 25-way multiplexer
  of counters spread over the builder (`request_offset` to `reg_rdata`, six
  LUT levels, 13.5 to 14.2 ns). It now reads in two registered stages with
  the acknowledge a cycle later, and the control unit's window select is a
  register (62686a4, 637d41e, 46c5f82).
- memory clock: the block FIFO's read data reached the SDRAM write data
  register through the slot multiplexer and a LUT (10.6 to 10.8 ns on four
  reference seeds). The data phase now starts with the ACTIVATE and the
  word lands in a staged register beside the FIFO, and the burst start is
  decided a clock ahead in three copies (79402f2).
- transmit clock: the register engine's cache write, the sender's start
  and request split, the frame builder's output byte and last byte, and
  the parser's compares and checksums were cut to fewer levels (34ab547,
  ca3f6dd, f74c271, c4cd175, 63ec32f).
- core clock, finders: the merge walk's pop loop went from six to five LUT
  levels in the depth mapping, and the finder inputs at six levels or more
  from 225 to 121 (2f09684, b6ebcc3). A further change to the peak test
  was built and not taken (`runs/finder_ooc.md`).

Every unit testbench, `tb/top/regress.sh ci` and `.ci/run` on a clean clone
of 4c7d53d passed (the last in 3,331 s beside twelve place-and-route runs).
The shell netlist changed (digest f33ae6d9, 33,168 placed cells), so a new
reference was needed.

### Seeded reference (796bdc7)

Six seeded reference seeds (41, 43 to 47), each from the committed shell
placement of 5797657 (11,270 cells bound, 20,223 left to the placer), the
physics core in the depth mapping of the Makefile. All six placed in 583
to 679 s. Plain router1. The machine also ran eight image seeds, a
clean-clone CI run and the unit runs beside them, so every routing time of
this round is about 1.5 times that of round 9. Seeds 46 and 47 were
stopped by hand after 4,877 and 4,946 s with 20,155 and 29,908 arcs left,
to give the images the cores.

| Clock | Target MHz | 41 | 43 | 44 | 45 |
|---|---|---|---|---|---|
| core_clk | 75 | 72.7 FAIL | 67.5 FAIL | 69.4 FAIL | 69.6 FAIL |
| link_clk, worst | 120 | 134.4 (link 0) | 129.7 (link 4) | 128.3 (link 0) | 128.5 (link 0) |
| memory_clk | 100 | 98.5 FAIL | 80.5 FAIL | 106.7 | 106.5 |
| tx_clk | 125 | 110.2 FAIL | 113.7 FAIL | 103.5 FAIL | 101.7 FAIL |
| rgmii_rxc | 125 | 164.8 | 162.7 | 164.1 | 166.6 |
| control_clk | 50 | 65.3 | 66.4 | 65.9 | 70.5 |
| routing time | | 6,051 s | 6,302 s | 6,457 s | 6,277 s |

The link clocks went from 117.3 to 124.6 MHz at worst in round 9 to 128.3
to 134.4: the Gray registers no longer end any link path. The memory clock
met on two seeds (106.7 and 106.5 MHz) and missed on two (98.5 and 80.5),
and the block FIFO's read data no longer ends it. Both misses end on a new
path of the registered start decision: a register behind the start flags
passes the start (two LUTs) into the next values of the spacing flags and
the bus terms, five LUTs with long wires (10.2 and 12.4 ns). The transmit
clock missed on every seed (101.7 to 113.7 MHz), on 25 to 34 endpoints of
the counter bank's sum (`sum_value`, 9.0 to 9.8 ns): the sum's carry out
selects the saturated value for all 32 bits, a 33-bit carry chain followed
by a fanout of 32. The engine, builder and parser, which held most of the
late transmit endpoints in round 9, keep one to four each; the record
sender's acknowledge enables (6 to 14 endpoints) and the return FIFO's
slots (4 to 11) remain. The core clock
(67.5 to 72.7 MHz) ends on the finders' peak test and peak queue on every
seed, no longer on the merge walk or the builder's register read.

No seed met every shell clock, and `flow/pick_reference.py` found none.
The images below had already started on seed 44's shell, written by
`flow/shell_placement.py` as soon as the six placements existed (the
placer's estimates do not rank routed seeds, so seed 44 was taken for its
core estimate, the best of the six); it missed the transmit clock at 103.5
MHz and met the memory clock.

### Images on seed 44's shell (4c7d53d)

Both images of 4c7d53d (the RTL above with the finders' walk flags; shell
digest f33ae6d9, the same as the reference's) were placed with seed 44's
shell bound (`flow/shell_lock.py` bound 33,153 cells in physics and 33,155
in calibration, the packer placed 14) and the floorplan, seeds 1 to 4,
plain router1, rip-up where every clock was within 5% (none was). Physics
placed in 476 to 530 s. Calibration seed 1 stayed in strict legalisation
from its 17th minute and was stopped by hand after 1,678 s; seeds 2 to 4
placed in 767 to 972 s, and seed 5 was placed in its stead (626 s).

| Clock | Target MHz | physics 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 69.7 FAIL | 70.1 FAIL | 68.0 FAIL | 63.8 FAIL |
| link_clk, worst | 120 | 127.6 (link 2) | 127.8 (link 2) | 127.0 (link 2) | 128.1 (link 0) |
| memory_clk | 100 | 104.8 | 97.5 FAIL | 101.1 | 95.1 FAIL |
| tx_clk | 125 | 108.4 FAIL | 92.8 FAIL | 110.9 FAIL | 111.3 FAIL |
| rgmii_rxc | 125 | 173.9 | 161.6 | 163.2 | 158.8 |
| control_clk | 50 | 69.5 | 72.4 | 69.9 | 70.1 |
| routing time | | 5,348 s | 6,332 s | 5,715 s | 6,919 s |

Calibration did not route. At 5,693 and 5,935 s seeds 2 and 3 still had
89,800 and 82,734 arcs to route, about 5,500 fewer per 1,000 s, so
they were stopped with seeds 4 and 5 (stopped at 4,422 and 3,056 s) to give
the last reference of the round the machine. Physics, with 48 fewer block
RAMs, routed every seed. We think the calibration image's 207 of 208
block RAMs leave no free routing around the block RAM rows, which the
histogrammers' six block RAMs per link fill; this was not traced in the
router.

The physics image meets the link (127.0 to 128.1 MHz), RGMII receive and
control clocks on every seed, and the memory clock on two (101.1 and 104.8;
95.1 and 97.5 on the start decision path of the reference). The transmit
clock misses on every seed (92.8 to 111.3 MHz) on the counter bank's sum
(and on seed 4 on 53 record sender endpoints as well),
and the core clock (63.8 to 70.1 MHz) on the peak test and peak queue of
links 3, 5 and 7 and on the merge walk of link 3.

The shell check passed between the placed physics and calibration seeds 2
(33,167 shell cells in each, every one at the seed-44 site) and between the
routed physics seeds 1 and 2. No calibration seed was routed, so no routed
pair of the two images exists for this shell. On every routed seed of the
round the per-path crossing check passed (1,502 crossing arcs traced, 96
listed pairs, none unlisted) and no hold violation was printed.
`runs/placement_physics.png` is physics seed 1 and
`runs/placement_calibration.png` calibration seed 2, both placed.

### After the images

The routed figures named three more shell paths and one core loop, and
each was cut before the round's last reference:

- the counter bank's sum saturates from a flag read beside the word and
  the carry of its low two bits, so the adder's carry out no longer fans
  out to the 32 sum bits (ef744d7);
- the SDRAM start decision enters the next spacing flags and the allowed
  flags only at their last LUT (9fa36f0);
- the record sender's acknowledge enables come from registers set a cycle
  ahead (4553c70);
- the finders' peak test flags, built before the round and kept out for
  their area, were merged, since the peak test ended the core clock on
  every seed (`runs/finder_ooc.md`).

With them the physics image packs to 78,608 logic cells (94%). The shell
changed (digest 6af7270e), so the committed shell placement, written from
seed 44 above, no longer matches it, and `make shell-reference` must run
before `make pnr`.

### Last reference of the round (7b3511f)

Six seeded reference seeds of 7b3511f, seeded from the committed shell
placement (seed 44 above; 13,289 cells bound, 18,174 left to the placer),
placed in 564 to 671 s. The physics image packs to 78,608 logic cells
(94%). As soon as they were placed, seed 47's shell (33,244 cells, taken
for the best core estimate again) was written to a file outside the tree
and physics seeds 1 to 4 were placed with it bound (33,231 cells bound,
518 to 560 s) and routed beside the reference. Reference seeds 44 and 46
were stopped by hand after 2,693 and 2,763 s to give the others the
machine.

None of these routes had ended when this record was written. At the last
reading router1 had these arcs left:

| Run | Seconds routed | Arcs left |
|---|---|---|
| reference 41 | 4,501 | 29,644 |
| reference 43 | 4,434 | 24,658 |
| reference 45 | 4,537 | 35,824 |
| reference 47 | 4,526 | 47,241 |
| physics 1 on seed 47's shell | 3,810 | 52,544 |
| physics 2 | 3,832 | 61,328 |
| physics 3 | 3,806 | 43,792 |
| physics 4 | 3,863 | 45,641 |

So the changes made after the images of 4c7d53d (the counter sum, the
SDRAM start terms, the sender's acknowledge enables and the peak test
flags) have no routed figure, and the committed shell placement is still
seed 44's of 796bdc7, which does not match the shell of 7b3511f.

Reference seed 43 then finished (router1, 5,541 s): core 73.7 MHz (merge
walk, link 4 decoder), link 3 117.7 (missed), memory 100.0 (missed by a
rounding step, 14 buffer endpoints), transmit 128.2 (met, the counter sum
no longer late; the sender holds 36 endpoints within 1 ns), RGMII receive
149.1, control 63.2. The crossing check passed and no hold violation was
printed. It meets neither every shell clock nor the core clock, so its
shell was not committed.

## Round 11, 1b18ad4: mends after layout, all three images placed on a new shell, not routed

### Changes

The RTL mends of this round reach both images and the golden one: the
finder's gap step (the hand-over of a full stored list at a pad gap or row
change), the control unit's included flags reset to ones, the link
receiver's skip of frames met by a core-side reset (the FIFO cell reports
a write side held in reset), the record sender's go-back (it waits for the
frame on the wire, takes acknowledges up to the highest offset sent and
keeps the highest datagram on the wire for the resend flag) and the
receive-error crossings held on one reset. The shell digest went from
6af7270e to 81201281. Physics packs to 79,111 logic cells (95%, was 94%),
60,838 FFs and 159 EBRs; calibration to 79,995 (96%), 62,559 FFs and 207
EBRs.

### Seeded reference and shell placement

Seeds 41, 43 and 44 of the physics image of 7d4438c (the RTL of 1b18ad4)
were placed with the floorplan, seeded from the shell placement before it
(seed 44 of 796bdc7; 12,863 cells bound, 58 placed by the packer, 18,535
left to the placer). Seeds 41 and 43 placed in 1,048 and 1,015 s; seed 44
was stopped once they had. Their placement estimates were close (seed 41:
core 63.4, memory 87.3, transmit 113.5 MHz; seed 43: 60.7, 83.7, 111.7),
and seed 41's shell was written to `constraints/shell_placement.tsv`
(33,953 cells) at once, without routing the reference, so that the images
could start.

### Images on seed 41's shell

Physics seeds 1 to 4, calibration seeds 1 to 4 and golden seeds 1 and 2
were placed with the shell bound (`flow/shell_lock.py` bound 33,939 cells
in physics and golden and 33,940 in calibration, the packer placed 14) and
the floorplan, plain router1, rip-up where every clock was within 5%.
Physics placed in 1,481 to 1,762 s, golden in 1,730 and 1,990 s, under a
load of 15 to 20 processes (the CI run, the gate-level builds and the
release checks beside them). Calibration seeds 1 and 4 placed in 2,052 and
1,937 s; seeds 2 and 3 reached the 45-minute limit in strict legalisation,
as did seed 5, started in their stead, and seeds 6 and 7 placed in 1,673
and 1,842 s. Golden seeds 3 and 4 placed in 1,587 and 1,556 s. Golden 3
and 4 and calibration 6 and 7 were stopped by hand while routing, to give
the first seeds the machine.

### Routing did not finish

Every routed seed reached `PNR_ROUTE_LIMIT` (3 h) in plain router1, so this
round has no timing report, crossing check, pin table, bitstream or flash
image. The arcs router1 still had at readings during the run:

| Run | 10:07 | 10:27 | 11:03 | 11:46 | at the 3 h limit |
|---|---|---|---|---|---|
| physics 1 | 139,302 | 113,488 | 88,751 | 68,105 | 52,645 |
| physics 2 | 139,986 | 111,601 | 90,313 | 67,584 | 48,436 |
| physics 3 | 135,665 | 118,176 | 88,857 | 68,237 | 53,544 |
| physics 4 | 142,102 | 116,170 | 89,757 | 69,628 | 58,950 |
| golden 1 | 140,208 | 113,968 | 86,870 | 67,880 | 52,510 |
| golden 2 | 147,710 | 116,520 | 92,332 | 70,098 | 49,147 |
| calibration 1 | 176,520 | 147,414 | 119,860 | stopped at 112,760 (about 5,900 s) | |
| calibration 4 | 181,788 | 155,848 | 132,177 | stopped at 126,122 (about 6,000 s) | |

In round 10 the physics seeds of 4c7d53d (94% of the logic cells) routed
in 5,348 to 6,919 s, with 43,792 to 61,328 arcs left after about 3,800 s.
Here the same count was left only at the 3 h limit, about 10,800 s. The
images now pack to 95% (physics) and 96% (calibration), and the machine ran
15 to 20 processes on 15 cores for the first two hours (the CI run, two
gate-level builds of 6 GB each and the release checks beside the routers);
which of the two slowed router1 more was not separated.

The shell check passed on the placements: between physics and calibration
seeds 1 and between physics and golden seeds 1 (33,952 shell cells, digest
81201281, `$PACKER_GND` left out). `runs/placement_physics.png` and
`runs/placement_calibration.png` are the placements of seeds 1 of this
round.

The placements are kept in `build/pnr/` of the machine, so
`PNR_ROUTE_ONLY=1` can route them again with a longer `PNR_ROUTE_LIMIT`
while the tree's shell matches the committed placement.

## Round 12, 1b18ad4: the placements of round 11 routed again

### Runs

The placements of round 11 (physics seeds 1 to 4, golden 1 and 2,
calibration 1, 4, 6 and 7, all on the committed shell placement) were
routed again from their placed netlists with plain router1
(`PNR_ROUTE_ONLY=1`, `PNR_ROUTE_LIMIT=250m`), ten runs side by side and no
other work on the machine for the first half hour. Later, two analysis and
test jobs and one clean-clone CI run shared the machine at `nice -n 19`.
Router1 ran about 1.5 to 1.7 times as fast as in round 11: physics seed 2
was at iteration 223,000 after 584 s against 195,000 after 898 s then, and
at the 3 h mark (10,765 s), where round 11 stopped, it had 38,593 arcs left
against 48,436.

Calibration seeds 6 and 7 were stopped after about 4,800 s with 125,183
and 127,933 arcs left, and seed 4 after 8,240 s with 104,436, because their
pace (about 4 arcs a second) would not finish within the session. After about
6,000 s of routing the time limits of the eight runs left were lifted
(their `timeout` processes stopped, the routers left running), so that a
run could go past 250 minutes, and the post-routing steps of a finished
run were made by hand with the commands of `flow/pnr.sh`.

Arcs left at readings during the run (seconds of routing):

| Run | 1,010 s | 4,050 s | 8,240 s | 10,765 s | end |
|---|---|---|---|---|---|
| physics 1 | 140,431 | 85,225 | 53,088 | 40,252 | routed in 18,507 s |
| physics 2 | 138,083 | 87,090 | 52,152 | 38,593 | routed in 19,755 s |
| physics 3 | 136,189 | 84,275 | 54,323 | 41,339 | 23,963 at 15,222 s, stopped |
| physics 4 | 142,894 | 85,971 | 59,066 | 44,079 | 34,228 at 12,904 s, stopped |
| golden 1 | 143,510 | 86,820 | 56,908 | 43,431 | 26,796 at 15,218 s, stopped |
| golden 2 | 141,021 | 88,137 | 52,737 | 39,054 | routed in 20,102 s |
| calibration 1 | 174,107 | 117,178 | 94,854 | 87,648 | 80,838 at 12,900 s, stopped |
| calibration 4 | 181,239 | 125,779 | 104,436 (stopped) | |  |

### Physics seeds 1 and 2 and golden seed 2 routed

Physics seed 1 finished after 18,507 s of router1 (1,276,838 iterations;
the last 1,630 arcs took the final 130 s). Its netlist is the RTL of
1b18ad4, unchanged since, with the physics core in the depth mapping.

| Clock | Target MHz | physics 1 |
|---|---|---|
| core_clk | 75 | 70.75 FAIL |
| link_clk, worst | 120 | 122.93 (link 4), others 127.93 to 147.93 |
| memory_clk | 100 | 95.32 FAIL |
| tx_clk | 125 | 115.45 FAIL |
| rgmii_rxc | 125 | 145.58 |
| control_clk | 50 | 68.53 |

Physics seed 2 finished after 19,755 s: core 69.8 MHz (34 late endpoints,
18 in link 1's merge walk), link 4 114.1 (missed; the other links 132.5 or
more), memory 105.5 (met), transmit 121.6 (212 late endpoints, 193 in the
record sender), RGMII receive 140.4 and control 65.9. Its crossing check
passed as well and no hold violation was printed.

Golden seed 2 finished after 20,102 s with the same router iteration
count (1,364,791) and the same clock figures as physics seed 2, since the
golden image differs from physics only in the variant it reports. Its
crossing check passed, ecppack packed its bitstream, and the shell check
passed between routed physics seed 1 and routed golden seed 2.

On seed 1 the core clock misses on 51 of 134,645 endpoints, 36 of them in the merge
walks of links 1 to 3 (the worst 14.13 ns, from the walk's marker emit to
its action register `a` on link 3), five in link 0's decoder and four in
the builder. The memory clock misses on 18 endpoints of the SDRAM buffer
(the staged word and the block FIFO's fill and read pointer enables). The
transmit clock misses on 172 endpoints, 135 of them in the record sender
and 16 on the counter bank's sum. The late link endpoints are the elastic
FIFOs' published pointers (7.47 to 7.82 ns against 8.33). The per-path
crossing check passed (1,505 crossing arcs traced, 96 listed pairs, none
unlisted), the pin table was written, nextpnr printed no hold violation,
and ecppack wrote the bitstream. The shell check passed between routed
physics seed 1 and placed calibration seed 1 (33,953 bound cells,
`$PACKER_GND` left out).

### Where calibration is congested

Round 10 put the calibration image's failure to route down to its 207 of
208 block RAMs, without tracing it in the router. To test that,
calibration seed 1 was also routed with router2 and its congestion
heatmaps (`--router2-heatmap`, with the placed netlist's router setting
changed to router2). Overused wires fell from 138,264 in the first
iteration to 62,309 in the fifth and rose again to 73,477 by the eighth,
where the run was stopped. In the fifth iteration no block RAM wire was
used more than once. The overuse lay on the x2 and x6 wires and the slice
inputs, spread over the die and densest in rows 17 to 33 and 60 to 85.
By net, 52.6% of it was on finder nets, 6.5% on the normalizers, 5.6% on
the event builder, 5.1% on the histogrammers and 5.1% on the decoders.
So the block RAM rows are not what stops the calibration image. The
finders' logic is, as it was for physics in `runs/full_image_pnr.md`.

One finder synthesized out of context at 1585c5b (`flow/ooc.sh`, default
mapping) and packed with `nextpnr-ecp5 --out-of-context --pack-only` takes
5,381 logic cells and 4,096 flip-flops. The merge walk with its stored list
and output queue holds about 61% of the logic and 55% of the flip-flops,
the time split 22% and 32%. The netlist has 743 CCU2C cells in 114 carry
chains, and the packer adds a feed-in and a feed-out carry cell to each
chain (456 logic cells, 8.5% of the finder). Each 16 x 4 distributed RAM
packs to six logic cells. Neither cost is in the unit counts of the README.

### Default mapping for the physics core

The physics and golden cores had been mapped for the depth of each
register input (`SYNTH_LUT_DEPTH=1`, `runs/synth_depth.md`), which gave a
better core clock in round 8 and no clear gain in round 9. The same
netlist in the default mapping (d45461b) packs to 77,196 logic cells (92%)
against 79,111 (95%), with the same 60,838 flip-flops and the same shell
netlist (digest 81201281), so the committed shell placement still binds it
(`flow/shell_placement.py --match` passed). Since no seed at 95% finished
routing in more than four hours while the seeds of round 10 at 94%
finished in 5,348 to 6,919 s, every core now takes the default mapping.

Physics seeds 1 to 4 and golden seeds 1 and 2 of d45461b were started
with the shell bound and the floorplan while the routes above went on.
Physics seeds 1 to 3 placed in 1,152 to 1,471 s (core estimate 59.7, 53.7
and 52.7 MHz against 58.1 for seed 1 of round 11) and golden seeds 1 and 2
in 1,123 and 1,117 s. Physics seed 4 reached the 45-minute limit in strict
legalisation. Their routing was stopped after a few minutes to give the
routes above the machine, so the placements wait in `build/pnr12/`.

### Not done

Only physics seeds 1 and 2 and golden seed 2 finished routing. No calibration seed routed, so no
routed pair of the two images exists for this shell and no flash image
could be built (it needs a routed calibration configuration). The default
mapping has no routed figure yet. The router2 run was a probe only, with
the router setting of one placed netlist changed by hand.
## Round 13, 1d7277c: open carry chain ends, new shell, all three images placed

### Carry chain ends

nextpnr 0.11.1 puts a feed-in CCU2C ahead of every carry chain whose CIN has
a net, constants included, and a feed-out CCU2C behind every chain whose last
COUT has a net, whether anything reads it or not (`ecp5/pack.cc`,
`split_carry_chain`). Yosys connects both ends of every chain, so each of the
1,504 chains of the physics image of b16409f cost four logic cells more than
its own CCU2Cs, about 6,000 cells or 7% of the device. 1,498 of those chains
start from a constant carry with a constant subtract input, and 1,150 end in
a COUT that nothing reads.

`flow/carry_ends.py` (918dbfb) rewrites the joined image: the first slice of
such a chain forms the carry into bit 1 from its LUT2 with its LUT4 held at
0 (C0 and D0 tied high, the way nextpnr's own feed-in works), its CIN is
left open, and a bit 0 sum that is read moves to a LUT4 (500 of them); an
unread last COUT is left open.

| Tree of b16409f, packed | Physics | Calibration |
|---|---|---|
| Logic cells before | 77,196 (92%) | 79,995 (96%) |
| Logic cells after | 72,400 (87%) | 75,130 (90%) |

The gate-level smoke test passes on the rewritten physics netlist
(`tb/gate/run.sh physics basic_clusters`, 18 records on each of two links),
and `flow/test_carry_ends.sh` compares a rewritten netlist of adders with
the original on 20,000 random inputs in Icarus and catches a planted carry
table.

### Runs on the tree of b16409f with the rewrite

Physics seeds 1 and 2 and calibration seeds 1 to 3 of b16409f's tree with the
rewrite were placed with the floorplan and seeded from the committed shell
placement of that time (`SHELL_LOCK_PARTIAL=1`, the reference flow), and
routed with plain router1 beside the later runs of this round. Physics placed
in 784 and 957 s, calibration 2 and 3 in 893 and 954 s, and calibration 1
reached the 45-minute limit in strict legalisation. These runs tell how far
the rewrite alone moves routing; their shell predates the acknowledge mend.

### New shell placement

The acknowledge pointer mend (49834b5) changes the shell, and the rewrite
gives it new cells, so the shell digest went from 81201281 to 6a300c22 and
the committed shell placement no longer bound. The finder area changes
(0090b4a to cd71246) came in before synthesis. Physics packs to 71,634
logic cells (86%), 58,344 FFs and 159 EBRs, calibration to 74,275 (89%),
60,065 FFs and 207 EBRs.

Physics seeds 41, 42 and 43 of 1d7277c were placed with the floorplan,
seeded from the old shell placement (13,481 shell cells still bound by name,
54 placed by the packer, 18,950 left to the placer), in 849, 760 and 700 s.
Their placement estimates were core 69.1, 64.3 and 65.0 MHz and transmit
120.0, 118.2 and 111.5. Seed 41's shell went into
`constraints/shell_placement.tsv` (32,891 cells) at once, without routing,
so that the images could start; seed 41 itself was routed beside them.

### Seed 41 routed

Router1 finished seed 41 in 4,868 s (436,644 arcs), against 18,507 s for
physics seed 1 of round 12 at 95%. For the first time the core clock meets
its target.

| Clock | Target MHz | Round 12, physics 1 | Round 13, reference 41 |
|---|---|---|---|
| core_clk | 75 | 70.75 FAIL | 82.66 |
| link_clk, worst | 120 | 122.93 | 111.41 FAIL (link 4), others 138.35 to 156.03 |
| memory_clk | 100 | 95.32 FAIL | 96.19 FAIL |
| tx_clk | 125 | 115.45 FAIL | 111.91 FAIL |
| rgmii_rxc | 125 | 145.58 | 145.56 |
| control_clk | 50 | 68.53 | 75.55 |

No core endpoint is within a nanosecond of its period (0 of 129,310). Link
4 misses on nine endpoints of its elastic FIFO (the published pointer into
the write pointer, up to 8.98 ns against 8.33). Memory misses on 12
endpoints of the SDRAM buffer, the bank and turn spacing terms (10.40 ns)
and the command address enables. Transmit misses on 53 endpoints: the
register window's counter sum (22), the register engine's fetch address
enables (11), the frame builder's header byte (7), the ring's return FIFO
(7) and the sender's acknowledge refusal (4). The per-path crossing check
passed (1,506 crossing arcs, 96 listed pairs, none unlisted) and nextpnr
printed no hold violation.

Physics seed 1 of b16409f's tree with the rewrite (above) routed in 9,701 s
beside up to eleven other runs: core 69.51 MHz (45 late endpoints, 36 of them
on an enable in link 0's decoder), link 4 108.11, memory 96.53 and transmit
118.96 missed, the other links (128.73 MHz at worst), RGMII receive 145.33
and control 70.50 met, crossing check passed. Its seed 2 was stopped at
33,339 arcs after 7,500 s, and calibration seeds 2 and 3 at about 95,500
after 6,000 s (about 5 arcs a second), to give the runs of 1d7277c the
machine.

### Images on seed 41's shell

Physics seed 1, golden seed 1 and calibration seeds 1 to 3 of 1d7277c were
placed with the shell bound (`flow/shell_lock.py` bound 32,877 cells, the
packer placed 14) and the floorplan, in 607, 565, 858, 690 and 773 s. The
shell check passed between placed physics 1 and placed calibration 1, between
placed physics 1 and placed golden 1, and between reference seed 41 and
placed calibration 1 (32,890 shell cells, the constant drivers left out).
`runs/placement_physics.png` and `runs/placement_calibration.png` are seed 1
of physics and calibration.

Golden seed 1 routed in 5,292 s. Its core misses by 1.2%, on 37 endpoints in
the merge walks of links 1 and 7 (the walk's marker emit into `a`, 13.49 ns
against 13.33).

| Clock | Target MHz | Golden 1 |
|---|---|---|
| core_clk | 75 | 74.12 FAIL |
| link_clk, worst | 120 | 113.47 FAIL (link 4), others 135.03 to 164.12 |
| memory_clk | 100 | 96.38 FAIL |
| tx_clk | 125 | 114.14 FAIL (63 endpoints: counter sum 22, return FIFO 12, engine 8, sender 7, builder 6) |
| rgmii_rxc | 125 | 141.06 |
| control_clk | 50 | 70.03 |

The crossing check passed, nextpnr printed no hold violation, and ecppack
packed the bitstream. Rip-up was not tried, since transmit is below 95% of
its target.

Physics seed 1 routed in 6,938 s (the last 1,500 arcs took about 800 s). Its
core meets, by 0.3%, and the same three shell clocks miss.

| Clock | Target MHz | Physics 1 |
|---|---|---|
| core_clk | 75 | 75.23 |
| link_clk, worst | 120 | 111.07 FAIL (link 4), others 135.67 to 164.04 |
| memory_clk | 100 | 93.36 FAIL |
| tx_clk | 125 | 114.57 FAIL |
| rgmii_rxc | 125 | 136.18 |
| control_clk | 50 | 76.32 |

Twenty core endpoints are within a nanosecond of the period, 19 of them the
same marker-emit path of link 1's merge walk as on golden 1 (13.29 ns). Link
4's worst path runs from the elastic FIFO's synchronized read pointer at
tile (118, 59) through logic at (119, 38) into the write pointer's carry
chain at (118, 47) and on (6.76 ns of routing and 2.25 ns of logic), so link 4 is limited by
where the shell placement put its receiver, not by logic depth. The
crossing check passed, nextpnr printed no hold violation, ecppack packed the
bitstream, and the shell check passed between routed physics 1 and routed
golden 1.

### Calibration not routed in the session

Arcs left at readings (seconds of routing), against round 12's calibration
seed 1 (96% of the logic cells) and the calibration runs of b16409f's tree
with the rewrite:

| Run | 1,000 s | 2,000 s | 4,000 s | 6,000 s | 7,000 s | last reading |
|---|---|---|---|---|---|---|
| round 12, calibration 1 | 174,107 | | 117,178 (4,050 s) | | | 80,838 at 12,900 s |
| b16409f + rewrite, calibration 2 | 172,862 | 137,288 | 108,700 | 95,791 | | stopped |
| b16409f + rewrite, calibration 3 | 167,292 | 136,886 | 109,739 | | | stopped |
| 1d7277c, calibration 1 | 150,499 | 119,355 | 91,319 | 75,180 | 66,472 | 44,636 at 10,328 s |
| 1d7277c, calibration 2 | 140,859 | 111,001 | 82,595 | 65,437 | 57,470 | 32,359 at 10,486 s |
| 1d7277c, calibration 3 | 161,715 | 129,030 | 95,850 | 78,802 | 71,776 | 48,673 at 10,419 s |

The calibration image of 1d7277c routes faster than round 12's, but seed 2
went from 36,620 to 32,359 arcs between 9,400 and 10,486 s, about one arc a
second at the end, so no calibration image of this tree routed within the
session. Its placements stay for a route-only run.

### Depth mapping at this fill

A physics seed of 1d7277c with the core in the depth mapping
(`make LUT_DEPTH_physics=1`, 73,235 logic cells, 88%) was placed on the same
shell with seed 1 in 727 s, to compare the core clock at this fill, and
router1 finished it in 6,777 s.

| Clock | Target MHz | Physics 1, default | Physics 1, depth |
|---|---|---|---|
| core_clk | 75 | 75.23 | 80.25 |
| link_clk[4] | 120 | 111.07 FAIL | 106.18 FAIL |
| memory_clk | 100 | 93.36 FAIL | 90.39 FAIL |
| tx_clk | 125 | 114.57 FAIL | 112.31 FAIL |

Only one core endpoint comes within a nanosecond of the period (link 3's peak
queue write, 12.46 ns). The shell clocks came out lower on this seed, and
with one seed of each the shell figures tell nothing about the mapping. The
crossing check passed. The committed default stays as it is until more seeds
of both mappings are routed on one shell.

### Not run

`make shell-reference` (the reference seeds were not routed before the
shell was taken), rip-up (every routed seed had a clock below 95% of its
target), the flash image (no routed calibration), and physics seeds other
than 1 on this shell.

## Round 14, f479c8a: shell clocks within four LUT levels, shell from a calibration placement

### Calibration of 1d7277c routed again

The three calibration placements of round 13 were routed again from the
start of this session with plain router1 (`PNR_ROUTE_ONLY=1`), beside two
new calibration placements on the same shell (seeds 4 and 5, placed in 888
and 933 s) and one router2 run of seed 2 (the placed netlist's router
setting changed by hand). Router2 brought the overused wires from 128,069
in its first iteration to 40,847 in its sixth and then rose every
iteration, to 64,527 in the thirteenth, so it was stopped after 26 minutes.
The router1 runs were stopped when the RTL below changed:

| Run | Arcs left | At |
|---|---|---|
| 1d7277c calibration 1 | 62,482 | 7,672 s |
| 1d7277c calibration 2 | 57,958 | 7,697 s |
| 1d7277c calibration 3 | 68,837 | 7,670 s |
| 1d7277c calibration 4 | 81,303 | 6,368 s |
| 1d7277c calibration 5 | 73,570 | 6,320 s |

Seed 2 had 59,678 arcs left at 7,364 s against 57,470 at 7,000 s in round
13, beside a heavier load, so a route-only run from the start of a session
is no faster than the first.

### Shell clocks

The transmit, memory and link 4 misses of round 13 were paths five to
seven LUT levels deep, each level costing 0.8 to 1.8 ns of routing in the
full device. The level cuts and the shell's depth mapping
(`runs/shell_levels.md`) leave every register input of those clocks
within four levels, and `make synth` now fails beyond that. The shell
digest went from 6a300c22 to 06ed8249. Physics packs to 72,702 logic cells
(87%) and calibration to 75,393 (90%).

### Shell from a calibration placement

Every calibration image of rounds 10 to 13 placed its core around a shell
taken from a physics placement and routed more slowly than physics. This
time the reference is the calibration image (`REFERENCE_IMAGE=calibration`),
so the shell is placed around the fullest core and physics and golden,
with 48 fewer block RAMs and 2,700 fewer logic cells, place around it.
Calibration seeds 41 to 44 were placed with the floorplan, seeded from the
old shell placement (10,119 cells still bound by name, 16 placed by the
packer, 21,434 left to the placer), in 995, 949, 953 and 903 s.

| Seed | Wire | core | tx | memory | link 4 (placer estimates, MHz) |
|---|---|---|---|---|---|
| 41 | 739,400 | 59.7 | 120.0 | 100.2 | 117.1 |
| 42 | 742,793 | 63.2 | 120.0 | 100.2 | 127.8 |
| 43 | 723,058 | 65.8 | 120.0 | 95.4 | 123.5 |
| 44 | 718,815 | 64.3 | 120.0 | 94.8 | 131.1 |

Estimates after placement have not ranked routed seeds before, so seed 44
was taken for its wire, the least of the four, and its shell went into
`constraints/shell_placement.tsv` (34,248 cells) at once. Seed 44 itself
was routed beside the images.

### Images on seed 44's shell

Physics seeds 1 and 2, golden seed 1 and calibration seeds 1 and 2 of
f479c8a were placed with the shell bound and the floorplan, in 623, 601,
607, 772 and 789 s. The shell check passed between placed physics 1
and placed calibration 1, placed physics 1 and placed golden 1, and
reference seed 44 and placed physics 1 and placed calibration 1 (34,248
shell cells, the constant drivers left out).

Router1 finished physics seed 1 in 7,020 s and golden seed 1 in 7,208 s.
Every shell clock meets on both, where every routed seed of round 13
missed three of them:

| Clock | Target MHz | Round 13, physics 1 | Physics 1 | Golden 1 | Physics 2 |
|---|---|---|---|---|---|
| core_clk | 75 | 75.23 | 74.66 FAIL | 72.08 FAIL | 79.10 |
| link_clk, worst | 120 | 111.07 FAIL (link 4) | 142.27 (link 4) | 149.37 (link 4) | 138.58 (link 4) |
| memory_clk | 100 | 93.36 FAIL | 103.85 | 103.16 | 107.41 |
| tx_clk | 125 | 114.57 FAIL | 126.44 | 127.99 | 118.37 FAIL |
| rgmii_rxc | 125 | 136.18 | 179.50 | 180.25 | 186.99 |
| control_clk | 50 | 76.32 | 78.05 | 79.72 | 79.36 |
| router1 | | 6,938 s | 7,020 s | 7,208 s | 8,019 s |

The core misses on 16 endpoints of physics 1 and 8 of golden 1 within a
nanosecond of the period: the block-RAM read into link 5's peak test
compare (`ends_before`, 13.39 ns against 13.33), link 3's and link 1's
merge walk action register (13.05 ns on physics, 13.87 ns on golden) and
single endpoints of the time split, a normalizer and the builder. The
per-path crossing check passed on both (1,506 crossing arcs traced, 96
listed pairs, none unlisted), nextpnr printed no hold violation, ecppack
packed both configurations, and the shell check passed between routed
physics 1 and routed golden 1 (34,248 shell cells). Both seeds were within
5% of every target, so `flow/pnr.sh` started its timing-driven rip-up run
on each.

Physics seed 2 meets the core clock with 5% to spare but misses transmit
on 11 endpoints. The worst is the sender's acknowledge compare
(`ack_past_send_first`), a borrow along a 46-bit carry chain: 0.46 ns
clock to output, 2.74 ns of routing into the chain, 3.43 ns of carry
logic over 44 cells, then 1.49 ns of routing and one LUT, 8.45 ns against
8.00. `flow/logic_levels.py` counts that chain as one level, which is
right for its routing and wrong for its length. Splitting the compare into
halves of 23 bits joined a cycle later, as before the level cuts, would
halve the chain. The crossing check passed (1,506 arcs) and no hold
violation was printed.

Utilisation of physics seed 1 (the golden image's is the same), from the
nextpnr log:

```
Info: 	              DP16KD:     159/    208    76%
Info: 	          MULT18X18D:      81/    156    51%
Info: 	          TRELLIS_FF:   59056/  83640    70%
Info: 	        TRELLIS_COMB:   72702/  83640    86%
Info: 	        TRELLIS_RAMW:     976/  10455     9%
```

The rip-up runs start again from the placement and take at least as long
as router1, so under the 40-minute `PNR_RIPUP_LIMIT` of these runs they
could not finish. They were stopped by hand after 518 and 347 s, and
`flow/pnr.sh` kept router1's figures above. `runs/placement_physics.png` is physics seed 1 and
`runs/placement_calibration.png` calibration seed 1, both placed.

### Calibration not routed

Arcs left at readings (seconds of router1), against round 13's best
calibration seed:

| Run | 1,000 s | 2,000 s | 4,000 s | 6,000 s | 7,000 s | last reading |
|---|---|---|---|---|---|---|
| 1d7277c, calibration 2 (round 13) | 140,859 | 111,001 | 82,595 | 65,437 | 57,470 | 32,359 at 10,486 s |
| f479c8a, reference 44 | 137,791 | 102,422 | 79,116 | 59,919 | 53,502 | 39,329 at 8,869 s |
| f479c8a, calibration 1 | 140,252 | 111,749 | 88,445 | 76,039 | 68,314 | 60,987 at 8,107 s |
| f479c8a, calibration 2 | 133,998 | 108,115 | 85,486 | 69,134 | 61,348 | 54,859 at 8,078 s |

Reference seed 44, whose core was placed around the shell it then gave,
routes a little ahead of round 13's best seed (53,502 against 57,470 arcs
at 7,000 s), and the two calibration seeds placed on its shell route at
round 13's pace. So taking the shell from the calibration image did not
change how far its core is from routing within a session; the runs were
still going when the session's results were written, and those readings
are the last. The three placements stay in the machine's cache for a
route-only run.

### Not run

`make shell-reference` (the reference seeds were not routed before the
shell was taken), the flash image (no routed calibration), rip-up to its
end, and the routed shell check of physics against calibration.

## Round 15, f479c8a: all three images routed again, rip-up on the committed shell

### Same netlists, same placements

`make synth` at af992ce, whose RTL, constraints and flow are those of
f479c8a, gave the shell digest 06ed8249 of the committed shell placement in
all three images (`flow/shell_placement.py --match`). Reference seed 44 was
placed again as in round 14 (calibration, seeded from the shell placement
before it, `SHELL_LOCK_PARTIAL=1`) and ended at the same wirelength,
718,815, and physics seed 1 and golden seed 1 on the committed shell gave
round 14's router1 figures to the hundredth of a MHz (74.66 and 72.08 MHz
on the core clock), and physics seed 1's placement picture is the same
file as round 14's, so these runs repeat round 14's layouts. The placed
golden seed 1 and physics seed 1 netlists, compared cell by cell, differ
only in the initial values of four LUTs, which hold the variant: every
cell sits at the same site. Seed 2 of both ends at the same wirelength
too (678,135; 670,628 for seed 1).

Runs, started side by side on a 15-core machine: physics seeds 1 to 3,
golden seeds 1 and 2 and calibration seeds 1 to 8 with the committed shell
bound and the floorplan (`flow/pnr.sh`, `PNR_RIPUP=0`, `PNR_ROUTE_LIMIT=420m`),
and reference seed 44. Calibration seed 4 stopped in strict legalisation at
the 45-minute limit; the others placed in 574 to 790 s.

### Router1

| Clock | Target MHz | Physics 1 | Physics 2 | Physics 3 | Golden 1 | Golden 2 |
|---|---|---|---|---|---|---|
| core_clk | 75 | 74.66 FAIL | 79.10 | 75.23 | 72.08 FAIL | 75.09 |
| link_clk, worst | 120 | 142.27 (link 4) | 138.58 (link 4) | 145.05 (link 4) | 149.37 (link 4) | 136.74 (link 4) |
| memory_clk | 100 | 103.85 | 107.41 | 108.13 | 103.16 | 102.70 |
| tx_clk | 125 | 126.44 | 118.37 FAIL | 124.04 FAIL | 127.99 | 120.32 FAIL |
| rgmii_rxc | 125 | 179.50 | 186.99 | 172.18 | 180.25 | 182.35 |
| control_clk | 50 | 78.05 | 79.36 | 79.13 | 79.72 | 81.37 |
| router1 | | 4,629 s | 5,384 s | 5,404 s | 4,845 s | 4,992 s |

The three transmit misses have one endpoint each, the sender's
acknowledge compare (`ack_past_send_first`, the 46-bit carry chain of round
14): 8.45, 8.06 and 8.31 ns against 8.00. The shell's cells sit at the same
sites in all five, so the routes into that chain decide it.

### Timing-driven rip-up

Physics 1 and golden 1, each within 4% of every target, were routed again
from their placements with `--tmg-ripup`, with the route command of
`flow/pnr.sh` run by hand under a five-hour limit: a rip-up run starts
again from the placement, and router1 alone took about 7,000 s on these
placements in round 14, beyond the 90-minute `PNR_RIPUP_LIMIT`. Physics 3
and golden 2 were started the same way an hour later and stopped after
about 4,300 s (17,316 and 18,238 arcs left), once the first two had met.

| Clock | Target MHz | Physics 1, rip-up | Golden 1, rip-up |
|---|---|---|---|
| core_clk | 75 | 75.73 | 75.73 |
| link_clk[0..7] | 120 | 136.20 (link 4) to 189.50 | same |
| memory_clk | 100 | 105.92 | 105.92 |
| tx_clk | 125 | 128.72 | 128.72 |
| rgmii_rxc | 125 | 170.50 | 170.50 |
| control_clk | 50 | 77.51 | 77.51 |
| router1 with rip-up | | 7,221 s | 7,111 s |

Both meet every clock. The two rip-up runs routed the same: their
iteration lines, reports and configurations agree but for the four variant
LUTs (16 lines of the text configuration), where plain router1 had routed
the same placement differently for the two netlists; why was not traced.
Within a nanosecond of the period, physics 1 with rip-up has 6 core
endpoints (the worst link 1's merge walk action register, 13.20 ns, and
link 5's peak test compares, 13.12 and 13.08 ns), 8 transmit (the
acknowledge compare at 7.77 ns), 9 memory and one of link 4. The per-path
crossing check passed on both (1,506 crossing arcs, 96 listed pairs, none
unlisted), nextpnr printed no hold violation (no `Hold/min` line), and the
shell check passed between routed physics 1 and routed golden 1 with
rip-up (34,248 shell cells, the constant drivers left out).

Utilisation of physics 1 (golden is the same), from the nextpnr log:

```
DP16KD 159/208 76%, MULT18X18D 81/156 51%, TRELLIS_FF 59056/83640 70%,
TRELLIS_COMB 72702/83640 86%, TRELLIS_RAMW 976/10455 9%
```

### Calibration routed

Calibration seeds 1 to 8 on the committed shell (`make pnr`'s placement)
and reference seed 44 were routed side by side with plain router1, the
first routed calibration images since a4d390a. Arcs left at readings
(seconds of router1):

| Run | Wire after placement | 1,000 s | 4,000 s | 7,000 s | 10,000 s | End or last reading |
|---|---|---|---|---|---|---|
| reference 44 | 718,815 | 128,223 | 65,412 | 34,436 | 20,432 | routed, 11,806 s |
| calibration 2 | 747,410 | 123,477 | 65,715 | 35,422 | 22,351 | routed, 13,174 s |
| calibration 1 | 755,228 | 133,580 | 76,783 | 48,064 | 32,153 | routed, 15,859 s |
| calibration 5 | 747,306 | 142,075 | 77,653 | 47,818 | 33,260 | routed, 16,369 s |
| calibration 7 | 764,565 | 130,030 | 76,135 | 46,422 | 27,240 | routed, 14,480 s |
| calibration 8 | 738,366 | 129,698 | 71,650 | 46,132 | 27,700 | routed, 14,093 s |
| calibration 3 | 760,167 | | | | | stopped, 36,764 at 9,613 s |
| calibration 6 | 772,664 | | | | | stopped, 38,603 at 9,586 s |

Seeds 3 and 6, the slowest, were stopped to give the others the machine.
Reference seed 44 had 34,436 arcs left at 7,000 s here against 53,502 in
round 14, on a machine running up to 16 place-and-route runs side by side.

| Clock | Target MHz | Calibration 2 | Reference 44 | Calibration 1 | Calibration 5 | Calibration 7 | Calibration 8 |
|---|---|---|---|---|---|---|---|
| core_clk | 75 | 69.13 FAIL | 68.71 FAIL | 53.31 FAIL | 65.21 FAIL | 67.25 FAIL | 66.15 FAIL |
| link_clk, worst | 120 | 140.35 | 138.43 | 138.62 | 145.50 | 146.52 | 131.58 |
| memory_clk | 100 | 102.52 | 100.43 | 102.53 | 101.24 | 93.52 FAIL | 101.29 |
| tx_clk | 125 | 128.85 | 120.99 FAIL | 124.98 FAIL | 119.75 FAIL | 115.75 FAIL | 121.43 FAIL |
| rgmii_rxc | 125 | 183.12 | 177.53 | 174.92 | 179.44 | 168.35 | 182.58 |
| control_clk | 50 | 73.88 | 73.75 | 69.32 | 77.09 | 73.24 | 75.59 |

The worst link clock is link 4's on every seed.

On seed 2 and reference 44 the core misses in link 3's finder, on the
same path: from the
merge walk's output total register through its candidate-done, end
compare and token-pop terms into the walk queue's head registers, six
LUTs with 12.3 ns of routing on seed 2 (14.47 ns against 13.33) and 12.8
ns on reference 44 (14.55 ns). The last LUT carries a Yosys name from the
finder's `sums_slots_full`. 32 of seed 2's 45 late core endpoints (51 of
56 on reference 44) are that walk queue's head; seed 2 has 241 core
endpoints within a nanosecond of the period. Link 3's merge walk and walk
queue also hold most late core endpoints of seed 1 (192 of 206, worst
18.76 ns) and the worst of seed 7 (a stored-list slot write, 14.87 ns);
seeds 5 and 8 end in link 2's merge walk (20 of 25 on seed 5; 15.12 ns
on seed 8), and seed 7's memory miss
is the buffer's ring fill count into the write spacing term (10.69 ns).
Every transmit miss is the sender's acknowledge compare (8.27 ns on
reference 44, 8.00 to 8.64 ns on the others; seed 1 misses by 0.02 MHz).
Every calibration seed's core clock was 7.8% or more short, beyond the 5%
within which `flow/pnr.sh` tries rip-up, and a rip-up run of a
calibration placement would take longer than router1, so none was
started. On all six the crossing check passed
(1,506 crossing arcs, none unlisted) and nextpnr printed no hold
violation. The shell check passed between routed calibration 2 and each
of routed physics 1 and golden 1 with rip-up, and between routed
reference 44 and each of them (34,248 shell cells, the constant drivers
left out).

Utilisation of the calibration image, from the nextpnr log:

```
DP16KD 207/208 99%, MULT18X18D 81/156 51%, TRELLIS_FF 60777/83640 72%,
TRELLIS_COMB 75393/83640 90%, TRELLIS_RAMW 1008/10455 9%
```

`runs/placement_physics.png` is physics seed 1 (the same placement as
round 14's, so the same picture) and `runs/placement_calibration.png`
calibration seed 2, both placed.

### Flash image

`flow/flash_image.sh` packed golden 1 and physics 1 with rip-up and
calibration seed 2:

```
golden: preamble at 0x00011d, DONE ends at 0x1c823d, 1868065 bytes, 44.5% of the slot
physics: preamble at 0x40011d, DONE ends at 0x5c823b, 1868063 bytes, 44.5% of the slot
calibration: preamble at 0x80011d, DONE ends at 0x9ef2f1, 2027989 bytes, 48.4% of the slot
physics: next boot address 0x800000, control register 0 40100000
calibration: next boot address 0x400000, control register 0 40100000
golden: next boot address 0x400000, control register 0 40100000
PASS flash image: three bitstreams in their slots with their boot addresses
```

The ecpmulti image failed the check on the calibration boot address alone
and the planted overlap on two problems, as the script requires. The
image's SHA-256 begins 365dfe926ebc3b48. An image with reference 44 as the
calibration image passed the same checks before seed 2 finished. No image
was loaded on a board.

### Commands

From a tree with f479c8a's RTL, constraints and flow, after `make synth`:

```
make pnr-physics pnr-golden SEEDS=1 PNR_ROUTE_LIMIT=7h PNR_RIPUP_LIMIT=5h
make pnr-calibration SEEDS=2 PNR_ROUTE_LIMIT=7h
make flash-image FLASH_CONFIGS="build/pnr/golden/seed1.config build/pnr/physics/seed1.config build/pnr/calibration/seed2.config"
```

Here the rip-up runs were `flow/pnr.sh`'s route command with
`--tmg-ripup`, started by hand from router1's placed netlists, since the
image runs had `PNR_RIPUP=0`; `make pnr-physics` runs the same command
after plain router1, when every clock is within 5%, and keeps the rip-up
result when its worst clock is better, as both were here.

### Not run

The release checks were not run again: the RTL is f479c8a's, where they
passed (`runs/release_checks.md`). Not run either: `make shell-reference`
(the committed shell stays), rip-up of any calibration placement, rip-up
of physics 3 and golden 2 to their end, and any load of an image on a
board.
