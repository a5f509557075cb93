# SDRAM buffer timing, memory domain

The reduced image (runs/full_image_pnr.md) routed memory_clk at 80.5 MHz
against 100 MHz. Its worst path ran from the block FIFO's read-side reset
through the command logic into the CAS register, which the placer had put
beside its pin: 12.4 ns, 10.5 ns of it routing. Out of context the buffer
had just met 133 MHz on one seed and missed it on the other, with the block
FIFO's EBR output (5.05 ns clock to output) through the last-word flag into
the enable of the published write pointer.

## Changes

- Pin registers. Command, bank, address, mask, write data and output enable
  leave a command register and pass one more register (`sd_*`) that only the
  I/O ring's output cells load. Read data passes a register (`read_word`)
  before the return FIFO. The capture schedule adds both clocks, so
  `READ_LATENCY` still counts from `sd_*` and the top level keeps 7.
- Start decision on registers. The ACTIVATE spacing compares, the gap after
  REFRESH or MODE, the phase and the initialisation wait became flags that
  equal their compares, and initialisation commands pass their own register.
  Before this, the start decision and the command and address inputs were
  seven to eight LUT levels deep (139.5 / 129.2 MHz after the pin registers
  alone).
- Write data phase on registers. A mask of the wanted words is loaded a clock
  before the WRITE, so the FIFO pop, the mask and the data register read
  registers only. The EBR output goes straight into registers and the block
  end is published a clock later.
- Acknowledge check in two stages, skipped twice after each update. The free
  space is taken from the registered ring fill.
- Reset copies. The write and read engines use registered copies of the
  core-side and eth_tx-side resets (`reset_copy`) instead of the synchronizer
  outputs, which synthesis merges with the FIFO read-side resets.
- I/O ring. Every DQ pin has its own output-enable register on the capture
  clock (32 instead of one register driving 32 pins).

## Out of context

```
flow/ooc.sh sdram_buffer 133 "1 2" build/sdram/ooc_before \
  rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/common/async_fifo.sv \
  rtl/sdram/value_handshake.sv rtl/sdram/sdram_buffer.sv
flow/ooc.sh sdram_buffer 133 "1 2" build/sdram/ooc_step3 \
  rtl/common/reset_sync.sv rtl/common/reset_copy.sv rtl/common/sync_bits.sv \
  rtl/common/async_fifo.sv rtl/sdram/value_handshake.sv rtl/sdram/sdram_buffer.sv
```

The first ran on 5740750, the second on ee71f4e. Routed `Max frequency`
lines of `pnr_<seed>.log`, seeds 1 / 2, MHz, and cells from `stat.txt`:

| Step | sdram_clk | core_clk | tx_clk | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|---|---|
| before | 131.6 / 133.4 | 182.0 / 166.0 | 183.0 / 203.4 | 590 | 238 | 1,068 | 2 |
| pin and read data registers, reset copies | 139.5 / 129.2 | 157.0 / 170.0 | 189.1 / 171.4 | 620 | 238 | 1,181 | 2 |
| start terms and write data phase on registers | 143.0 / 141.0 | 185.9 / 176.2 | 193.1 / 185.6 | 600 | 238 | 1,194 | 2 |
| acknowledge check in two stages, wait flag | 152.1 / 157.5 | 175.5 / 184.4 | 205.8 / 204.6 | 592 | 226 | 1,247 | 2 |

```
seed 1: Info: Max frequency for clock 'sdram_clk': 152.09 MHz (PASS at 133.00 MHz)
seed 2: Info: Max frequency for clock 'sdram_clk': 157.46 MHz (PASS at 133.00 MHz)
```

The worst path of both seeds is now inside the burst choice: the registered
count of available words, the compare that sizes the next write burst, and
the 24-bit add of the next write address (6.57 ns and 6.35 ns, about half of
it routing). It starts and ends on registers of the controller and touches
no pin, FIFO output or reset. The crossings report 1.1 to 1.6 ns between
clocks, as before. The unit grew by 179 flip-flops, of which 55 are the pin
registers and 32 the read data register.

The second row shows why the pin registers alone were not enough out of
context: with the pins gone from the path, the command cone itself (phase,
spacing compares, start, command and address multiplexers) became the limit.

## Fan-out in the memory domain

A count over the synthesized netlist after the change: the sdram reset (699
loads) and the merged eth_tx-side synchronizer (157 loads) drive only
asynchronous resets. The largest logic nets are the burst start (55 loads,
two LUT levels from registers), the read-request load enable (37, one level)
and the data-phase flags (38 and 39, registers). No net with a large fan-out
sits behind a deep cone.

## Tests

