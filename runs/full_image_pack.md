# Whole images: synthesis and packing

Neither image fits the LFE5U-85F yet, so no placement or routing of a whole
image exists. Every figure below comes from `flow/synth.sh` (Yosys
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

The device has 83,640 logic cells, 83,640 FFs, 208 EBRs and 156 multipliers.
The 0fb608e rows add the finder's token queue read at one address. nextpnr's
--pack-only does not check capacity, so `flow/pack_check.py` does, and
`flow/pnr.sh` refuses an image that does not fit: the static placer ran for
ten minutes on the 49d127c physics image with a steady 16% logic-cell overlap
before it was stopped.

## Where the cells go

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
- No placement, routing, timing, hold or clock-crossing figures exist for a
  whole image, and no placement picture.
