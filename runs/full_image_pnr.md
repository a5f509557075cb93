# Whole images: place and route

The images were run through `nextpnr-ecp5 --85k --package CABGA554 --speed 7`
(nextpnr 0.11.1) with the committed LPF, several seeds side by side, from the
netlists that `flow/synth.sh` writes. Both images route. The first section
gives the first routed results, the sections after it the changes since,
newest last, and the sections from "Router1 stalls on congestion" on the
attempts that led to the first route, oldest first. The newest figures are
those of 879c881 in "Registered multipliers, control paths and shell
enables".

## Routed physics image

`make pnr-physics` on 5740750 (`SEEDS="1 2 3"`, `PNR_ROUTE_LIMIT=5h`):
static placement for wirelength (`--no-tmdriv`, 13 to 15 minutes, three
side by side), then router1 from each placed netlist. All three seeds
routed, in 33 to 46 minutes, and ecppack packed the bitstream of seed 1.
The same flow on 956ee0d (the normalizers' two changes below) routed seed 2
in 34 minutes.

| Resource (5740750, seed 1) | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB (logic cells) | 68,166 | 83,640 | 81% |
| LUT4 before packing | 63,147 | 83,640 | 75% |
| TRELLIS_FF | 52,855 | 83,640 | 63% |
| TRELLIS_RAMW | 975 | 10,455 | 9% |
| DP16KD | 156 | 208 | 75% |
| MULT18X18D | 89 | 156 | 57% |

Fmax in MHz after routing, from `flow/summarize.py`:

| Clock | Target | 5740750 seed 1 | seed 2 | seed 3 | 956ee0d seed 2 |
|---|---|---|---|---|---|
| core_clk | 75 | 53.7 FAIL | 52.7 FAIL | 54.4 FAIL | 59.0 FAIL |
| memory_clk | 100 | 100.6 | 101.8 | 105.4 | 102.8 |
| tx_clk | 125 | 97.3 FAIL | 88.1 FAIL | 104.4 FAIL | 102.1 FAIL |
| rgmii_rxc | 125 | 165.0 | 156.7 | 161.4 | 152.0 |
| control_clk | 50 | 85.5 | 87.1 | 92.1 | 82.3 |
| link_clk, worst of 8 | 120 | 121.9 | 112.6 FAIL (3 links) | 107.4 FAIL (2 links) | 108.6 FAIL (2 links) |

From the log of seed 1 (5740750), after routing:

```
Info: Routing complete.
Info: Router1 time 2301.66s
Info: Max frequency for clock 'memory_clk': 100.60 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'link_clk[2]': 121.89 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock 'tx_clk': 97.28 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock 'core_clk': 53.71 MHz (FAIL at 75.00 MHz)
Info: Critical path report for clock '$glbnet$core_clk' (posedge -> posedge):
Info:    routing  7.31  7.77 Net core.g_link[3].finder.time_split.cap_time_TRELLIS_FF_Q_6_DI_LUT4_Z_C_CCU2C_S0_S1_CCU2C_S0_S1[1] (17,57) -> (105,58)
Info:    routing  6.32  17.58 Net core.g_link[3].finder.time_split.m1_qt_MULT18X18D_A9_P27[25] (105,58) -> (24,61)
Info: 4.87 ns logic, 13.75 ns routing
```

nextpnr printed no hold violation for any seed. It prints the count only
when it is not zero, so this rests on the log lacking that line after a
complete routed timing report, which `flow/summarize.py` checks.

The limiting paths, all of them mostly wire:

- core_clk, every seed: the second multiply of a finder's time split
  (`m2_qtt = m1_qt * t`, 20 by 10 bits), which synthesis builds from two
  MULT18X18D and a carry chain. The placer put one of the two multipliers at
  the far end of the multiplier row from the rest of its finder, for
  example finder 3's at x 105 with the finder around x 17 (seed 1, 18.62 ns,
  13.75 of it routing) and finder 5's at x 106 with the carry chain at x 6
  (956ee0d seed 2, 16.95 ns, 11.90 routing). Seed 3 fails on finder 7's
  `m1_fq` multiplier (18.38 ns, 14.42 routing).
  The cause is where the multipliers can go. The device has its
  MULT18X18D sites in three rows (y 10, 34 and 58) and none below row 58,
  and on seed 1 finders 2 to 5 sit below it (centres at y 75 to 83), so
  their 32 multipliers share row 58 with finder 6's and are spread along
  the whole row, from x 4 to x 119. Finders 0, 1 and 7, which sit on a
  row, keep their multipliers within 25 tiles of their centres.