| Run | Result |
|---|---|
| `tb/sdram/run.sh` | all six runs pass, rates unchanged (2.40 / 0.61 Gb/s, 3.18 Gb/s writes alone, 3.0 Gb/s reads alone) |
| `tb/models/run_sdram_test.sh` | pass, every planted fault caught |
| `tb/builder/run.sh` | pass, ring included |
| I/O ring testbench (`tb/control/run.sh`, its Icarus part) | pass, round trip 5.0 ns |
| `make lint` | clean |
| `JOBS=2 tb/top/regress.sh ci` on ee71f4e | 27 of 27 pass (resets of every domain included), about 9 minutes |
| `make build/synth/physics/pack.ok` on ee71f4e | packs and fits: 68,108 logic cells (81%), 53,065 FFs, 156 EBRs |

The `resets` scenario of `tb/sdram/run.sh` failed once on the new timing:
`buffer holds acknowledge 3849 after the reset, sender had 3914`. The sender
had raised its acknowledge 19 ns before the eth_tx reset, so it was still in
the handshake and was lost with it. That is the documented behaviour, and the
old timing had simply not hit it. The testbench sender now accepts any kept
pointer between the buffer's own one at the reset and its last acknowledge,
restarts from `ack_held` as the real sender does, and fails if the buffer
does not take the restarted pointer. With a buffer that moves its kept
pointer during the reset, the check fails
(`buffer holds acknowledge 16777112 after the reset, sender had 3914`). A
return delay one clock short fails `basic` with `bad block header 00000000`.

The pin sequence of the `basic` scenario was compared once with that of
5740750 (a one-off script, not part of the testbench). Initialisation is
identical and starts two clocks later. From the first ACTIVATE on, the first 1,170
commands and write words are identical and come one clock later. After that
the sender's requests arrive at other times, because read data returns two
clocks later, and the traces part.

## Not checked

- No place and route of the whole image was run, so the effect on the
  80.5 MHz of the reduced image is not measured.
- Hold is not reported by these runs.
- The eth_tx side was timed at 133 MHz with the rest, not at a third above
  its 125 MHz clock. It reached 205.8 / 204.6 MHz.

## Relay stage along the pin row

The routed calibration image of 39de61a (seed 1) reached 75.1 MHz on
memory_clk, on a path between buffer registers 62 tiles apart on the top
edge (runs/full_image_pnr.md). The buffer RTL of a7d9cdf is the same, so we
synthesized its calibration image and placed it twice with the placement
step of `flow/pnr.sh` (static placer, `--no-tmdriv`, `--no-route`, seeds 1
and 2 side by side):

```
make BUILD=build build/synth/calibration/tpc_top.json
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --router router1 --no-tmdriv \
  --seed $seed --json build/synth/calibration/tpc_top.json --lpf constraints/tpc_top.lpf \
  --no-route --write placed_$seed.json --log place_$seed.log --quiet
```

In the placed netlist the command and address pins sit
at x 6 to 54 (median 18), the mask pins at x 56 to 58 and the data pins at
x 76 to 119. On seed 2 the command register went to x 18 to 36, next to the
command pins, the write data register to x 91 to 100 and the rest of the
buffer spread over x 14 to 120, the split seen in the routed run. On seed 1
the controller sat at x 59 to 74 with the pin registers beside it, 46 to 55
tiles from their pins.

The single pin register let the command register and the logic in front of
it follow the pins. ac5cb90 adds a relay register between the command
register and the pin registers (`relay_*`, all 55 bits) and one between
`sd_dq_in` and `read_word` (`read_relay`), so every path between the
controller and a pin is a chain of plain register-to-register wires. The
capture schedule counts the two clocks (`RETURN_DELAY` is
`READ_LATENCY + 4`). Commands and write data reach the SDRAM a clock later
with unchanged spacing, `READ_LATENCY` keeps its meaning and the top level
keeps 7. The pin sequence was not compared with the old one.

Estimates after placement (`Max frequency` lines of the placement logs,
placement delays only) and the buffer alone, routed at 133 MHz as above:

| Tree | Calibration memory_clk, placed, seeds 1 / 2 | Longest pin-register wire, tiles | Buffer alone sdram_clk, seeds 1 / 2 | Buffer alone FF |
|---|---|---|---|---|
| a7d9cdf | 88.9 / 75.5 (104.1 on a second run of seed 1) | 55 / 26 (58) | 152.1 / 157.5 | 1,247 |
| ac5cb90 | 93.9 / 92.5 | 51 / 55 | 163.4 / 158.9 | 1,332 |

```
a7d9cdf seed 2: Info: Max frequency for clock '$glbnet$memory_clk': 75.48 MHz (FAIL at 100.00 MHz)
ac5cb90 seed 2: Info: Max frequency for clock '$glbnet$memory_clk': 92.54 MHz (FAIL at 100.00 MHz)
```

