# Event builder and SDRAM buffer, out of context

Both units were placed and routed alone with the project script, two seeds side
by side, at a third above their clocks: the event builder at 100 MHz (core
75 MHz), the buffer at 133 MHz (SDRAM 100 MHz; its core and eth_tx sides are
timed at the same 133 MHz).

```
flow/ooc.sh event_builder 100 "1 2" build/builder/ooc_event_builder \
  rtl/common/tpc_pkg.sv rtl/common/sync_fifo.sv rtl/common/ram_sdp.sv \
  rtl/builder/builder_link.sv rtl/builder/event_builder.sv
flow/ooc.sh sdram_buffer 133 "1 2" build/sdram/ooc_sdram_buffer \
  rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/common/async_fifo.sv \
  rtl/sdram/value_handshake.sv rtl/sdram/sdram_buffer.sv
```

The script runs `yosys read_slang; synth_ecp5 -nowidelut` and then
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static`.
Figures below are the routed `Max frequency` lines of `pnr_<seed>.log` and the
cell counts of `stat.txt`.

## Event builder

The first version missed badly. Its queue arbiter was combinational from the
FIFO fill through a rotating priority search into the link state, about twenty
levels, and it kept per-event results and "written" bits in LUTs (a 256-entry
table behind a 16-to-1 multiplexer, and a 32 x 8 flag array). We moved the
results and trigger stamps into one EBR whose entries are cleared when a
trigger opens the slot, let each link report itself done with an event through
its expected number, and registered the grant. Then the long paths were, in
turn, the per-link timeout compare, the fragment-start compare (24-bit offset
to the expected number) and the EBR clock-to-output (5 ns) into the link
multiplexer. Each is now registered: a timeout match is dropped if the
expected number may have moved, a start is taken one cycle after its compare,
and the block buffer word is registered in the link.

| Step | Fmax seed 1 / 2 (MHz) | LUT4 | CCU2C | FF | EBR | DPR16X4 | MULT18 |
|---|---|---|---|---|---|---|---|
| first version | 49.0 / 50.0 | 9,165 | 1,358 | 3,721 | 16 | 197 | 2 |
| results in EBR, registered grant | 54.9 / 50.7 | 7,498 | 1,009 | 3,333 | 17 | 69 | 0 |
| record written from the stream, timeout match registered | 73.9 / 79.0 | 6,713 | 1,001 | 2,957 | 17 | 83 | 0 |
| summary no longer waits on later entries | 78.2 / 79.3 | 6,556 | 1,001 | 2,981 | 17 | 83 | 0 |
| start compare registered | 84.3 / 86.9 | 6,555 | 1,001 | 3,013 | 17 | 83 | 0 |
| buffer word registered in the link | 81.4 / 83.8 | 6,571 | 1,003 | 3,309 | 17 | 83 | 0 |
| arbiter chooses, then takes the entry a cycle later | 93.6 / 103.4 | 6,570 | 1,003 | 3,321 | 17 | 83 | 0 |
| area steps 1 to 3 (see below) | 88.0 / 91.1 | 5,500 | 936 | 3,213 | 17 | 54 | 0 |
| start wait registered | 91.1 / 86.6 | | | | | | |
| record limit flag registered, timeout history checked a cycle earlier | 97.7 / 91.6 | 5,456 | 944 | 3,229 | 17 | 54 | 0 |

The last run misses 100 MHz on both seeds and meets the 75 MHz core clock:

```
seed 1: ERROR: Max frequency for clock 'clk': 97.72 MHz (FAIL at 100.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk': 91.59 MHz (FAIL at 100.00 MHz)
```

The area cuts first cost timing (88.0 / 91.1 MHz), because the record-limit
compare and the longer timeout history sat in the item-taking decision. Both
are registered again: the limit flag is set when the record that reaches the
limit is written, and the timeout is checked against the older moves when it
arrives, so the decision sees one flag of each as before. The start wait
follows the trigger input through a register.

The critical path of both seeds stays inside one link: a state register, the
item-taking decision (exclusion, rejoin and timeout terms) and the
next-state logic of the same link, about 11 ns with half of it routing. The
next step is still to register the taking decision for records, which arrive
every third cycle anyway.

## Event builder area

The physics image does not fit the device, so the builder was cut with its
function, ports and outputs unchanged. Counts are from `yosys read_slang
--empty-blackboxes` with the ECP5 cell library and `synth_ecp5 -nowidelut
-top event_builder; stat`, one instance. The LUT4 equivalent counts a CCU2C
as two LUT4s. Step 1 was measured as one change.

| Step | LUT4 | CCU2C | LUT4 equivalent | FF | DPR16X4 | EBR |
|---|---|---|---|---|---|---|
| before | 6,570 | 1,003 | 8,576 | 3,321 | 83 | 17 |
| 1: read words ORed, links read at their own pointer, shared link multiplexer | 5,512 | 937 | 7,386 | 3,217 | 77 | 17 |
| 2: granted entry as an OR under the one-hot grant | 5,503 | 937 | 7,377 | 3,217 | 77 | 17 |
| 3: block queue and summary FIFO 16 deep | 5,500 | 936 | 7,372 | 3,213 | 54 | 17 |
| 4: start wait and record limit registered (timing) | 5,456 | 944 | 7,344 | 3,229 | 54 | 17 |

One link alone went from 521 LUT4 and 78 CCU2C to 419 and 70 in step 1.
Where the savings of step 1 come from:

* Each link clears its EBR output register unless it was read, so the
  builder ORs eight words instead of selecting one of eight (about four LUT4
  per bit).
* Blocks of one link leave in the order they were written, so a link reads
  its buffer at its own read pointer. The queue entry loses its 10-bit start
  address, and the per-link block start registers and the streamer's address
  counter go.
* The 24-bit compare of the timeout's event number in every link is replaced
  by a two-bit history of moves of the expected number, since the scan read
  that number three cycles before.
* The record limit is checked against the limit latched at the fragment start
  instead of counting a 15-bit register down.
* Result gating and the block count plus one are formed once after the grant
  instead of in all eight links.
* The busy reserve product shifts its addend and factor by one bit a step
  instead of shifting by the step number.
* A register read of a link's state borrows the timeout scan's 24-bit link
  multiplexer for one cycle instead of having its own.

Step 3 follows from the need. Eight links can close a block in the same
round and one summary can follow, so the queue holds 16 entries, and the
summary FIFO needs room for one summary of ten words. Neither depth can lose
data, because the arbiter waits for queue room and a summary starts only
with room for all its words.

Tried and dropped: holding the flags of a pending entry as two bits beside
the fragment's flags cost 71 LUT4 more, because the OR moved into the
entry path of every link.

The builder remains far above the 2,500 LUTs of the estimate. What is left
is mostly per-link logic (about 490 LUT4 equivalent each): the 3-to-1
multiplexer that writes a record's three words into the block buffer (64
LUT4 a link), the event-number adders and compares (start offset, expected
event, rejoin timer) and the block and fragment counters. The register
window with nine 32-bit counters takes about 800 LUT4 equivalent (measured
by tying the read data to zero). Writing the three record words into three
EBR lanes in one cycle would remove the write multiplexer for eight more
EBRs. It was not attempted in this pass.

## Event builder area, second pass

Neither image fitted the device, so the builder was cut again with its ports,
registers, outputs and rates unchanged. Figures are for one instance, from the
pack step:

```
yosys -p "read_slang --empty-blackboxes --top event_builder $(yosys-config --datdir)/ecp5/cells_bb.v \
  rtl/common/tpc_pkg.sv rtl/common/sync_fifo.sv rtl/common/ram_sdp.sv \
  rtl/builder/builder_link.sv rtl/builder/event_builder.sv; \
  synth_ecp5 -nowidelut -top event_builder -json build/builder/event_builder.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only \
  --json build/builder/event_builder.json --log build/builder/pack.log
```

| Step | TRELLIS_COMB | LUT4 | CCU2C | DPR16X4 | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| before | 8,166 | 5,456 | 944 | 54 | 3,229 | 17 | 0 |
| records from block index and count, pending flags in the fragment flags, no separate renumber input | 7,705 | 5,143 | 884 | 54 | 3,075 | 17 | 0 |
| next event and block index formed once at the grant, six-bit window compares | 7,117 | 4,883 | 750 | 54 | 3,075 | 17 | 0 |
| busy reserve product on a multiplier | 7,015 | 4,831 | 729 | 54 | 3,087 | 17 | 1 |
| one held trigger instead of a four-deep queue | 6,860 | 4,760 | 729 | 40 | 3,138 | 17 | 1 |
| granted event from six bits, six-bit open count | 6,807 | 4,687 | 735 | 40 | 3,138 | 17 | 1 |
| rejoin by a latched time stamp | 6,656 | 4,676 | 679 | 40 | 3,138 | 17 | 1 |
| fragment flags without the priority chain | 6,512 | 4,532 | 679 | 40 | 3,138 | 17 | 1 |
| cleared result entries read as excluded | 6,541 | 4,561 | 679 | 40 | 3,137 | 17 | 1 |
| last stream position, output credit, busy compares | 6,492 | 4,538 | 670 | 40 | 3,137 | 17 | 1 |
| one read pointer adder | 6,452 | 4,610 | 628 | 40 | 3,137 | 17 | 1 |
| summary entry without a zeroing multiplexer | 6,369 | 4,527 | 628 | 40 | 3,133 | 17 | 1 |
| header words zero outside the header | 6,271 | 4,439 | 625 | 40 | 3,133 | 17 | 1 |
| pending entry without the priority chain | 6,177 | 4,345 | 625 | 40 | 3,133 | 17 | 1 |
| link actions decoded once | 5,845 | 4,013 | 625 | 40 | 3,133 | 17 | 1 |

The builder now packs to 5,845 logic cells, 2,321 fewer than before. ABC
moves the LUT count by about 30 between runs of nearly the same source (the
step that reads cleared entries as excluded removes logic and still counts
29 more), so single steps below that are not significant. One link went from
394 LUT4 and 70 CCU2C to 260 and 32 in a run that keeps the hierarchy.

Where the savings come from:

* The link's main process was one if-else chain (exclusion, rejoin, timeout,
  taken item, full block), so every register carried the priority of all
  branches. The actions exclude each other anyway (a taken item, a timeout
  and an exclusion need no pending entry and no record under way, rejoin and
  timeout need different modes), so they are decoded once and each register
  is loaded from its own conditions. The fragment flags, the pending entry
  and then the rest of the link went this way, about 570 cells in all.
* A fragment's records are 64 times the block index plus the block count,
  because every block but the last is full, so the 16-bit record counter and
  its path through the grant are gone, and the limit compares the index and
  count with the latched limit.
* A pending entry's flags are the fragment flags, which cannot change while
  the entry waits, so the 16-bit pending copy is gone.
* Only the granted link advances its expected event and block index, so both
  adders sit once behind the grant. The granted link's event is rebuilt from
  six bits and the oldest open event, and only the link being streamed moves
  its read pointer, so one adder serves all read pointers.
* An active link expects an event from the oldest open one to next_event,
  at most 32 apart, and a link with a block or result waiting expects an
  open event, so the open test, the summary's finished test, the timeout
  scan and the open count compare six bits. The testbench now checks that
  window every cycle.
* The rejoin count was a 16-bit down counter in every link. Each link now
  latches `now` plus the rejoin time while it is out and rejoins when `now`
  meets it, which happens exactly once because `now` counts in steps of one.
  The result is held while the link stays included, so rejoin happens in the
  same cycle as before.
* The busy reserve uses f S = 8 f (X + 1) + 2 f with S = 8 X + 10. One
  multiplier forms f (X + 1) from the values latched at the start of a round,
  2 f shares no bit with the in-flight words, and the result still changes
  every 11 cycles, reading all ones and then 9,216 after a reset.
* The trigger unit sends at most one trigger per 26 control clocks (39 core
  clocks) and entering one takes ten, so a held record beside the one being
  entered replaces the four-deep queue (14 DPR16X4).
* The summary's queue entry needs no zeroing, because no link holds the
  grant while the summary does. The header words are zero past the second
  word, which removes the separate gate on the stream data.
* Cleared result entries hold the excluded word, so a summary word is the
  table word with its link inserted.
* The output credit stops issue at five words in the output FIFO instead of
  adding the two words in flight. The FIFO still cannot overflow, and at
  full rate it holds one word, so the output rate is unchanged.

Three corner cases behave differently. A link that rejoins in the cycle of a
renumbering trigger now expects the renumbered event, as any other rejoin
during a trigger's entry does, where before it kept the stale next event.
More than two triggers in flight at once are counted as trigger errors, which
the trigger unit's message length rules out. A link that still holds its
mismatch entry when a renumbering trigger is entered keeps its old event, as
before, and if that event equals the new one in its low six bits the summary
waits a few cycles more, until the entry is granted and the link turns silent.

The unit testbench passes with the same rejoin, block, record and rate
figures as before (`rejoin: link 3 booked again from event 143`,
`2.57 records per core cycle` burst, `0.341` sustained), and all 27 runs of
the CI list of `tb/top/regress.sh` pass in both images. The full-size list
was not run.

The new window check in `tb/builder/tb_event_builder.sv` was run once on a
planted fault (the granted link advanced by two) and failed as it should:

```
1233000 ERROR link 5 expects event 2 outside the window 0 to 1
FAIL normal
```

Out of context, with the same script and seeds as above:

```
flow/ooc.sh event_builder 100 "1 2" build/builder/ooc_event_builder \
  rtl/common/tpc_pkg.sv rtl/common/sync_fifo.sv rtl/common/ram_sdp.sv \
  rtl/builder/builder_link.sv rtl/builder/event_builder.sv
seed 1: ERROR: Max frequency for clock 'clk': 97.20 MHz (FAIL at 100.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 103.70 MHz (PASS at 100.00 MHz)
```

| Version | Fmax seed 1 / 2 (MHz) | Slower seed |
|---|---|---|
| before this pass | 97.7 / 91.6 | 91.6 |
| after | 97.2 / 103.7 | 97.2 |

Seed 1 is 0.5 MHz below its earlier figure and seed 2 now meets 100 MHz. The
seed 1 path still runs through a link's item-taking decision (10.3 ns, 8.0 ns
of it routing), and the seed 2 path goes from the oldest event through the
open count and the summary start back into the oldest event (9.6 ns).

## Event builder boundary registers

In the reduced image that routes, the builder sits far from the eight pair
buffers that feed it and from the block FIFO of the buffer manager, and its
links spread out around their block buffer EBRs. Out of context none of this
shows, because ports are not timed. We therefore put a register on every
path that crosses the builder's boundary and cut the cones inside that fanned
out to many loads, with every port, rate and register map unchanged.

| Boundary | Before | Now | Cost |
|---|---|---|---|
| `rec_valid`, `rec_kind`, `rec_data` | straight into the taking decision and the block buffer write data | one input register per link, loaded whenever `rec_ready` is high | 99 FF per link |
| `rec_ready` | the taking decision itself, into the pair buffer's read logic | a register in each link | 1 FF per link |
| `trigger_valid`, `link_included`, `free_words` | into the table arbiter, the exclusion and the busy compare | registered on entry | 33 FF |
| `reg_req`, `reg_addr[7:0]`, `reg_write`, `reg_wdata` | into the read multiplexer, the scan multiplexer and the register writes | registered on entry | 42 FF |
| `blk_valid`, `blk_data`, `blk_last` | the output FIFO's LUT RAM read | an output register, and `blk_ready` only reaches its enable and the FIFO read pointer | 34 FF |
| `link_flush`, `reserve_busy`, `reg_ack`, `reg_rdata`, `reg_error` | registers already | unchanged | |

A `rec_ready` that waited for the item to leave would cost a cycle per
record. The link raises it a cycle ahead when the item it holds is sure to
leave, which is the third word of a record or an item committed in the cycle
before (see below), so records still arrive every third cycle and other items
every second, the pair buffer's own rate for one link. A two-entry buffer
would cost about twice the flip-flops and 100 LUT4 a link and is not needed.
The input register's data bits load on `rec_ready` alone, so `rec_valid`
drives no enable.

Two boundary changes are visible. The register slave acknowledges two core
cycles after the request instead of one, which the register crossing waits
for anyway. The trigger record (`trigger_event`, `trigger_time`) is still
sampled directly, now a cycle after its pulse, which the control unit allows
because it holds the record for a whole trigger message. Exclusion, rejoin,
the busy compare and a trigger's entry each happen one cycle later.

Inside the builder, in the order they were taken:

* The granted link's entry is taken into a register in its grant cycle. The
  queue entry, the table result and the link's next event and block index are
  formed from it a cycle later, and the link applies them two cycles after
  the grant and asks for no grant until then. An entry now reaches the queue
  fill four cycles after its choice, so the registered bound of 11 entries
  still leaves room for the four unseen choices and the one being made.
* The granted event is rebuilt from its six low bits and the oldest event's
  upper bits, plus one where the low bits wrapped, instead of a 24-bit sum.
* The timeout scan registers the expected event it reads before the open test
  and the time stamp read, and a link checks four cycles of moves instead of
  three before it applies a timeout. A LINK_STATE read chooses the scanned
  link from the request inputs (two gates ahead of a 3-bit register).
* The trigger decision is registered. It is checked in the first cycle a
  queued trigger finds the table free and taken in the next. The check cannot
  turn false in between, because without a trigger being entered the next
  event holds and the slots in use can only fall.
* `renumber`, the rejoin deadline, the summary start, the slot count of the
  busy compare, the output credit (one word more margin) and the block buffer
  read enables come from registers.
* In each link, fragment starts, fragment ends and discarded records are
  committed in one cycle and taken in the next. Exclusion, rejoin and timeout
  wait for a committed item, and a timeout that meets one is offered again by
  the scan eight cycles later. A start is compared and classified in its
  commit cycle, as before in its check cycle.
* A booked link is always active, so the fragment state alone tells a booked
  fragment, and only an exclusion or a timeout can stop a record's first
  word. A block count never passes 64, so its top bit marks a full block.

```
flow/ooc.sh event_builder 100 "1 2" build/builder/ooc_step10 \
  rtl/common/tpc_pkg.sv rtl/common/sync_fifo.sv rtl/common/ram_sdp.sv rtl/common/reset_copy.sv \
  rtl/builder/builder_link.sv rtl/builder/event_builder.sv
seed 1: Info: Max frequency for clock 'clk': 120.70 MHz (PASS at 100.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 119.25 MHz (PASS at 100.00 MHz)
```

The builder now needs `rtl/common/reset_copy.sv`, which the earlier commands
above do not list. Figures are the routed `Max frequency` lines and the
`stat.txt` and packer counts of seed 1.

| Step | Fmax seed 1 / 2 (MHz) | LUT4 | CCU2C | FF | TRELLIS_COMB |
|---|---|---|---|---|---|
| before (commit 5740750, run again) | 101.7 / 102.8 | 3,686 | 625 | 2,534 | 5,518 |
| boundary registers | 83.1 / 91.4 | 3,726 | 625 | 3,484 | 5,558 |
| LINK_STATE link chosen at the input, rejoin deadline registered | 100.0 / 105.2 | 3,762 | 625 | 3,503 | 5,594 |
| granted event from its low bits, scan a stage longer | 103.9 / 107.4 | 3,856 | 613 | 3,516 | 5,664 |
| trigger decision registered, booked from the fragment state | 109.2 / 108.7 | 3,843 | 613 | 3,518 | 5,651 |
| read enables and output credit registered | 110.0 / 114.7 | 3,841 | 610 | 3,528 | 5,639 |
| granted entry registered, slot count registered | 107.8 / 118.5 | 3,828 | 610 | 3,588 | 5,626 |
| start outcome registered whole | 106.6 / 105.3 | 3,763 | 610 | 3,604 | 5,561 |
| items committed a cycle before they are taken | 116.8 / 118.7 | 3,720 | 610 | 3,604 | 5,518 |
| summary start registered | 115.7 / 112.8 | 3,719 | 610 | 3,605 | 5,517 |
| first record word from the shorter test | 120.7 / 119.3 | 3,688 | 610 | 3,605 | 5,486 |

The same source moves by several MHz between steps that hardly touch the
critical path (the summary start step lost 3 and 6 MHz), so only the trend
and the last figure count. The first step lost 18 MHz because the LINK_STATE
read, which borrows the scan multiplexer, now starts at a register and was
the worst path (request register, scan multiplexer, time stamp read, open
test, 12.0 ns). The area grew by 1,071 flip-flops, about 800 of them the
input registers, and the logic cells fell by 32, so the flip-flops fit in
slices the logic already uses.

The worst paths now are the event table's EBR output (5.05 ns clock to
output) through the summary word into the summary FIFO write data on seed 1
(8.28 ns), and the `link_included` input register through a link's exclusion
into the enables of its state registers on seed 2 (8.39 ns). Both are inside
the builder, so the full device moves their routing, not their structure.

`tb/builder/run.sh` passes all nine scenarios before and after. The
testbench now also checks that a link never takes an item while its input
register still holds one, that a granted link is not granted again before it
applied its entry, that a booked fragment only exists in active mode, and that
neither the block queue nor the summary FIFO overflows. Each check was run
once on a planted fault and failed as it should:

| Planted fault | Scenario | First message |
|---|---|---|
| ready raised at a record's first word instead of its second | normal | `link 0 takes an item while it still holds one` |
| no grant mask in the cycle after the grant | normal | `link 5 granted again before it applied its entry` |
| an exclusion leaves the fragment booked | exclusion | `link 2 holds a booked fragment outside active mode` |
| queue bound 15 entries instead of 11 | rate | `block queue overflow` |
| summary start with 15 words in the FIFO instead of 6 | normal | `summary FIFO overflow` |

All 27 runs of `JOBS=2 tb/top/regress.sh ci` pass in both images on the
final source (7 minutes). The full-size list was not run. The physics image
still packs (`make build/synth/physics/pack.ok`) to 67,998 logic cells (81%)
and 53,926 flip-flops. The calibration image was not packed, and neither
image was placed. The register tasks
of both builder testbenches wait for the later acknowledge. The burst figure is unchanged (2.57 records per cycle). The
sustained input figure moved from 0.341 to 0.320 records per cycle, while the
output carried 5,969 words in the 6,000-cycle window both before and after.
The old input figure was above what the output can carry, so that window
still included records going into the block buffers.

## SDRAM buffer

The first version chose its next burst in the same cycle as the ACTIVATE: the
block FIFO fill, the reserve subtraction, the burst length, the ring room
compare and the bank compare formed one path. The choice is now made from
state three cycles old, which is safe because bursts start at least eight
cycles apart, and room is asked for a whole burst of eight.

| Step | sdram_clk seed 1 / 2 (MHz) | core_clk | tx_clk | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|---|---|
| first version | 53.8 and 55.3 | 160 | 139 | 600 | 199 | 836 | 2 |
| burst chosen a cycle ahead | 80.9 and 84.6 | | | | | | |
| three-stage choice | 128.1 / 122.6 | | | | | | |
| room of a whole burst | 129.8 / 132.6 | 189 | 183 | 567 | 221 | 951 | 2 |
| reserve as two counts, acknowledge check registered | 120.2 and 123.4 | | | | | | |
| next addresses chosen with the burst | 126.1 / 129.1 | 179 | 192 | 578 | 231 | 1,047 | 2 |
| word range chosen with the burst, reads in flight as two counts | 127.4 / 134.6 | 178 / 170 | 170 / 148 | 570 | 243 | 1,064 | 2 |
| acknowledge taken only after the sender offers the kept pointer, ring_ready output | 127.3 / 128.6 | 189 / 183 | 187 / 175 | 606 | 243 | 1,068 | 2 |
| read burst length from the low three bits of the words left | 131.6 / 133.4 | 182 / 166 | 183 / 203 | 590 | 238 | 1,068 | 2 |
| pin registers, start terms and write data on registers (runs/sdram_timing.md) | 152.1 / 157.5 | 176 / 184 | 206 / 205 | 592 | 226 | 1,247 | 2 |

Where the seed of a run was not kept, its two figures are given with "and".

```
seed 1: ERROR: Max frequency for clock 'sdram_clk': 131.58 MHz (FAIL at 133.00 MHz)
seed 2: Info: Max frequency for clock 'sdram_clk': 133.35 MHz (PASS at 133.00 MHz)
```

Until the last step the seed 1 path was the read burst length (a 10-bit
compare of the words left in the request) feeding the next read address.
With eight or more words left the rest of the burst always fits, so only the
low three bits need a compare, and that path left the top of the report. The
seed 1 path is now the block FIFO's EBR output (5.05 ns clock to output)
through the last-word flag into the enable of the published write pointer. We tried taking the next
addresses from the registered burst lengths instead; every SDRAM scenario then
failed with wrong block headers, because a burst that becomes possible when
data arrives starts before the derived addresses catch up. That change was
dropped, and the figures above are for the version without it.

A ring reset now clears the write and acknowledge pointers together, and
after a reset of either side the sender's acknowledge pointer is ignored
until it equals the kept one. Before, a sender restarting from its reset
value could free unacknowledged words. The new `stale` scenario of
`tb/sdram/run.sh` resets eth_tx while the written part of a 4,096-word ring
runs past word 0. On the committed buffer it failed with writes into the
unacknowledged part (`write to ring word 2186 with the acknowledge pointer at
6282 (buffer's 0)`), and it passes now.

The crossings report 1.2 to 1.5 ns between clocks in every run; they are
synchronizer first stages and Gray or held values, bounded by the cells in
`rtl/common`, and carry no timing exception.

## Register reads in two stages

In both routed physics seeds of round 9 the register read of the builder was
at or near the worst core path. It ran from `request_offset` through the
25-way read multiplexer (counters, link status, limits) into `reg_rdata`,
whose flip-flops then feed the window multiplexer of the control unit in
front of the core crossing:

```
core_clk (13.33 ns): 47 of 133846 endpoints
   14.18  builder.g_link[4].unit.count_exclusion_CCU2C_B0_S1_CCU2C_S1_8_A1_LUT4_A_B_LUT4_C_Z_CCU2...
          -> control.core_crossing.dst_rdata_LUT4_Z_5_B_TRELLIS_FF_Q.DI
```

Out of context it was the critical path on both seeds, with 6.1 of 8.1 ns
in routing, because the counters sit all over the builder:

```
clk-to-q  0.46  0.46 Source request_offset_TRELLIS_FF_Q_3.Q
setup  0.00  8.05 Source reg_rdata_TRELLIS_FF_Q_19.DI
1.92 ns logic, 6.13 ns routing
```

The read now has two registered stages. The first loads one register per
group of four offsets (limits, builder state, link status, two groups of
counters, trigger errors), picked by the two low offset bits. The second ORs
the groups under a one-hot select. The offset is decoded into the known,
writable and group flags on entry, beside `request_offset`, and the link
status is taken through `probe_link`, which already holds the requested
link in the request cycle. The acknowledge and the error follow a cycle
later, three core cycles after the request, and writes still take effect in
the request cycle. doc/builder_registers.rst gives the new latency.

In the control unit the builder window select (`builder_selected`) is now a
core register instead of a 16-bit compare of the held address. The reply
multiplexer into the core crossing is then one LUT from registers on both
sides. The held address is stable from before the request level rises, so
the select has settled several core cycles before `core_req`. Its routed
path from the crossing's hold registers is covered by the existing
`core_request_data` row of flow/crossings.tsv (two destination periods).

LUT levels from `request_offset`, counted over the Yosys netlist of seed 1
(a script in the build folder, not committed):

| Endpoint | b4a58ef | 46c5f82 |
|---|---|---|
| `reg_rdata` | 7 | 2 (from the stage registers) |
| `reg_error` | 6 | none (from the stage registers) |
| first read stage | | 3 |
| register writes (enables) | 3 | 1 |

Commands, before on b4a58ef and after on 46c5f82, one seed per call, two
at a time:

```
flow/ooc.sh event_builder 100 "$seed" OUT \
  rtl/common/tpc_pkg.sv rtl/common/sync_fifo.sv rtl/common/ram_sdp.sv rtl/common/ram_sdp_outreg.sv \
  rtl/common/reset_copy.sv rtl/builder/builder_link.sv rtl/builder/event_builder.sv
```

The builder now also needs `rtl/common/ram_sdp_outreg.sv`, which the
earlier commands above do not list.

| Version | Fmax seed 1 | Fmax seed 2 | Latest read endpoint, seed 1 / 2 | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|
| b4a58ef | 124.30 MHz | 127.58 MHz | 8.05 / 7.84 ns | 3,593 | 661 | 3,630 |
| 62686a4, two stages, offset decoded behind the entry register | 125.96 MHz | 122.37 MHz | 7.07 / 7.83 ns | 3,646 | 663 | 3,809 |
| 46c5f82, offset decoded on entry | 132.21 MHz | 112.20 MHz | 6.57 / 6.53 ns | 3,646 | 663 | 3,810 |

After the change the critical paths are elsewhere in the builder: a link's
commit into its block buffer write enable on seed 1 (7.56 ns) and a link's
record-limit flag into the grant enables on seed 2 (8.91 ns, 7.20 ns of it
routing). The seed 2 loss is that routing, not the read. The latest read
endpoint is now a first-stage register loaded from the slot count adder
(`slots_used`), 6.5 ns.

`tb/builder/run.sh` passes all nine scenarios. Its register tasks expect
the acknowledge exactly three cycles after the request and none earlier.
The testbench now also reads every register after reset (limits, counters
and link status), an unknown offset and a write to a counter (both must
answer an error), the link status of every link after 30 events, and the
link modes while link 3 is excluded. A copy that reads the link status
through the scan's `scan_link` instead of `probe_link` fails the rejoin
scenario with `link 3 state reads mode 0 while link 3 is excluded`. The
ring run of the same script waits for
the later acknowledge and passes. `tb/control/run.sh` passes with its
builder slave answering three cycles after the request.

On 46c5f82, which also holds the FIFO change, `make lint` is clean and
`JOBS=3 tb/top/regress.sh ci` passes all 56 results.

Not run: the physics image, so the routed core figure with this change is
not known, and the control unit was not timed out of context.

## Rates

From `tb/builder/run.sh` and `tb/sdram/run.sh` (Verilator, behavioural SDRAM
model with timing checks):

| Measurement | Result |
|---|---|
| builder input, eight links offering records back to back | 2.57 records per core cycle until the block buffers fill |
| builder input, sustained | 0.32 records per core cycle (output bound, 5,969 words in 6,000 cycles) |
| SDRAM writes, input faster than the SDRAM | 3.18 Gb/s (99% of 3.2 Gb/s) |
| SDRAM writes, core at 75 MHz | 2.40 Gb/s, reads 0.61 Gb/s alongside |
| SDRAM reads alone | 3.0 Gb/s |

The specification's capacity needs 2.24 Gb/s of writes during readout; the
controller sustains 3.18 Gb/s, and in the system the builder output (one word
per 75 MHz cycle, 2.40 Gb/s) is the limit.

## Not met or not checked

* The event builder reaches 120.7 and 119.3 MHz against 100 MHz. Its
  boundary registers were judged by structure only, because out of context
  the ports are not timed.
* The buffer missed 133 MHz on seed 1 (131.6 MHz) in the runs above. It now
  reaches 152.1 and 157.5 MHz (runs/sdram_timing.md).
* The builder uses 5,251 LUT4 equivalent (4,013 LUT4 and 625 CCU2C) and
  packs to 5,845 logic cells, against the 2,500 LUTs of the resource
  estimate, with 17 EBRs and one multiplier. This stays a known issue.
* The ABC step of Yosys aborts in `&mfs` (return code 134) in some of these
  runs, after the mapped netlist has been written. Yosys continues with that
  netlist, so cell counts may be slightly above a clean run.
* No run of the full device was made with these units placed in their shell
  regions.