- tx_clk: the Ethernet frame builder into the transmit MAC's staging FIFO,
  whose distributed RAM sits 40 to 50 tiles from the builder (10.28 ns,
  8.99 routing), or the record sender's `behind` compare (seed 2).
- link_clk: the elastic FIFO's high-water truncation logic (seven LUT levels,
  9.31 ns, 7.39 routing) and the write-pointer compare, where a receiver's
  logic sits away from its pins.

Cross-clock delays are checked per pair of clocks against the smaller
period, or the bound that doc/clocks.rst gives for the memory and capture
clocks and for the register crossing (two destination clocks). Three pairs
exceed it on 5740750 seed 1: control to link 2 (9.14 ns) and link 3
(9.61 ns), which are the reset requests into each link's reset
synchronizer, and link 2 to control (8.93 ns), the `locked` level into its
synchronizer, all against 8.33 ns. Both are single-bit inputs to a
synchronizer, but nextpnr gives only the largest delay of each pair, so the
check cannot tell them from a data path and they stay failures. Paths to
or from pins have no bound in this check.

What 956ee0d changed: the normalizers run without stalls, because the pair
buffer's room count already guaranteed space for every item in flight, so
the advance enable of 1,700 loads is gone, and each normalizer grants its
inputs a cycle ahead from registers, so a finder's `sums_ready` no longer
depends on the other finder's valid. The core path of the reduced image
(below) is gone from the routed reports. The core clock rose from 52.7 to
59.0 MHz on seed 2, where the split multiplier now limits it.

## Registered unit boundaries (39de61a)

39de61a adds, on top of 956ee0d, registered boundaries and pipelining in the
SDRAM buffer (runs/sdram_timing.md), the Ethernet transmit side
(runs/eth_ooc.md) and the event builder (runs/builder_ooc.md), and q*t*t on
one multiplier in each finder's time split. The physics image packs to
68,238 logic cells (82%), 54,179 FFs, 156 EBRs and 81 multipliers (89
before). `make pnr-physics` (`SEEDS="1 2 3"`, `PNR_ROUTE_LIMIT=3h`):

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| core_clk | 75 | 62.7 FAIL | 70.5 FAIL |
| memory_clk | 100 | 109.1 | 113.8 |
| tx_clk | 125 | 91.9 FAIL | 115.2 FAIL |
| rgmii_rxc | 125 | 169.4 | 167.6 |
| control_clk | 50 | 89.1 | 95.0 |
| link_clk, worst of 8 | 120 | 117.0 FAIL (2 links) | 114.4 FAIL (3 links) |

router1 took 2,578 s and 1,497 s; no hold violation was printed. The
finder multipliers no longer limit the core clock. On both seeds the core
path now starts at a decoder's table RAM, whose output (4.85 ns clock to
output) ran through the core registers' read multiplexer into the register
reply, 14.18 ns on seed 2 with 7.87 ns of routing. The transmit clock is
held by the read side of the SDRAM buffer's return FIFO, whose pointer
logic reaches the block-RAM enable 36 tiles away (10.88 ns, 8.87 routing on
seed 1). a2f336b registers the table word at each decoder and lets the core
registers wait a cycle for a table read.

## Routed calibration image (39de61a)

`make pnr-calibration` on 39de61a (`SEEDS=1`, `PNR_ROUTE_LIMIT=3h`) placed
in about 15 minutes and router1 finished in 4,113 s; ecppack packed the
bitstream. The image holds 71,018 logic cells (85%), 55,493 FFs, 204 of the
208 EBRs and 81 multipliers. No hold violation was printed.

| Clock | Target | Seed 1 |
|---|---|---|
| core_clk | 75 | 55.1 FAIL |
| memory_clk | 100 | 75.1 FAIL |
| tx_clk | 125 | 114.3 FAIL |
| rgmii_rxc | 125 | 162.6 |
| control_clk | 50 | 98.3 |
| link_clk, worst of 8 | 120 | 118.1 FAIL (link 0) |

The core path is the decoder table read-back, as in physics (18.15 ns,
11.84 of it routing). The memory path runs between SDRAM-buffer registers
62 tiles apart along the top edge, x 20 and x 82 (13.32 ns, 11.82 routing):
in this image the buffer's logic is split between the ends of its pin row.
Control to link 3 (9.27 ns) is the only cross-clock pair over its bound.
The calibration picture further down comes from this run. The 5740750 calibration
placement, routed by router1 beside it, still had 57,816 arcs left after
166 minutes and was stopped.