The second run of seed 1 on a7d9cdf used the same netlist and options with
`--report` added and gave another placement (final wirelength 661,021
against 688,241), so the static placer does not repeat a seed exactly, and
two seeds say little about a difference of a few MHz. In both placements of ac5cb90
the command register stayed with the controller (median x 67 and 63), but
the relays and the pin registers stayed with it too, so the last wire to a
pin is still up to 51 and 55 tiles long. It carries no logic.
Placed alone, the buffer's worst sdram paths are the block FIFO's EBR output
into the write data register (seed 1, 6.13 ns, 5.05 of it the EBR) and the
burst choice (seed 2, 6.29 ns).

nextpnr prints no path after a placement-only run, and `--report` stays
empty there, so the placed paths were looked at with a one-off script (not
part of the flow) that walks the placed netlist with a distance estimate
modelled on nextpnr's for the ECP5. On a7d9cdf seed 2 the worst path ran
from the reset of the acknowledge crossing at x 18 through up to 12 LUTs of
the return FIFO into its published pointer at x 102 to 104, across the row.
On seed 1 it was the start decision into the command address (six LUT
levels, inside the controller). On ac5cb90 the worst paths are in the
acknowledge crossing (`cross_ack`), whose destination register is loaded
through one LUT from `acknowledge` and was spread over 50 tiles (seed 1)
and 90 tiles (seed 2), and on seed 2 also in the start decision into the
command register (x 73 to 45, five LUT levels).

We then tried a register on the acknowledge value where it enters the
controller (`ack_candidate` loaded from `ack_in_sdram`, a clock more of
latency), so that the crossing's destination register feeds one wire per
bit instead of three compares. `tb/sdram` passed with it. Placed the same
way, the calibration image estimated memory_clk at 87.8 and 91.3 MHz on
seeds 1 and 2, no better than ac5cb90, so the change was not committed.

Tests on ac5cb90: `tb/sdram/run.sh` passes all six runs (2.40 / 0.61 Gb/s,
3.18 Gb/s writes alone, 2.98 Gb/s reads alone), `tb/builder/run.sh` passes
with the ring, `tb/models/run_sdram_test.sh` passes with every planted fault
caught, `make lint` is clean and `JOBS=3 tb/top/regress.sh ci` passes 27 of
27 runs in 366 s (resets of every domain included). The calibration
netlist of ac5cb90 packs and fits (`nextpnr-ecp5 --pack-only` and
`flow/pack_check.py`): 70,673 logic cells (84%), 55,579 FFs, 204 EBRs. With `RETURN_DELAY` one clock short, every
`tb/sdram` scenario fails (`block 0 word 4 reads 24230c5a, expected
17af06f2`).

Not run: the full route of either image, so the routed memory_clk after the
change is not known, and the physics image was neither synthesized nor
placed. Nothing in the RTL or the flow places the pin registers beside their
pins. The enable net of `sd_dq_oe` into the 32
output-enable registers of the I/O ring still spans about 40 tiles on the
capture clock.

## Return FIFO read side on registers

On the routed physics image of 39de61a the transmit clock was held by the
read side of `return_fifo` (runs/full_image_pnr.md). The FIFO's fetch term,
built from the pointer compare, `rvalid` and the sender's `rd_ready`, drove
the block RAM's read enable, and the placer had put the RAM 36 tiles from
that logic (10.88 ns, 8.87 ns of it routing, on seed 1). The read-side reset
was part of the same term, and the RAM's unregistered output (5.05 ns clock
to output) went on as `rd_data` into the record sender.

`async_fifo` now drives the RAM's read address (`fetch_ptr`) and read
enable (`ram_enable`) from registers. The enable is set while the word at
the fetch address has crossed, a compare of the crossed Gray pointer with
the Gray code of the next fetch address, taken a clock ahead. The RAM word
goes straight into one of two slot registers,
and `rdata` is a two-way choice between them. A word is fetched only when a
slot will be free as it arrives, so a reader that pops on every clock still
gets a word on every clock. The pointer sent to the write side still counts
words popped or at the output, so `wfill` and `rfill` keep their meaning and
the return FIFO's room check is unchanged. A word now reaches `rvalid` one
read clock later. The change applies to every user of `async_fifo` (the
block, request and return FIFOs here, the elastic FIFOs and the Ethernet
receive FIFO).

The first version (70d6d5f, in 5d6d1ec) tied the enable high. The RAM then
read the word being written whenever the FIFO was empty. That word was
never used, but we would rather not depend on what a colliding read does to
the block RAM, so 109f810 gates the read. Fetches happen on the same clocks
in both versions.

