# Whole images: place and route

The images were run through `nextpnr-ecp5 --85k --package CABGA554 --speed 7`
(nextpnr 0.11.1) with the committed LPF, several seeds side by side, from the
netlists that `flow/synth.sh` writes. None of the runs below has finished
routing, so there is no routed Fmax, hold result, routed crossing delay,
bitstream or placement picture of a whole image yet. What follows is what
each attempt showed and what was changed because of it.

## Router1 stalls on congestion

The first placement of the physics image, on an early merge of the area cuts
that is not on main (67,804 logic cells, 62,020 FFs), took about 20 minutes
on seed 2. router1 then worked for
15 minutes and was no closer to the end:

```
Info:     IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:       1000 |      195        804 |  195   804 |    322804|      16.55      16.55|
Info:     104000 |    23767      80232 |  571   429 |    277581|      88.15     921.42|
```

277,581 of 323,522 arcs were left and each batch took longer than the last,
so `flow/pnr.sh` now routes with router2, which negotiates congestion over
the whole design.

## Strict legalisation stalls on flip-flops

The 4fefb29 netlists have 61,428 (physics) and 62,734 (calibration) FFs,
73% and 75% of the device. The static placer reached its usual 10% logic-cell
overlap in about 12 minutes on all eight seeds (1 to 4 of each image) and then
stayed in strict legalisation for 60 to 85 minutes without a line of output,
until the runs were stopped. Of seeds 5 and 6, started later, physics seed 5
got through in under 18 minutes, and the other three were still legalising
after 18 minutes when they were stopped. The heap placer failed at
its first legalisation on the 4fefb29 netlist and on the early merge alike:

```
ERROR: Unable to find legal placement for cell 'core.g_link[2].finder.merge_walk.addend_time_cap_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts
```

The two FFs of a slice share their clock, LSR and CE, and the netlist has
1,483 such control sets, 357 of them with a single FF, so the FF sites that
a cell can use are far fewer than the 27% left free. The normalizer's delay
lines had moved from distributed RAM into register chains in the area round
(1,640 to 3,915 FFs per normalizer). At fa5a896 the lines of four or more
stages are back in distributed RAM, which costs about 270 logic cells per
normalizer and removes 8,664 FFs from the physics image (52,764 FFs, 63%).
Seeds 1 to 3 of that netlist left strict legalisation after about ten
minutes.

## Routing of the placed images

router2 on the early merge, physics seed 2 (the only placement of that
netlist that legalised quickly), brought the overused wires from 103,402 in its first
iteration to about 13,000 by the tenth and then no lower:

```
Info:     iter=1 wires=1320025 overused=103402 overuse=123804 archfail=NA
Info:     iter=10 wires=1441373 overused=13472 overuse=13568 archfail=NA
Info:     iter=16 wires=1472536 overused=14341 overuse=14494 archfail=NA
```

On fa5a896 the static placements of both images went to router2 as well.
Physics reached its least overuse around the tenth iteration and then grew
again, as on the early merge. The calibration runs had just started routing
when the session ended. State of each run at the end (00:25):

| Image, seed | router2 iteration | Overused wires, first iteration | Overused wires, last |
|---|---|---|---|
| physics 1 | 21 | 95,917 | 18,661 (least 11,885 at iteration 16) |
| physics 2 | 15 | 98,234 | 27,689 |
| physics 3 | 16 | 100,573 | 41,156 |
| calibration 1 | 5 | 108,791 | 38,577 |
| calibration 2 | 3 | 108,165 | 54,896 |
| calibration 3 | 6 | 106,907 | 27,875 |

The heap placer with a density limit of 0.8 (`--placer-heap-beta 0.8`)
legalised the fa5a896 physics netlist too, with 25% more wire than the
static placer (849,739 against 605,331 to 684,380 during refinement) and a
core clock estimate of 39.3 MHz; it had not reached routing at the end.

A placement picture of each image comes from a placement-only run drawn by
`flow/placement_png.py`:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --seed 3 \
  --json build/synth/physics/tpc_top.json --lpf constraints/tpc_top.lpf \
  --no-route --write physics_placed.json
python3 flow/placement_png.py physics_placed.json runs/placement_physics.png
```

and the same for calibration with seed 1. Colours: finders red, normalizers orange, decoders
yellow, core registers olive, link receivers light blue, event builder
green, SDRAM buffer teal, Ethernet blue, control grey, histogrammers
purple. The finders fill most
of the die, the normalizers sit in the top left, the shell units share the
top right with the finders, and the link receivers sit near their pins on the
left and right edges. Nothing keeps a unit together, which is what the
floorplan is for.

![physics placement](placement_physics.png)

![calibration placement](placement_calibration.png)

## Timing after placement

nextpnr's estimates after placement, before routing, on fa5a896 (placement
delays, so only the order of magnitude counts):

| Clock | Target MHz | Physics seed 1 | Physics seed 2 | Physics seed 3 | Calibration seed 1 |
|---|---|---|---|---|---|
| core_clk | 75 | 48.4 | 38.5 | 35.8 | 43.3 |
| memory_clk | 100 | | | 82.9 | 95.1 |
| tx_clk | 125 | | | 80.4 | 95.1 |
| rgmii_rxc | 125 | | | 87.8 | 100.3 |
| control_clk | 50 | | | 74.4 | 67.3 |
| link_clk[0 to 7] | 120 | | | 75.6 to 164.2 | 67.7 to 145.7 |

Every unit was timed alone at about a third above its clock (runs/*_ooc.md),
so most of the gap is routing between units placed across the die. The next
steps are registered unit boundaries on the paths that cross the die and a
floorplan for the core and shell regions, then the same runs again.

## Unchecked

- No routed result exists for either image, so Fmax, hold, the routed
  cross-clock delays and the bitstreams are missing. The placement pictures
  come from placement-only runs.
- The unit colours come from cell names, so a few cells of one unit are
  drawn in another's colour.
