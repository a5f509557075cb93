# Whole images: synthesis and packing

Both images fit the LFE5U-85F from 4fefb29 on, after a second round of area
cuts in every large unit. Before it neither fitted, so no placement or routing
of a whole image existed. Every figure below comes from `flow/synth.sh` (Yosys
`read_slang`, `synth_ecp5 -nowidelut`) and `nextpnr-ecp5 --85k --package
CABGA554 --speed 7 --pack-only` on a tree exported with `git archive` at the
commit named, except the first row, which was taken from the working tree at
about 14:45 while units were still landing.

| Run | Image | Total LUT4s | Logic cells (TRELLIS_COMB) | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| working tree, 14:45 | physics | 91,845 (109%) | 98,056 (117%) | 58,637 | 113 | 100 |
| 6e88c67 | physics | 82,148 (98%) | 88,107 (105%) | 55,077 | 124 | 88 |
| 6e88c67 | calibration | 85,569 (102%) | 91,620 (109%) | 56,805 | 180 | 88 |
| 49d127c | physics | 80,919 (96%) | 86,706 (103%) | 55,017 | 124 | 88 |
| 49d127c | calibration | 84,312 (100%) | 90,191 (107%) | 56,745 | 180 | 88 |
| 0fb608e (CI run) | physics | 80,470 (96%) | 86,257 (103%) | 55,017 | 124 | 88 |
| 0fb608e (CI run) | calibration | 83,718 (100%) | 89,597 (107%) | 56,745 | 180 | 88 |
| 4fefb29 (CI run) | physics | 61,165 (73%) | 66,152 (79%) | 61,428 | 156 | 89 |
| 4fefb29 (CI run) | calibration | 63,757 (76%) | 68,812 (82%) | 62,734 | 204 | 89 |
| fa5a896 (CI run) | physics | 62,764 (75%) | 67,783 (81%) | 52,764 | 156 | 89 |
| fa5a896 (CI run) | calibration | 65,357 (78%) | 70,444 (84%) | 54,070 | 204 | 89 |
| e0f3e0f | physics | 63,046 (75%) | 68,065 (81%) | 53,095 | 156 | 89 |
| e0f3e0f | calibration | 65,697 (78%) | 70,784 (84%) | 54,409 | 204 | 89 |

The device has 83,640 logic cells, 83,640 FFs, 208 EBRs and 156 multipliers.
The 0fb608e rows add the finder's token queue read at one address. nextpnr's
--pack-only does not check capacity, so `flow/pack_check.py` does, and
`flow/pnr.sh` refuses an image that does not fit: the static placer ran for
ten minutes on the 49d127c physics image with a steady 16% logic-cell overlap
before it was stopped.

## Second round, 0fb608e to 4fefb29

Each large unit was cut on its own, with its outputs, ports, registers and
rates unchanged and its testbench and the top-level run passing, and then the
units were merged. Figures are nextpnr's logic cells of one instance packed
alone, except where noted.

| Unit | Before | After | Main causes |
|---|---|---|---|
| cluster finder (x8), queues | 6,255 | 5,468 | token sums and probes in 512-deep block-RAM FIFOs (9 to 13 EBRs), a cheaper time split |
| cluster finder (x8), merge walk | 6,255 | 5,460 | one entry value for the current, pending and continued entries, no read-during-write logic on the list RAMs |
| centroid normalizer (x4) | 2,849 | 2,282 | delay lines in registers (1,640 to 3,915 FF), record-shaped side item, exact root widths |
| event builder | 8,166 | 5,845 | decoded link actions instead of one priority chain, shared adders, six-bit window compares |
| Ethernet unit | 4,953 | 4,751 | one counter read port, one board-IP compare, shared CRC step |
| control unit | 2,282 | 1,772 | trigger records by handshake instead of a 16-entry FIFO, one rejoin timer |
| histogrammer (x8, calibration) | 448 | 346 | counters cleared in place, so the row of marks and its EBR are gone (7 to 6 EBRs) |
| core register window | 1,234 | 1,187 | one-hot read select set up with the request |

The two finder rows were measured separately against the same base. The
merged finder at 91c5071, with the collision-free RAMs below, packs alone to
4,666 logic cells, 3,948 FFs, 13 EBRs and 8 multipliers, 1,589 cells fewer
than before. On top of the
units, `ram_sdp` gained a collision-free option that drops Yosys's
read-during-write logic (about one LUT4 and two FFs per data bit) where a read
never uses a word written in the same cycle. The pair buffers, the builder's
block buffers and the finder's list and FIFO RAMs use it, and simulation
returns such a colliding read inverted, so every testbench would see a use of
it. The calibration image now holds 204 of the 208 EBRs.

The e0f3e0f rows add a registered copy of the core reset per unit, a
register slice between each elastic FIFO and its decoder and a register for
each link's thresholds (runs/full_image_pnr.md).

At fa5a896 the normalizer's delay lines of four or more stages went back to
distributed RAM, which adds about 1,600 logic cells and removes about 8,700
FFs, because the placer could not legalise the FF-heavy netlist
(runs/full_image_pnr.md).

## Where the cells went before the second round

Per-unit synthesis of one instance at 49d127c (Yosys, carry cells counted
twice), from the units' own run records:

| Unit | Count | LUT4 each | DPR16X4 each | Requirements' estimate |
|---|---|---|---|---|
| cluster finder | 8 | 4,856 | 183 | 3,000 |
| normalizer (in the core) | 4 | about 2,630 | small | 1,500 |
| event builder | 1 | 7,344 | 54 | 2,500 (with the formatter) |
| Ethernet unit | 1 | 4,647 | small | 3,500 (with the register bus) |
| control unit | 1 | 2,028 | 14 | 1,500 |
| core register window | 1 | 1,224 | 0 | |
| SDRAM buffer | 1 | about 1,070 | 9 | 2,500 |
| sequence decoder | 8 | 395 | 0 | 700 |
| link receiver | 8 | 295 | 0 | 600 |
| histogrammer (calibration) | 8 | 434 | 0 | 600 |

The LUT4 column adds up to about 71,000, which matches the whole image's
49,897 LUT4 and 10,462 carry cells. The rest of the logic cells are the
1,683 distributed RAMs (TRELLIS_DPR16X4): at 49d127c they take about 15,900
logic cells, 8 to 9 each, and 1,464 of them sit in the finders' candidate
queues (32 deep) and output queues (16 deep). That is the largest single
lever left.

## What changed between the runs

- Normalizer at one cluster every two core cycles, with the time and pad
  lanes sharing one divider pair and square root (4,294 to about 2,630 LUT4
  each, 7 to 4 multipliers), which the specification now allows because the
  ring takes at most 23.3 M records/s.
- Per-link output buffers after the normalizers moved into three EBRs per
  pair (856 to 57 LUT4 per pair).
- Finder: pad moments formed in the merge stage, one adder for entry sums,
  the stored list split into compared and summed parts (7,498 to 6,372 logic
  cells each out of context).
- Event builder: per-link logic and multiplexers slimmed (8,576 to 7,344
  LUT4). Ethernet unit: header bytes picked by position, reply-cache keys in
  block RAM (5,175 to 4,647 LUT4).

## Unchecked and failed

- In both images Yosys's ABC aborted in its last optimisation step (`&mfs`,
  an assertion in abc_global.h) after it had written its mapping, and Yosys
  took that mapping, so the counts above may be a little high.
- Placement, routing and timing of the whole images are in
  runs/full_image_pnr.md.