Same command as the second one above with seeds "1 2 3". Seeds 1 and 2 of
a7d9cdf give the figures of the last step above. Routed `Max frequency`,
MHz, and cells from `stat.txt`:

| Version | sdram_clk | core_clk | tx_clk | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|---|---|
| a7d9cdf | 152.1 / 157.5 / 148.2 | 175.5 / 184.4 / 196.7 | 205.8 / 204.6 / 197.8 | 592 | 226 | 1,247 | 2 |
| 5d6d1ec, enable tied high | 165.0 / 146.1 / 155.2 | 192.8 / 188.4 / 187.9 | 162.4 / 163.1 / 163.6 | 725 | 239 | 1,489 | 2 |
| 109f810, registered enable | 162.2 / 155.8 / 154.5 | 204.3 / 192.3 / 194.3 | 164.7 / 167.1 / 166.8 | 768 | 249 | 1,527 | 2 |

The transmit figure went down because out of context the return FIFO's RAM
output used to end at the `rd_data` port, which nothing times, while it now
ends at a slot register. On every seed of both versions the transmit path
is the block RAM's clock-to-output and one hop of wire, the shortest path a
block RAM read can have with the output register off (109f810, seed 1):

```
Info:   clk-to-q  5.05  5.05 Source return_fifo.mem.0.0.DOB3
Info:      setup  0.00  6.07 Source return_fifo.slot_one.M
Info: 5.05 ns logic, 1.03 ns routing
```

A third above 125 MHz is 166.7 MHz, which 109f810 reaches on seeds 2 and 3
and misses on seed 1 (164.7 MHz) by the length of that one wire. The block
FIFO's read into its slots sets the memory clock of seed 2 (6.42 ns), and
seeds 1 and 3 are held by the burst choice, as before. In the full image
the 8 ns period leaves about 2.9 ns for the wire from the RAM to its slots,
against the 8.87 ns of routing that the enable path had on 39de61a. The
unit grew by 280 flip-flops, 196 of them the slots of the three FIFOs.

Both versions give the same testbench results:

| Run | Result on 5d6d1ec and 109f810 |
|---|---|
| `tb/sdram/run.sh` | all six runs pass. Rates, a7d9cdf then the new versions: writes and reads 2.400 / 0.607 and 2.399 / 0.603 Gb/s, reads alone 3.008 and 2.988 Gb/s, reads alone with the fast core 2.978 and 2.967 Gb/s |
| `tb/builder/run.sh` | pass, ring included (59,333 busy cycles against 59,195) |
| `tb/eth/run.sh` | 447 passed, 0 failed (448 on a7d9cdf, where the run sent two more datagrams) |
| `tb/eth/xcheck.sh` | pass |
| `tb/top/regress.sh ci` | 27 of 27 pass on 5d6d1ec (`JOBS=2`, about 8 minutes) |

The read rates are up to 0.7% lower. We take this to be the extra clock
that each read request now spends in the request FIFO and each word in the
return FIFO, and did not trace it further. A datagram's read is at most 364
words, and the record stream is limited by Ethernet, not by these rates.

Not run: the routed images, so the 36-tile case itself is not measured
here. The eth_tx side was again timed at 133 MHz with the rest. Hold is not
reported by these runs.

## RAM enable compares side by side

The routed physics image of 89e4c1e (seed 2) was limited on memory_clk by
`block_fifo.ram_enable` at 9.95 ns of 10. The path ran from the buffer's
data-phase registers through the block FIFO's pop (`block_pop`, 2.69 ns of
wire), its fetch term and four LUTs of the compare
`write_gray_in_r != (fetch ? fetch_gray_ahead : fetch_gray)`. The return
FIFO had the same cone on tx_clk (8.47 ns), with the record sender's ready
at its head.

`async_fifo` now forms both compares from registers (`crossed_here` with
`fetch_gray`, `crossed_ahead` with `fetch_gray_ahead`) and the fetch only
picks one. Yosys's opt_share merges two compares that share an input and
feed one multiplexer back into a single compare behind the multiplexer, and
it did so on the first try, so both wires carry a keep attribute. Counted on
the Yosys netlist of the buffer, the reader's ready is now 3 LUT levels from
the return FIFO's `ram_enable` instead of 6, and the buffer's data-phase
flag 4 instead of 6 from the block FIFO's. The FIFO behaves exactly as
before: a trace of the buffer's eth_tx side, SDRAM pins and core side,
sampled on every clock, is identical on f76b156 and 4a418a4 in the `basic`,
`resets` and `rate` scenarios (a one-off harness, not part of the
testbench). The change applies to every `async_fifo`.