## Decoder table read-back registered (a2f336b)

`make BUILD=build/i2 SEEDS="1 2 3" pnr-physics` on a2f336b, with the
late-endpoint lists of d345519 added by hand from the same reports. The
image packs to 67,983 logic cells (81%), 54,180 FFs, 156 EBRs and 81
multipliers. router1 took 1,944 s and 2,642 s on seeds 1 and 2. Seed 3
was cut off unrouted when the machine shut down, with 14,451 arcs
left after about 4,934 s of router1, so it has no column.
No hold violation was printed and no cross-clock pair exceeded its bound.

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| core_clk | 75 | 65.9 FAIL | 54.9 FAIL |
| memory_clk | 100 | 122.2 | 118.5 |
| tx_clk | 125 | 118.9 FAIL | 113.5 FAIL |
| rgmii_rxc | 125 | 156.2 | 156.1 |
| control_clk | 50 | 86.5 | 91.6 |
| link_clk, worst of 8 | 120 | 110.2 FAIL (link 3) | 105.1 FAIL (link 4) |

The decoder table no longer appears. An earlier run of the same commit's
seed 1, from a separate synthesis, had reached 62.9 MHz on the core clock,
114.9 on tx_clk and 96.5 on link 3, which gives an idea of how much the
figures move between runs.

`flow/late_endpoints.py` lists every endpoint whose arrival time is within
1 ns of its clock period, grouped by unit, rather than the single path
nextpnr prints. Core endpoints late on seed 1: 625 of 125,859, and 1,342 on
seed 2, all but a few in the finders:

```
core_clk (13.33 ns): 1342 of 125859 endpoints
     464  core.g_link[2].finder.time_split
     447  core.g_link[3].finder.time_split
      51  core.g_link[7].finder.merge_walk
      46  core.g_link[7].finder.walk_queue
      40  core.g_link[1].finder.time_split
```

The classes, in order of their worst arrival:

- The time split's state logic (seed 2, 18.23 ns). `valley_q` goes through a
  compare and six LUTs into the enables of `fmax_a`, and the finder is
  spread over 45 tiles, so the path pays three wires of 3.3, 4.8 and 4.2 ns.
  `run_next` and `emit_with_r` reach the 85-bit piece registers the same way
  (16.4 ns).
- Multipliers placed away from their finder, as before: `b_p2` in the merge
  walk (15.2 and 16.8 ns, the multiplier at x 27 and the finder at x 95 to
  106 on seed 1) and `m1_pad_square`, `m1_fq` and `m2_qtt` in the time split.
- The merge walk's held markers (`marker_emit` into the enables of
  `marker_position` and `marker_data`, 14.6 ns) and the peak test's
  `candidate_done` into the list pointers and the peak queue (15.3 ns).

The transmit clock is held by the return FIFO's read side (`fetch` into
the block RAM's CEB and the read pointers, 8.51 ns on seed 2) and the
parser's address compares (8.44 ns). Below those, the transmit reset net,
one register driving every transmit flip-flop of the Ethernet unit, arrives
at 7.24 and 7.93 ns on 38 to 68 endpoints; 97858cf gives each transmit unit
its own registered copy. The late link clocks are the receiver's
truncation logic again (`truncating` and `fill_high`, 9.07 and 9.52 ns).

## FIFO read side and registered refusal (5d6d1ec)

5d6d1ec puts the read address and data of every `async_fifo` block RAM on
registers (runs/sdram_timing.md) and registers the link receiver's refused
write (runs/link_ooc.md). The physics image packs to 68,518 logic cells
(82%), 54,867 FFs, 156 EBRs and 81 multipliers, and the calibration image
to 71,201 (85%), 56,181 FFs and 204 EBRs (`make
build/synth/calibration/pack.ok`). Both fit. The physics image was placed
and routed with `PNR_ROUTE_LIMIT=95m flow/pnr.sh physics build/pnr/physics
"1 2" build/synth/physics/tpc_top.json constraints/tpc_top.lpf`, which is
`make pnr-physics` with two seeds:

| Clock | Target | 39de61a seed 1 | 39de61a seed 2 | 5d6d1ec seed 1 |
|---|---|---|---|---|
| core_clk | 75 | 62.7 FAIL | 70.5 FAIL | 52.5 FAIL |
| memory_clk | 100 | 109.1 | 113.8 | 116.2 |
| tx_clk | 125 | 91.9 FAIL | 115.2 FAIL | 119.9 FAIL |
| rgmii_rxc | 125 | 169.4 | 167.6 | 168.7 |
| control_clk | 50 | 89.1 | 95.0 | 95.3 |
| link_clk, worst of 8 | 120 | 117.0 FAIL (2 links) | 114.4 FAIL (3 links) | 107.2 FAIL (3 links) |

On seed 1 the links reach 117.1, 140.1, 149.6, 107.2, 110.2, 145.4, 124.7
and 143.5 MHz (links 0 to 7). router1 took 2,579 s, and `flow/summarize.py`
on seed 1 finds no hold violation. Two cross-clock pairs exceed their bound,
control to link 3 (8.54 ns) and link 3 to control (8.40 ns) against 8.33 ns,
which are the reset request and `locked` synchronizer inputs described
above. Seed 2 was still in router1 when this record was written (28,087
arcs left after 3,737 s) and is not in the table.

The transmit clock is no longer held by the return FIFO. Its worst path is
inside the Ethernet receive parser, from its byte window to
`recent_is_board_ip`, 8.34 ns with 6.84 ns of routing. The three failing links
are held by the receiver's truncation cone, which starts at deframer
registers (named after `fill_high` and `truncating` in the netlist) and ends
at the enable or data input of `truncating`, eight or nine LUT levels spread
over up to seven tiles:

```
Info:   clk-to-q  0.46  0.46 Source link[3].receiver.fill_high_..._TRELLIS_FF_Q.Q
Info:      setup  0.00  9.33 Source link[3].receiver.truncating_..._TRELLIS_FF_Q.CE
Info: 2.12 ns logic, 7.21 ns routing
```

None of the three reported link paths starts at the FIFO's full flag or
write-side reset. a559fc2 takes the framing terms out of that cone and was
not routed. The
core clock is held by a finder's time-split multiplier placed at x 115,
105 tiles from its finder (19.03 ns, 14.87 ns of routing), the multiplier
placement problem described above, which these changes do not touch.

## Registered multipliers, control paths and shell enables (89e4c1e to 879c881)

Five trees were run with `make SEEDS="1 2 3" pnr-physics`, each from its own
clean build folder, and the calibration image of three of them with one
seed:

| Tree | What it adds |
|---|---|
| 89e4c1e | the FIFO read side on registers, the receiver's registered refusal and lock-loss terms, the SDRAM relay stage, the transmit reset copies, and every finder and decoder multiplier in a registered `dsp_multiply` cell |
| 89f5f78 | the normalizers' multipliers registered, and the finder's control-path changes (time-split compares a stage ahead, held markers in two places, registered queue and walk flags) |
| 9f90434 | the receiver's word decode a clock ahead and the parser's per-byte address flags |
| db65525 | the transmit-side enables (registered Gray compares beside the FIFO's fetch, the sender's empty-fetch flag, the register engine's decoded flags) |
| 879c881 | the normalizer's divider restore without the LSR pin and its split delay lines |

Routed Fmax in MHz of the first two trees from `flow/summarize.py`. No
seed printed a hold violation.

| Clock | Target | 89e4c1e s1 | s2 | s3 | 89f5f78 s1 | s2 | s3 |
|---|---|---|---|---|---|---|---|
| core_clk | 75 | 63.9 FAIL | 65.3 FAIL | 54.8 FAIL | 65.8 FAIL | 55.8 FAIL | 68.1 FAIL |
| tx_clk | 125 | 87.6 FAIL | 111.8 FAIL | 103.2 FAIL | 105.9 FAIL | 110.2 FAIL | 106.2 FAIL |
| memory_clk | 100 | 93.2 FAIL | 100.5 | 91.3 FAIL | 104.8 | 89.6 FAIL | 92.6 FAIL |
| rgmii_rxc | 125 | 153.1 | 186.5 | 144.9 | 176.4 | 144.2 | 169.3 |
| control_clk | 50 | 90.0 | 86.6 | 93.4 | 85.0 | 89.1 | 94.3 |
| link_clk, worst of 8 | 120 | 116.1 FAIL (link 6) | 131.4 | 111.5 FAIL (links 3, 6) | 107.7 FAIL (link 4) | 122.7 | 124.4 |

89e4c1e packs to 69,183 logic cells (83%), 56,252 FFs, 156 EBRs and 81
multipliers, 89f5f78 to 70,579 cells and 57,872 FFs. router1 took 29 to 83
minutes per seed, running beside other jobs. Cross-clock pairs over their
bound: link 2 to control (9.43 against 8.33 ns) on 89e4c1e seed 1, and
control to link 3 (8.84 ns) and control to tx (8.33 against 8.00 ns) on
89f5f78 seed 2. These are again the `locked` levels and reset requests
into their synchronizers.

The late endpoints (`late_<seed>.txt`) show what each change took away and
what is left. On 89e4c1e the core clock had 241 to 498 late endpoints. The
merge walk's held markers (`marker_emit` into the enables of
`marker_position`, 15.3 ns) were the largest class on seed 2, the square
divider of a normalizer led seed 3, and on seed 1 a merge-walk entry sum
ran from its register at x 83 to logic at x 31 to 33 and back to x 88, with
wires of 4.95 and 4.00 ns. On 89f5f78 the held markers are gone from the
lists, the time split keeps two endpoints on seed 2 (its new
`valley_below_fmax_r` flag, 16.91 ns), and seed 1 has only 34 late core
endpoints. What limits the core
clock there is the normalizer's square divider on seeds 1 and 2 and a
decoder's table read on seed 3:

```
89f5f78 seed 1:   14.84  core.g_pair[1].normalizer.divide_square.g_stage[9] ... -> remainder ... .LSR
                  routing 4.28  divide_square.remainder[57] (88,85) -> (119,36)
89f5f78 seed 2:   17.58  core.g_pair[2].normalizer.divide_square.g_stage[10] ...
89f5f78 seed 3:   14.68  core.g_link[1].decoder.table_ram.g_checked.mem.0.0_DOB6 ...
```

Each divider stage makes two chained 20-bit subtractions, and the placer,
which places for wirelength only, put the register that feeds one stage
49 to 72 rows away from the stage's carry chains. The transmit clock is set
by a different class on nearly every seed: the parser's `recent_is_board_ip`
(9.44 and 9.69 ns, removed in 9f90434), the return and receive FIFOs'
`ram_enable` compares (8.6 to 9.1 ns, rebuilt in db65525), the register
bank's read data (9.42 ns), and on 89e4c1e seed 1 the register engine's
reply cache, a block RAM placed 74 columns from its reader:

```
89e4c1e seed 1:   clk-to-q 4.85  ethernet.engine.reply_cache.g_unchecked.mem.0.0.DOA12
                  routing  6.56  ethernet.reply_read_data[12] (8,22) -> (82,17)
```

The memory clock misses on the block FIFO's `ram_enable` compare (10.95
and 11.16 ns, rebuilt in db65525) and on the block FIFO's RAM output into
its slots (5.05 ns clock to output and a 5.68 ns wire). Every link clock
that misses is held by the receiver's `truncating` or `locked` enables
(7.6 to 9.3 ns on 89f5f78), which 9f90434 shortens.

Block RAM outputs are thus a class of their own. With the output register
off, a DP16KD read costs 4.85 to 5.05 ns before any wire, and the
wirelength-driven placer does not keep the RAM beside its reader. The
Trellis database's speed-7 cell timing (`timing/speed_7/cells.json` under
`/usr/local/share/trellis/database/ECP5/`) gives 5.03 ns from CLKB to DOB0
with `REGMODE_B = NOREG` and 0.81 ns with `OUTREG`. Yosys's memory
inference never sets the output register, so only an instantiated DP16KD
could use it, at one read cycle more. That is not done.

The later trees did not all route. On 9f90434 physics seed 2 and the
calibration seed stayed in strict legalisation (stopped after 31 and 33
minutes), and seeds 1 and 3 were stopped in router1 with 44,604 and
63,616 arcs left after 5,828 and 6,132 s, to free the machine for the
last tree. On db65525 seed 3 stayed in strict legalisation (stopped after
36 minutes), seed 2 stopped making progress in router1 with 5 arcs left
(no report line after 3,888 s, stopped about 20 minutes later) and seed 1
was stopped in router1 with 57 arcs left after 6,887 s. So db65525 has no
routed seed, and its changes were routed only as part of the next tree.

879c881 (the last tree, db65525 with the divider restore and split delay
lines of `runs/normalizer_ooc.md`) packs to 70,171 logic cells (84%),
58,073 FFs, 156 EBRs and 81 multipliers. All three seeds placed, in 15 to
19 minutes:

| Clock | Target | 879c881 s1 | s2 | s3 |
|---|---|---|---|---|
| core_clk | 75 | 69.5 FAIL | 65.9 FAIL | 65.2 FAIL |
| tx_clk | 125 | 129.4 | 113.3 FAIL | 111.8 FAIL |
| memory_clk | 100 | 85.1 FAIL | 89.5 FAIL | 100.3 |
| rgmii_rxc | 125 | 172.7 | 180.6 | 149.3 |
| control_clk | 50 | 91.3 | 92.7 | 87.7 |
| link_clk, worst of 8 | 120 | 132.2 | 117.3 FAIL (link 1) | 139.2 |

router1 took 5,614, 3,656 and 4,018 s, and ecppack packed the bitstream of
seed 1. No seed printed a hold violation. Cross-clock
pairs over their bound: control to link 2 (9.55 ns) and link 2 to control
(8.58 ns) on seed 2, the same synchronizer inputs as before. The
calibration image of 879c881 (59,387 FFs) placed on seed 1 and was stopped
in router1 with 55,556 arcs left after 5,455 s, so the routed calibration
figures are those of 89e4c1e:

| Clock | Target | Calibration 89e4c1e, seed 1 |
|---|---|---|
| core_clk | 75 | 59.5 FAIL |
| tx_clk | 125 | 108.8 FAIL |
| memory_clk | 100 | 94.8 FAIL |
| rgmii_rxc | 125 | 173.5 |
| control_clk | 50 | 91.1 |
| link_clk, worst of 8 | 120 | 115.1 FAIL (links 1 and 3) |

It packs to 71,857 logic cells (86%), 57,566 FFs, 204 of the 208 EBRs and
81 multipliers, router1 took 9,687 s, and ecppack packed the bitstream. No
hold violation was printed. The memory clock, 75.1 MHz on 39de61a before
the relay stage, is now held by the block FIFO's RAM into its slots (10.55
ns). Control to links 2 and 3 and link 3 to control exceed 8.33 ns by up to
0.16 ns.

Seed 1 is the first whole-image run to meet the transmit clock, and all
its links meet 120 MHz. With the finder and normalizer classes gone from
the top of the lists, the core clock of 879c881 is set by the register path
into the core, by block RAM reads and, on seed 1, by the peak test's list
pop (14.34 ns, with 79 of the 310 late endpoints in `core.registers`):

```
seed 1:  14.34  core.g_link[5].finder.peak_test.list_pop_LUT4_Z -> ... list_pop ... .CE
seed 2:  15.17  core.g_link[4].decoder.table_ram.g_checked.mem.0.0_DOA10 ... -> ... .DI
seed 3:  15.33  builder.reg_req ... -> core.registers.table_write_data ... .CE
         routing 2.85 (101,28) -> (62,37) ... routing 3.38 (61,41) -> core.registers
```

The register request enters the core registers through seven LUT levels
from the builder's crossing register, with two wires of about 3 ns, and
the late core endpoints of seeds 2 and 3 are led by `core.registers` (76
and 89). The transmit clock is held by block RAM reads (the reply cache
into the frame builder, 8.94 ns on seed 3) and the parser's reset into the
slice FIFO's write enable (8.49 ns on seed 2), and the memory clock by the
block FIFO's RAM into its slots (11.75 and 11.17 ns on seeds 1 and 2). The links that still
miss are held by the elastic FIFO's write pointer adder (8.53 ns on link 1,
seed 2), not by the receiver's enables.


## Router1 stalls on congestion

The first placement of the physics image, on an early merge of the area cuts
that is not on main (67,804 logic cells, 62,020 FFs), took about 20 minutes
on seed 2. router1 then worked for
15 minutes and was no closer to the end:

```
Info:     IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec) |
Info:       1000 |      195        804 |  195   804 |    322804|      16.55      16.55 |
Info:     104000 |    23767      80232 |  571   429 |    277581|      88.15     921.42 |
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
when the runs were stopped. State of each run at the end (00:25):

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

The calibration picture comes from the placed netlist of the routed
calibration run on 89e4c1e, and the physics picture from the placed netlist
of seed 1 of 879c881 (section "Registered multipliers, control paths and
shell enables"). Colours: finders red, normalizers
orange, decoders yellow, core registers olive, link receivers light blue,
event builder green, SDRAM buffer teal, Ethernet blue, control grey,
histogrammers purple. In both, the finders fill most of the die, the shell
units share the top right, and in the physics one the eight decoders sit
together left of the middle, away from their finders and their link
receivers. Measured from the cell positions of seed 1 of 5740750, each
finder keeps to a patch with a standard deviation of 9 to 21 tiles about its
centre, but a normalizer pair can sit 40 to 60 tiles from its two finders.

The two pictures in runs/ now show the locked-shell placements of b717abe
(runs/locked_shell_pnr.md), which replaced these.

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

## One core reset net

A fanout count of the fa5a896 physics netlist showed the core reset on one
net of 15,599 LSR pins, spread over every core unit. After placement that
net spanned the die, and strict legalisation of the static placer had to
keep every tile on one LSR net. The fa5a896 netlist on seed 1 was still in
strict legalisation after 90 minutes (three runs sharing the machine) and
was stopped. From c509d6b each core unit takes a registered copy of the
reset (`reset_copy`, doc/clocks.rst), so the largest reset net has 1,839
loads (transmit domain) and the largest core copy 1,238 (a finder and its
slice of the netlist). With that change alone (netlist r1, not on main
by itself) seeds 1 and 2 of physics and seed 1 of calibration placed in 13
to 16 minutes, three side by side.

Estimates after placement of r1 (timing-driven static placer, MHz):

| Clock | Target | Physics 1 | Physics 2 | Calibration 1 |
|---|---|---|---|---|
| core_clk | 75 | 43.6 | 48.4 | 43.2 |
| memory_clk | 100 | 80.3 | 81.5 | 95.2 |
| tx_clk | 125 | 79.8 | 81.2 | 90.6 |
| rgmii_rxc | 125 | 82.6 | 95.5 | 125.2 |
| link_clk, worst of 8 | 120 | 54.6 | 85.8 | 68.2 |

router2 from these placements (started from the placed netlists) stayed
above 14,600 overused wires (physics 2, least at iteration 13) and 36,200
(calibration 1). `--router2-alt-weights` on physics 2 came down more slowly,
to 15,233 at iteration 29. A router2 heatmap of physics 1 showed the
overuse spread over the whole die, a little denser in the middle, mostly on
the x2 and x6 wires and the slice input multiplexers. By net, 53% of the
overuse was on finder nets, 14% on the event builder and 10% on the
normalizers, about their share of the wire.

The placed r1 netlist shows why. Summing the half-perimeter of every net,
each finder's own nets take 5.5% to 7.7% of the total, and the reset net of
a single finder spans 180 to 190 tiles: each finder is spread over most of
the die. The decoders sit together instead (runs/placement_physics.png),
most likely pulled by the table bus that the core registers share with all
eight.

## Floorplan boxes

`flow/floorplan.py` (a `--pre-place` script, `PNR_FLOORPLAN=1` in
`flow/pnr.sh`) puts each link's decoder and finder into a box of half the
die width and a quarter of its height that holds one multiplier row and at
least one EBR row, and the link receivers beside their pins. Carry cells,
which packing renames, follow the unit of most of their neighbours. With
the static placer (r1, physics seed 1) every link clock met its target after
placement (136.6 to 195.1 MHz) and the core estimate rose to 53.9 MHz, but
the transmit clock fell to 66.6 MHz and router2 did worse, 27,740 overused
wires at iteration 8 against 17,246 without boxes. The static placer
honours regions only when it legalises, so the wire grew from 483,000 to
784,000 in that step. The heap placer, which keeps regions throughout,
failed to legalise a cell in a link box (physics) and in a finder box
(calibration), probably because a LUT and its flip-flop named after two
different units were put in two boxes. A second floorplan that also boxed
the normalizers, the builder and the shell had not left the static
placer's global stage after 50 minutes and was stopped.

## Register slices

c509d6b put two-entry register slices on the elastic FIFO outputs, the finder
sums and the normalized records. On the sums (212 bits) and records (98 bits)
they raised the physics netlist from 39,226 to 41,768 LUT4s and from
52,808 to 57,815 FFs, so e0f3e0f removed those two and kept the FIFO slices
and the per-link threshold registers (+226 LUT4s, +287 FFs). The FIFO slices are
now two-entry `sync_fifo`s, the same buffer the normalizer uses for its
registered ready, in place of a separate slice module.

## Wirelength-driven placement

With `--no-tmdriv` the static placer ends at 538,600 to 560,000 of wire
against 714,000 timing-driven (physics, r1 and r3 netlists; r3 is e0f3e0f),
and router2 gets closer than ever before, but still turns back:

| Netlist, seed | Overused wires, first iteration | Least | Last |
|---|---|---|---|
| r1 physics 1 | 94,280 | 3,052 at 19 | 5,528 at 26 |
| r1 physics 2 | 94,587 | 10,067 at 10 | 10,430 at 13 |
| r3 physics 3 | 94,633 | 8,181 at 13 | 24,926 at 25 |
| r3 physics 4 | 95,462 | 5,357 at 14 | 20,149 at 26 |
| r3 physics 1 (`make pnr`, 25 minute limit) | 99,352 | 17,241 at 9 | 17,610 at 10 |
| r3 calibration 1 | 106,259 | 23,153 at 8 | 50,190 at 17 |

In every run the overuse falls for 10 to 20 iterations and then grows, with
the wire count, as the present-congestion weight keeps rising; router2 has
no iteration limit, so `flow/pnr.sh` now stops each routing run after
`PNR_ROUTE_LIMIT` (3 h by default). The core estimate after placement is no
worse without timing-driven placement (44.5 to 48.9 MHz against 43.6 to
48.4). `--parallel-refine` gave 593,000 of wire, the heap placer at density
0.8 838,000, and the SA placer had not finished its initial placement after
20 minutes.

A timing-driven static placement of 956ee0d (seed 1, 714,766 of wire,
core estimate 54.0 MHz) went to router1 beside the `make pnr` runs of the
same netlist. It still had 86,433 of 311,640 arcs to route after 91
minutes and was stopped, while the wirelength-driven placement of seed 2
(538,895 of wire) routed in 34 minutes. Seed 1 of that run (627,913 of
wire) took 10,168 s and reached 50.7 MHz on the core clock.

## router1 on the wirelength-driven placement

router1 was started on the placed netlist of `make pnr-physics` seed 1
(e0f3e0f), the placement whose router2 run stopped at 17,610 overused wires.
Unlike on the timing-driven placement, where it stalled in 15 minutes, it
kept going, though more slowly each batch:

| Time | Arcs left |
|---|---|
| 13 s | 314,324 |
| 10 minutes | 186,021 |
| 23 minutes | 125,242 |
| 40 minutes | 82,947 |
| 63 minutes | 58,872 |

That run was stopped. The same routing, started again later from the same
placed netlist, finished in 7,635 s (127 minutes,
sharing the machine with eight other runs): core_clk 40.8 MHz, tx_clk 99.7,
memory_clk 110.5, and links 0, 1, 2 and 6 below 120 MHz (71.7 MHz at
worst), with no hold violation printed. The netlists from 5740750 on
routed in 33 to 46 minutes (first section). `flow/pnr.sh` routes with
router1 under a time limit.

## A reduced image that routes

To see which paths limit the core clock once routed, a copy of the e0f3e0f
tree with the finders of links 4 to 7 replaced by stubs (their decoders,
normalizers and the whole shell kept; built in `build/`, not committed) went
through the same flow with timing-driven placement, seeds 1 and 2. At 42,116
logic cells (50%) router2 finished seed 1 in 61 iterations; seed 2 was at 3
overused wires after 120. Seed 1, routed:

| Clock | Target MHz | Achieved MHz | Worst path |
|---|---|---|---|
| core_clk | 75 | 64.4 | record buffer full flag, normalizer advance (1,700 loads), finder output queue ready, clear of the finder's sums register: 15.5 ns, 12.6 of it routing |
| memory_clk | 100 | 80.5 | block FIFO read-side reset, SDRAM command logic, CAS register beside its pin: 12.4 ns, 10.5 routing |
| tx_clk | 125 | 96.7 | register crossing acknowledge to the Ethernet builder's enables: 8.6 ns of routing |
| link_clk, worst of 8 | 120 | 110.6 | link reset synchronizer to the clock-toggle register |
| rgmii_rxc | 125 | 146.5 | |
| control_clk | 50 | 91.1 | |

No hold violation was reported. Every limiting path is mostly wire between
cells that the placer spread apart, and the core path runs through the
ready chain from a record buffer through its normalizer into a finder, so the
next changes are a registered ready between finder and normalizer (cheaper
than the 212-bit slice above) and keeping each unit together.

## Unchecked

- The calibration image was routed on one seed only.
- Hold rests on nextpnr's own analysis with its single delay model.
- The placement picture of physics comes from the placed netlist of seed 1
  of 879c881, that of calibration from the routed run on 89e4c1e.
- The unit colours come from cell names, so a few cells of one unit are
  drawn in another's colour.