Same command as above with seeds "1 2 3", on f76b156 into
`build/ooc_before/sdram` and on 3fd1255 into `build/ooc_after/sdram` (the
buffer's sources there are those of 4a418a4). Both used the ooc.sh of
e6aa181, which only adds the detailed timing report:

```
flow/ooc.sh sdram_buffer 133 "1 2 3" build/ooc_after/sdram \
  rtl/common/reset_sync.sv rtl/common/reset_copy.sv rtl/common/sync_bits.sv \
  rtl/common/async_fifo.sv rtl/sdram/value_handshake.sv rtl/sdram/sdram_buffer.sv
```

| Seeds 1 / 2 / 3 | f76b156 | 3fd1255 |
|---|---|---|
| sdram_clk | 158.23 / 157.13 / 158.78 MHz | 151.65 / 156.27 / 155.04 MHz |
| core_clk | 177.75 / 175.10 / 178.09 MHz | 183.79 / 178.41 / 174.92 MHz |
| tx_clk | 165.40 / 165.73 / 163.56 MHz | 166.36 / 166.83 / 159.97 MHz |
| block FIFO `ram_enable` | 5.22 / 5.51 / 5.92 ns | 4.80 / 5.35 / 4.93 ns |
| return FIFO `ram_enable` | 5.00 / 4.89 / 4.73 ns | 4.81 / 4.55 / 4.49 ns |
| LUT4 / CCU2C / FF (Yosys) | 767 / 249 / 1,612 | 766 / 249 / 1,612 |

| Seed | Worst sdram_clk path, f76b156 | Worst sdram_clk path, 3fd1255 |
|---|---|---|
| 1 | burst choice into the next bank, 6.32 ns (3.09 ns routing) | burst choice, 6.59 ns (3.43 ns routing) |
| 2 | burst choice, 6.36 ns (3.13 ns) | block FIFO RAM to its slot, 6.40 ns (1.35 ns) |
| 3 | block FIFO RAM to its slot, 6.30 ns (1.25 ns) | burst choice, 6.45 ns (3.22 ns) |

On tx_clk every seed ends on the return FIFO's RAM read into a slot, 6.05 /
6.03 / 6.11 ns before and 6.01 / 5.99 / 6.25 ns after. The enables are no
longer near the limit on any seed, and the memory clock is held by the burst
choice, which this change does not touch, so its loss of 1 to 7 MHz is
placement. Out of context the buffer's `rd_ready` is an input port, so the
return FIFO path of the full image, which starts in the record sender, is
not timed here at all.

Tests on 4a418a4: `tb/common/run.sh` passes (async_fifo included),
`tb/sdram/run.sh` passes all six runs with the rates of f76b156 (writes and
reads 2.401 / 0.603 Gb/s, writes alone 2.369 Gb/s, reads alone 2.964 Gb/s,
with the fast core 3.177, 3.179 and 2.940 Gb/s), `tb/builder/run.sh` passes
with the ring (59,340 busy cycles, as before), `tb/link/run.sh`,
`tb/eth/run.sh` (449 passed) and `make lint` pass, and on 3fd1255
`JOBS=3 tb/top/regress.sh ci` passes 27 of 27 runs. With the multiplexer's
inputs swapped in a copy, the async_fifo testbench fails
(`read 02d, but no committed word is waiting`).

Not run: the full image, so neither the 9.95 ns nor the 8.47 ns path is
measured after the change. Hold is not reported by these runs.

## Register window (7803b00)

The buffer manager's register window (`buffer_registers`) was added inside
`sdram_buffer`. It takes `phase_ready`, `write_published`, `ack_pointer`,
the request taken from the request FIFO, `popped` with `popped_last` and the
wait condition into registers of its own, and drives nothing back, so the
controller only gains a load on each of these nets. Out of context its
`reg_*` ports are top-level ports, so none of it is optimized away. The
base is 29f63cd (the buffer's sources are those of 4a418a4):

```
flow/ooc.sh sdram_buffer 133 "1 2 3" build/ooc_after \
  rtl/common/reset_sync.sv rtl/common/reset_copy.sv rtl/common/sync_bits.sv \
  rtl/common/async_fifo.sv rtl/sdram/value_handshake.sv \
  rtl/sdram/buffer_registers.sv rtl/sdram/sdram_buffer.sv
```

The same command ran with seeds "4 5 6", and with the base's file list on
29f63cd. Routed `Max frequency`, MHz, and cells from `stat.txt`:

| Version | sdram_clk, seeds 1 to 6 | core_clk, seeds 1 to 3 | tx_clk, seeds 1 to 3 | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|---|---|
| 29f63cd | 151.7 / 156.3 / 155.0 / 146.1 / 149.3 / 160.8 | 183.8 / 178.4 / 174.9 | 166.4 / 166.8 / 160.0 | 766 | 249 | 1,612 | 2 |
| 7803b00 | 156.2 / 148.4 / 156.3 / 153.0 / 148.4 / 152.1 | 179.8 / 188.1 / 188.9 | 165.8 / 165.2 / 161.0 | 1,253 | 388 | 2,039 | 2 |

The window adds 487 LUT4, 139 CCU2C and 427 flip-flops. Alone
(`flow/ooc.sh buffer_registers 133 "1"`) it has 489 LUT4, 139 CCU2C and
423 flip-flops and reaches 201.8 MHz on a path of five LUTs (4.95 ns, 1.50
ns of it logic). On every seed of both versions the memory clock ends on a path
that was there before: the burst choice (the compare of `available_q`
through `write_words_now` into the next write address, 3.17 to 3.23 ns of
logic on both versions) or the block FIFO's RAM into its slots (5.05 ns
clock to output). No window register appears on a worst path, so we take
the spread of 146 to 161 MHz to be placement.

Tests on 7803b00: `make lint` passes, `tb/sdram/run.sh` passes all six runs
with the rates of 29f63cd (2.401 / 0.603, 2.369, 2.964, and 3.177, 3.179,
2.940 Gb/s), and `tb/builder/run.sh` passes with the ring (59,340 busy
cycles, as before), and `JOBS=3 tb/top/regress.sh ci` passes 27 of 27
runs. The window itself was checked with a testbench that is
not committed (pointers, fill and peak, a request end on either side of the
wrap, busy and wait times, the refused-trigger count across a memory reset,
the error answers, BUFFER_CLEAR). It fails on a copy with the wrap-bit
choice or the toggle's reference after reset removed.

Not run: synthesis, packing and routing of the images. The top level ties the window's request off, so
synthesis of the images removes it until the control unit is connected.

## Burst address beside the choice, and the sender's constant ready

The physics reference runs of 9fc30be missed memory_clk on seed 12 (98.99
MHz) and tx_clk on both seeds (113.93 and 120.35 MHz), each on a path of this
unit.

Memory clock. The burst choice compared `available_q` with the rest of the
group of eight, picked the word count and added it to the 24-bit write
address in the same clock:

```
Info:   clk-to-q  0.46  0.46 Source buffer.block_fill_..._TRELLIS_FF_Q.Q      (available_q)
Info:      logic  0.21  5.84 Source buffer.write_words_now_LUT4_Z.F
Info:      logic  0.38  9.98 Source buffer.ring_used_..._CCU2C_S1$CCU2_COMB1.F  (write_next)
Info: 3.40 ns logic, 6.70 ns routing
```

A burst runs either to the end of its group of eight or ends short of it,
and in the second case the offset plus the words stays below eight. The next
write and read addresses are therefore the next group (`write_address[23:3]
+ 1`, formed from the address register alone) or the same group with the
offset moved, and the choice only selects between them. `write_final`,
`read_final` and `read_left` are formed the same way. The logic is equivalent
and no cycle changes.

Transmit clock. The return FIFO's pointer enables (`read_ptr`, `read_gray`)
came from the record sender's `receiving` register through the FIFO's pop,
`slot_count_next` and `advance`, four LUT levels and two long wires:

```
Info:   clk-to-q  0.46  0.46 Source ethernet.sender.accept_one_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:    routing  2.62  8.78 Net buffer.return_fifo.advance (54,7) -> (91,2)
Info: 1.29 ns logic, 7.49 ns routing
```

The sender now drives `rd_ready` high (runs/eth_ooc.md), so after
flattening the FIFO's pop is its own `rvalid`. Counted on the Yosys netlist
of the buffer behind a wrapper that ties `rd_ready` high (the wrapper is a
measurement aid in the build folder, not committed), the enables of
`read_ptr` and `read_gray` sit two LUT levels after flip-flops of the FIFO,
against four behind the `rd_ready` port on the buffer alone. The buffer
itself is unchanged for this, and its own testbench still drives `rd_ready`.

Out of context, the command of the previous section, one seed per call, two
calls at a time. 2ce25e9 is the tree before, e5b262d the burst change:

| Seeds 1 / 2 / 3 | 2ce25e9 | e5b262d |
|---|---|---|
| sdram_clk | 148.26 / 163.72 / 157.01 MHz | 162.71 / 184.33 / 176.55 MHz |
| core_clk | 185.91 / 193.01 / 173.22 MHz | 189.25 / 182.05 / 188.82 MHz |
| tx_clk | 163.11 / 166.72 / 165.37 MHz | 165.59 / 164.74 / 166.75 MHz |

The memory clock of 2ce25e9 ends in the burst choice on seed 1 (6.74 ns,
3.23 ns of it logic). On e5b262d no seed ends there: seeds 1 and 3 end in the
register window's read value (`request_end` and `fill` into `read_value`,
6.15 and 5.66 ns) and seed 2 in the return FIFO's write pointer into the
acknowledge crossing's reset term (5.43 ns). Out of context `rd_ready` is a
port of the buffer, so the transmit figures do not contain the return FIFO
change.

Checks on e5b262d: `tb/sdram/run.sh` passes all seven runs and every log is
identical to that of 2ce25e9 apart from the simulator's wall time (rates
2.399 / 0.608, 2.369, 2.964, and 3.177, 3.179, 2.940 Gb/s), and
`tb/builder/run.sh` gives the same output (59,407 busy cycles). A copy whose
full burst stays in its group (`{write_address[23:3], 3'b111}`) fails every
scenario. `JOBS=2 tb/top/regress.sh ci` on bac4326, which also holds the
sender's constant ready, passes all 51 results, the reset of each clock domain
in mid-traffic included, and `make lint` is clean there.

Not run: the routed images, so neither 10.10 ns nor 8.78 ns is measured
again, and the two wires of the transmit path remain as long as the
placement makes them. Hold is not reported by these runs.

## Write data staged at the FIFO, start decision a clock ahead

The routed physics images of round 9 (seeds 2 and 4) missed memory_clk at
96.97 and 97.3 MHz, and four of the six seeded reference runs missed it on
the same endpoint. The block FIFO's output slots sit with its RAM, away from
the data pins, while `dq_word` sits near them, so the slot multiplexer's
two LUTs were spread along three long wires:

```
Info:   clk-to-q  0.46 buffer.block_fifo.slot_TRELLIS_FF_Q_44
Info:    routing  3.73 -> buffer.block_fifo.rdata_LUT4_Z_10_D_LUT4_Z
Info:    routing  3.28 -> buffer.block_fifo.rdata_LUT4_Z_10
Info:    routing  2.43 -> buffer.dq_word_TRELLIS_FF_Q_28
```

The other late endpoints were the clock enables of the burst registers, up
to 10.27 ns. The start decision was three LUTs after registers (the bank and
spacing compares, the burst choice, the bus terms) and then drove about 140
enables, with 3.45 ns of wire to the read counters. The command address
input (10.01 ns) had the same start decision and the refresh priority in
front of its multiplexer. The block FIFO's `advance` enables (9.53 to 9.90
ns on reference seeds 41 and 44) start at the buffer's pop, which was formed
from `data_active` and `wanted[0]`.

We made these changes in 79402f2:

- The data phase, the wanted mask and the pop run a clock earlier, loaded
  with the ACTIVATE instead of a clock after it. The FIFO output goes into
  `staged_word` and `staged_mask`, which `dq_word` and `dq_mask` copy a
  clock later, so word 0 still leaves with the WRITE. The slot multiplexer
  ends on a register that can be placed beside the FIFO.
- The pop reads one register (`data_wanted`), loaded a clock ahead with the
  next value of `data_active && wanted[0]`. The last data clock is a
  register too (`data_last`).
- Every start term apart from the burst choice and the engine resets is
  registered a clock ahead in `write_allowed` and `read_allowed`, from the
  next values of the phase, gap, refresh and spacing flags and the bank
  compare. The refresh start is a register in the same way. A start is now
  one LUT after registers. The flags come in three copies (command and
  spacing, address and count, data phase), and a keep attribute on each
  copy's own block stops Yosys from merging them.
- Refresh and ACTIVATE no longer share one priority branch. A refresh
  needs a pending refresh and a burst start needs none, so the two never
  come in the same clock.

Simulation assertions compare every registered term with the compare that
it replaces, and `tb/sdram/run.sh` now builds with `--assert`. With the
prediction of `data_last` moved a clock early, every scenario stops on
`data phase flags differ from the data phase`. With the turnaround term of
`write_allowed` replaced by the bank term, every scenario stops on
`write_allowed differs from the start terms`. Dropping `!column_pipe[0]`
from the bus term passes everything, because the spacing flag is already
low within two clocks of a start, so that mutation is equivalent.

## Pin sequence and tests

The pins of the `basic`, `resets` and `rate` scenarios were recorded on every
clock on b4a58ef and 79402f2, using a one-off copy of the testbench that is
not committed. Commands, bank, address, mask and output enable are identical
on every clock in all three scenarios, and so is the write data of every
unmasked word. In `resets` one word differs. A core-side reset cuts a burst
at clock 10,313, and the earlier pop takes one more word of the cut block
before the FIFO is reset (mask 0 instead of F, 33,505 words on the bus
instead of 33,504). The block is written again from its start in both
versions.

| Run | Result on 79402f2 |
|---|---|
| `tb/sdram/run.sh` | all seven runs pass, rates equal to those of b4a58ef (2.399 / 0.608, 2.369, 2.964, and 3.177, 3.179, 2.940 Gb/s) |
| `tb/models/run_sdram_test.sh` | pass, every planted fault caught |
| `make lint` | clean |
| `JOBS=3 tb/top/regress.sh ci` | 51 of 51 results pass, the reset of every clock domain in mid-traffic and the reload chain included |
| `tb/builder/run.sh` | pass, ring included (59,407 busy cycles, as before) |
| `tb/top/rates.sh gigabit_full +rate_ethernet_with_links` | passes on both trees, SDRAM efficiency 96.71% on b4a58ef and 96.72% on 79402f2 |

The rate runs of both trees ran side by side (527 s each) and give the same
words and Ethernet figures. The buffer is counted busy while a burst is
chosen or its data phase runs, and the data phase now ends a clock earlier,
so the busy count fell by 123 clocks:

```
b4a58ef: RATE sdram: 368406 words written, 368406 read, 761902 busy of 2192596 clocks, efficiency 96.71%, 3.095 Gb/s; busiest 100 us: writes 1.531, reads 1.106, together 2.353 Gb/s
79402f2: RATE sdram: 368406 words written, 368406 read, 761779 busy of 2192596 clocks, efficiency 96.72%, 3.095 Gb/s; busiest 100 us: writes 1.531, reads 1.106, together 2.353 Gb/s
```

## Out of context

The same command on b4a58ef into `build/ooc_before` and on 79402f2 into
`build/ooc_after`, seeds side by side:

```
flow/ooc.sh sdram_buffer 133 "1 2 3" build/ooc_after \
  rtl/common/reset_sync.sv rtl/common/reset_copy.sv rtl/common/sync_bits.sv \
  rtl/common/ram_sdp_outreg.sv rtl/common/async_fifo.sv rtl/sdram/value_handshake.sv \
  rtl/sdram/buffer_registers.sv rtl/sdram/sdram_buffer.sv
```

`async_fifo` now instantiates `ram_sdp_outreg`, so that file joins the list.
Routed `Max frequency`, MHz, and cells from `stat.txt`:

| Seeds 1 / 2 / 3 | b4a58ef | 79402f2 |
|---|---|---|
| sdram_clk | 162.71 / 184.33 / 176.55 | 181.92 / 178.44 / 178.22 |
| core_clk | 189.25 / 182.05 / 188.82 | 178.51 / 187.51 / 193.31 |
| tx_clk | 165.59 / 164.74 / 166.75 | 160.67 / 166.81 / 163.75 |
| LUT4 / CCU2C / FF | 1,340 / 386 / 2,110 | 1,345 / 386 / 2,133 |

On b4a58ef the worst memory paths are in the register window (seeds 1 and
3, 6.15 and 5.66 ns) and the return FIFO's pointer into the acknowledge
crossing's reset (seed 2, 5.43 ns). On 79402f2 every seed ends in the burst
choice, in the compare of `available_q` that sizes the next write burst
(5.50 to 5.61 ns, six LUTs, which this change does not touch). Out of
context the unit is placed within a few tiles, so neither changed path was
critical before, and these figures show depth rather than the wires of the
full image. The core and transmit sides did not change. Their spread of 5
to 10 MHz is placement, and the transmit path is still the return FIFO's
RAM read into a slot.

Logic levels of the two paths, counted on the Yosys netlists of the runs
above (LUTs and carry cells after flip-flops, with a one-off script that is
not committed) and on the routed report of physics seed 4:

| Path | b4a58ef | 79402f2 |
|---|---|---|
| FIFO slot to the write data register | 2 LUTs (the slot multiplexer) into `dq_word`, long wires between | 2 LUTs into `staged_word`, none into `dq_word` |
| mask into `dq_mask` | 3 | 1 |
| start decision | 3 LUTs after registers in the routed path | 1 LUT |
| enables of the 34-load burst groups | 4 and 3 levels | 2 and 3 levels (the 3 also takes the block rewind) |
| command and command address inputs | 6 | 4 |
| block FIFO `advance` | 5 | 4 (the rest is inside `async_fifo`) |

The unit grew by 23 flip-flops and 5 LUTs. It gained `staged_word`, the
staged mask and drive, the flag copies, the refresh start and the two data
phase flags, and lost the column mask registers and the bank compares of the
burst choice.

## Not run

- The routed images, so the 10.6 to 10.8 ns path and the enable paths are
  not measured after the change.
- The longer rate case (`capacity_full`).
- Hold is not reported by these runs.
- `async_fifo` was not changed. The rest of the `advance` cone (the slot
  count and the pop) lies inside it.
