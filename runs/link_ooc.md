# Link receiver and sequence decoder, out of context

The receiver is timed at 160 MHz (the 120 MHz link clock plus a third) with its
core-side FIFO read port on a second clock, and the decoder at 100 MHz (the
75 MHz core plus a third). Both use flow/ooc.sh, which runs Yosys read_slang and
synth_ecp5 -nowidelut, then nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --placer static for seeds 1 and 2 side by side.

```
flow/ooc.sh link_receiver 160 "1 2" build/link/ooc_link_receiver \
  rtl/common/tpc_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
  rtl/common/async_fifo.sv rtl/link/link_receiver.sv
flow/ooc.sh sequence_decoder 100 "1 2" build/link/ooc_sequence_decoder \
  rtl/common/tpc_pkg.sv rtl/common/ram_sdp.sv rtl/link/sequence_decoder.sv
```

## Results

| Unit | Clock | Target | Seed 1 | Seed 2 | LUT4 | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| link_receiver | link_clk | 160 MHz | 138.06 MHz, fail | 141.70 MHz, fail | 301 | 257 | 1 | 0 |
| link_receiver | core_clk | 160 MHz | 188.82 MHz | 184.47 MHz | | | | |
| sequence_decoder | clk | 100 MHz | 125.90 MHz | 130.77 MHz | 395 | 454 | 1 | 1 |

LUT4 counts are nextpnr's "Total LUT4s" (carry cells count twice). The
requirements estimate 600 LUTs and one RAM for the receiver and 700 LUTs, two
RAMs and one multiplier for the decoder. The decoder table is one DP16KD in
512 x 36 mode, so the second RAM is not needed.

## Receiver: cause and fix

The first run failed at 160 MHz on both seeds. Its worst path started in the
deframer: the word classes and the CRC compare were decoded from the half-word
registers in the same cycle as the lock-loss decision, seven LUT levels into
the frame state. We moved the classification, the CRC match, the 64th-word flag
and the high-water flag into the word assembly stage. Lock changes are one
clock later, which the testbench's latency check allows for.

That leaves the elastic FIFO's own write side as the limit:

```
Info: Critical path report for clock 'link_clk' (posedge -> posedge):
Info:   clk-to-q  0.46  0.46 Source elastic_fifo.r_in_w_TRELLIS_FF_Q.Q
Info:      logic  0.21  1.71 Source elastic_fifo.mem.0.0_WEA_LUT4_Z.F
Info:                               rtl/common/async_fifo.sv:72.23-72.70
Info:      logic  0.40  3.10 Source elastic_fifo.write_next_CCU2C_S1_4$CCU2_COMB0.FCO
Info:                               rtl/common/async_fifo.sv:78.20-78.46
Info:      logic  0.35  5.43 Source elastic_fifo.write_next_CCU2C_S0_B0_..._COUT$CCU2_COMB1.F
Info:      setup  0.00  7.24 Source locked_LUT4_B_Z_TRELLIS_FF_Q.DI
Info: 2.81 ns logic, 4.43 ns routing
```

The registered full flag is computed from write_next, so the write strobe,
the pointer increment, the subtraction and the compare form one path. A copy
of the FIFO that computes the flag from the current fill instead
(full when the fill is 1,024, or 1,023 with a write in this cycle) was timed
from build/link/variant/ and is not committed:

| Receiver version | FIFO | Seed 1 | Seed 2 |
|---|---|---|---|
| word classes decoded with the decision | rtl/common | 140.63 MHz | 137.48 MHz |
| word classes decoded with the decision | full flag from the fill | 160.95 MHz | 156.79 MHz |
| word classes registered | rtl/common | 138.06 MHz | 141.70 MHz |
| word classes registered | full flag from the fill | 190.55 MHz | 187.20 MHz |

The receiver meets 160 MHz only with that change to rtl/common/async_fifo.sv,
so the target is not met as committed.

## Decoder

The decoder passes on both seeds. Its worst path is the table EBR's
unregistered output (5.05 ns clock to out) into the hold register that keeps a
looked-up entry during an output stall:

```
Info:   clk-to-q  5.05  5.05 Source table_ram.mem.0.0.DOB7
Info: 5.46 ns logic, 2.48 ns routing
```

## Not checked

- Only seeds 1 and 2 were run, and only out of context.
- The clock-crossing delays reported here (about 1.1 to 1.4 ns between
  link_clk and core_clk) are the synchronizer inputs of the FIFO and are not
  bounded by a constraint in this run.

## Full flag from the current fill

The receiver's remaining limit was the FIFO's full flag, built from the
incremented write pointer, so write enable, increment, subtraction and compare
formed one path. rtl/common/async_fifo.sv now registers the flag from the
current fill (full at 1,024 entries, or at 1,023 with a write in this cycle),
which never reports full later than before. Same command as above:

| Unit | Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|---|
| link_receiver | link_clk | 160 MHz | 175.07 MHz | 187.44 MHz |
| link_receiver | core_clk | 160 MHz | 221.09 MHz | 193.50 MHz |

tb/link/run.sh receiver passes with the change.

## Refused write a clock later, FIFO read side on registers

In the routed images the link clocks that miss 120 MHz are held by the
receiver's refused-write test and the FIFO's write-pointer compare
(runs/full_image_pnr.md). The refusal was `write_valid && !write_ready`, taken
in the same clock as the lock-loss decision, so the FIFO's full flag and
write-side reset ran through it to the enables of the frame state. In the
synthesized netlist of a7d9cdf they reach receiver registers through up to
five LUT levels, and 48 flip-flop enables sit more than three levels deep.
Out of context the worst path of all three seeds ran through this cone, for
example on seed 2:

```
Info:   clk-to-q  0.46  0.46 Source elastic_fifo.r_in_w_..._TRELLIS_FF_Q.Q
Info:      setup  0.00  5.34 Source elastic_fifo.r_in_w_..._TRELLIS_FF_Q_1_CE...
Info: 1.71 ns logic, 3.63 ns routing
```

Two changes:

- The receiver registers the refusal and drops lock a clock later. Nothing
  is written in that clock, because a marker waits for the FIFO's ready, a
  refused data word is followed by a free clock, and a refused marker by a
  word outside a frame, which is never written. The entries are therefore
  unchanged and only the lock-lost time moves by one link clock.
- A pending marker takes the FIFO's ready on the data inputs of the write
  strobe, the commit and its pending flag, not on their enables.

The FIFO's full flag and write-side reset now reach receiver registers
through at most three LUT levels, two of them to an enable (counted on the
synthesized netlist with both nets kept). The FIFO's read side changed as
well (runs/sdram_timing.md). Its RAM output now goes straight into two slot
registers in the core domain, which sets the core_clk figures below.

Same command as above with seeds "1 2 3". Routed `Max frequency`, MHz:

| Version | link_clk seeds 1 / 2 / 3 | core_clk seeds 1 / 2 / 3 | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|
| a7d9cdf | 175.07 / 187.44 / 169.64 | 221.09 / 193.50 / 197.78 | 199 | 48 | 257 |
| new FIFO read side, old receiver | 174.06 / 175.38 / 195.69 | 163.56 / 164.93 / 162.42 | 227 | 54 | 307 |
| 5d6d1ec (both, RAM enable tied high) | 194.48 / 188.64 / 181.75 | 163.51 / 166.36 / 163.43 | 231 | 54 | 308 |
| 109f810 (both, registered RAM enable) | 158.05 FAIL / 172.50 / 192.60 | 166.36 / 159.41 / 165.81 | 245 | 59 | 320 |
| a559fc2 (lock-loss terms registered) | 187.16 / 179.21 / 177.15 | 167.06 / 166.67 / 160.44 | 248 | 59 | 321 |

The middle row is the FIFO of 70d6d5f with the receiver of a7d9cdf, timed
from build/variant_fifo/ and not committed. The read side alone moves the
link clock only by seed scatter, and the registered refusal raises the
worst seed from 174.06 to 181.75 MHz. The worst link paths of 5d6d1ec run
between the deframer's own registers (`locked` to the enable of
`truncating`, six LUT levels, seeds 1 and 2) and from the FIFO's write
pointer through its fill subtraction and compare (seed 3):

```
seed 1: Info: 1.71 ns logic, 3.43 ns routing     (locked -> truncating.CE, 5.14 ns)
seed 3: Info: 1.93 ns logic, 3.57 ns routing     (write pointer -> fill compare, 5.50 ns)
```

109f810 changes only the FIFO's read side, which is in the core domain,
yet seed 1 misses 160 MHz on the link clock. Its path is the same deframer
cone, six LUT levels from `locked` to a clock enable, with more wire:

```
Info:   clk-to-q  0.46  0.46 Source locked_TRELLIS_FF_Q_DI_..._TRELLIS_FF_Q.Q
Info:      setup  0.00  6.33 Source locked_TRELLIS_FF_Q_DI_..._TRELLIS_FF_Q.CE
Info: 1.71 ns logic, 4.62 ns routing
```

The netlist changed in the read side only, so we read this as placement
scatter of the static placer on a cone that had about 1.1 ns of margin at
best. a559fc2 shortens that cone. The framing-error, stray-word and
fourth-CRC-failure terms of the lock-loss decision read the frame state
(`frame_words`, `crc`, `crc_failures`), which changes only on words of the
locked phase or with a loss of lock after which no word is taken. They are
therefore registered in the free clock with the word classes, and the
decision itself is left with `refused`, the strobe, `in_frame`, three
registered terms and the pending flags. The receiver testbench gives the
same output files as on 109f810, lock changes included, and all three seeds
now pass. Their worst paths are the FIFO's fill compare (seed 1, 5.34 ns)
and the deframer's enables of `truncating` from `locked` and from the write
strobe register (seeds 2 and 3, 5.58 and 5.64 ns).

The core_clk path is the block RAM's clock-to-output into a slot register,
5.05 ns of a 6.12 ns path, which is the least that a block RAM with its
output register off can give (seed 2 of 109f810 is 6.27 ns, under 160 MHz).
The FIFO's read side runs on the 75 MHz core clock, and a third above it is
100 MHz.

`tb/link/run.sh` passes on 5d6d1ec, 109f810 and a559fc2, and the output
files of the last two are identical to those of 5d6d1ec. Against a7d9cdf, the FIFO entries read
are identical in every scenario except `link_reset`, where one more entry is
lost in the reset because words reach the reader a core clock later. Lock is
lost one link clock later in `overflow` and `core_reset`, and the peak fill
of `high_water` is 965 instead of 964. The top-level CI list
(`tb/top/regress.sh ci`) passes 27 of 27 on 5d6d1ec, 109f810 and a559fc2.

The routed physics image of 5d6d1ec is in runs/full_image_pnr.md. Its
failing links are held by the deframer's truncation cone, not by the FIFO.
109f810 and a559fc2 were not routed. Hold is not reported by these runs.

## Registered gain multiplier

The decoder's gain product was a combinational MULT18X18D between the
correction registers (`difference`, `correct_gain`) and `charge_full`, so the
wire to a multiplier placed in a far row and back shared one period with the
multiplier. It is now a `dsp_multiply` cell with its operands and product
registered inside the block. The operands still come from the correction
registers, because `difference` is a subtraction, and the product goes into
`charge_full` before the saturation and the zero test. The item waits two
more stages for it (`gain_in`, `gain_out`), so a sample leaves the decoder two
cycles later. Nothing else in the decoder changes.

Same command as above with `rtl/common/dsp_multiply.sv` added to the files,
seeds 1 to 3 (the figures before are the same command on a7d9cdf):

| Seed | a7d9cdf | Registered gain |
|---|---|---|
| 1 | 131.30 MHz | 127.65 MHz |
| 2 | 129.07 MHz | 129.52 MHz |
| 3 | 125.55 MHz | 126.57 MHz |

The limit is still the table EBR's output into `parse_table` (about 5.3 ns
logic, 2.6 ns routing) or a `parse_table` bit into the correction registers,
never the multiplier. `flow/dsp_paths.py` passes on the new netlist
(`gain_multiply.multiplier: 1 levels in, 0 out`) and fails on a7d9cdf, whose
multiplier has no register. nextpnr counts 387 logic cells and 516
flip-flops, against 383 and 454 before, with one EBR and one MULT18X18D.

`tb/link/run_decoder.sh` prints exactly what it printed on a7d9cdf, every case
matched item for item, and `tb/link/run.sh lint` passes with the cell and the
MULT18X18D model added to its files.

The one LUT in front of the multiplier's enables is `advance`, made from the
decoder's output valid and the finder's `item_ready`. Out of context
`item_ready` is a port. In the core it was the output of a LUT in the finder,
and `flow/dsp_paths.py` on the synthesized `readout_core` found the enables of
all eight gain multipliers two levels deep, so the finder now gives
`item_ready` from a register. The same check then passes on all 64
multipliers of the decoders and finders (it still fails the 16 of the
normalizers, which are not registered yet).

## Word decisions a clock ahead

In the routed physics image the late links were held by the deframer's
truncation cone: paths from deframer registers (named after `fill_high` and
`truncating` in the netlist) to the enable or data input of `truncating`,
eight or nine LUT levels over up to seven tiles (runs/full_image_pnr.md).
Every frame-state register took its enable from the same decision: the
strobe (`locked` and the phase compare), the lock-loss terms, the word
classes and the pending marker flags, in priority order. Out of context the
enables of `truncating`, `crc`, `frame_words`, `in_frame` and the 16 entry
bits were the receiver's latest endpoints.

The frame state changes only on words of the locked phase, on a refusal,
and through the marker write of a free clock. A refusal drops lock, so no
word follows it, and the marker write changes only the pending flags. In the
free clock before each word the state is therefore known, and the word
assembly stage now decodes each word in that clock into what the deframer
will do with it:

- `word_due`, the strobe itself, from `locked`, `refused` and the phase.
- The actions: lose lock, start, end of frame, bad CRC, commit, rewind,
  write the word or a truncation marker.
- The frame state after the word: `in_frame`, `frame_words`, `crc`,
  `crc_failures`, `truncating`, and a flag for the word limit
  (`frame_words` at 63).
- The pending flags after the free clock's marker write, predicted from the
  FIFO's ready in that clock, which the start-of-frame and lock-acquire
  decisions need.

The deframer then only selects between the refusal, the decoded word and
the marker write. Outside a frame the word count and CRC are loaded for a
start of frame on every word, so they need no enable, and the entry
register is selected on every clock and written only with `write_valid`.
`fill_high` was already a register of the FIFO's fill, and `frame_truncated`
still takes it in the clock of the start-of-frame word, so no truncation
marker moves.

The receiver testbench (`tb/link/run.sh`) writes the same output files as
on 4041ef2 in all eight runs, entries, lock changes and counters included.
Its new `high_water_crc` run sends bad-CRC frames during truncation. A
dropped frame takes its truncation marker with it, so the next truncated
frame must write one again. A receiver that keeps `truncating` set after
the rewind passed every earlier run and fails this one, with data words
skipped behind no marker.

`tb/top/regress.sh ci` passes 27 of 27 on a4d6a87.

A bounded equivalence check of the deframer against 4041ef2 (SymbiYosys,
40 link clocks from reset, the FIFO's ready and fill and the reset as free
inputs) found no difference in `locked`, the counters, the write strobes or
the entry written. It finds both planted faults tried, the marker
prediction and the rewind value, within 24 clocks. The check is not
committed.

Same command as above with seeds "1 2 3". The receiver's own latest
endpoint leaves out the elastic FIFO and comes from the same runs repeated
with `--detailed-timing-report`:

| Version | link_clk seeds 1 / 2 / 3 | core_clk seeds 1 / 2 / 3 | Latest receiver endpoint, ns | Latest receiver enable, ns | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|---|
| 4041ef2 | 187.16 / 179.21 / 177.15 | 167.06 / 166.67 / 160.44 | 5.17 / 5.58 / 5.64 | 5.17 / 5.58 / 5.64 | 248 | 59 | 321 |
| a4d6a87 | 177.40 / 184.84 / 187.79 | 166.36 / 165.73 / 162.47 | 5.10 / 4.93 / 5.01 | 3.39 / 3.57 / 3.61 | 253 | 59 | 341 |

All three seeds now end in the FIFO's write side (write pointer, fill and
full flag, 5.32 to 5.64 ns), which this change does not touch:

```
seed 1: Info: 1.96 ns logic, 3.68 ns routing   (write_ptr -> full flag, 5.64 ns)
```

The receiver's latest paths are the word decode into the decision
registers (the CRC compare and framing-error decode into `loses`, `marks`
and the next `truncating`), up to five LUT levels into data inputs. On a
netlist mapped with Yosys's classic abc pass, which keeps register names,
the frame state's enables are one to three LUTs deep, against five on
4041ef2, and `truncating` takes one LUT on its enable and one on its data
(counted by a script over the Yosys JSON, not committed).

Not checked: the physics image was not placed and routed with this
receiver, so the 105 to 110 MHz routed links are not measured again. The
equivalence check is bounded, not a proof. An unbounded PDR run was
stopped after about 80 seconds without a result.

## Word classes a clock ahead

The physics reference runs of 9fc30be missed link 4 on seed 11 (114.01 MHz)
and link 5 on seed 12 (116.55 MHz). On seed 11 the path ran from the half-word
register through three LUTs that decode the assembled word and three more of
the lock-loss decision into a deframer register:

```
Info:   clk-to-q  0.46  0.46 Source link[4].receiver.half_TRELLIS_FF_Q_5.Q
Info:      setup  0.00  8.77 Source link[4].receiver.loses_LUT4_D_Z_TRELLIS_FF_DI.DI
Info: 1.71 ns logic, 7.06 ns routing
```

The word's classes (start and end of frame, idle, stray, event word, trailer,
type bits 00) and its CRC match are now registered in the clock before the
word is assembled, from the stored half and the half arriving at the pins.
The CRC compared is the deframer's next CRC, which is `crc_after` after a word
of the locked phase and `crc` otherwise, so the registered match equals the
old compare in every clock. The CRC failure count is reset from the frame
terms directly, since a fourth failure wraps the two-bit count to zero exactly
as its loss of lock did. No cycle changes.

The receiver testbench (`tb/link/run.sh receiver`) writes the same output
files on 2ce25e9 and 293d5bf in all eight runs. A copy that compares against
`crc` instead of the next CRC fails all eight. `tb/link/run.sh lint` passes,
and on bac4326, which holds this receiver, `make lint` is clean and
`JOBS=2 tb/top/regress.sh ci` passes all 51 results, the link faults and
slips and the link resets included.

Out of context with flow/ooc.sh at 160 MHz, one seed per call, two calls at a
time, with the file list above:

```
flow/ooc.sh link_receiver 160 "$seed" OUT rtl/common/tpc_pkg.sv rtl/common/sync_bits.sv \
  rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/link/link_receiver.sv
```

| Seeds 1 / 2 / 3 | 2ce25e9 | 293d5bf |
|---|---|---|
| link_clk | 187.34 / 198.97 / 196.16 MHz | 203.54 / 187.41 / 208.99 MHz |
| core_clk | 165.48 / 166.28 / 166.28 MHz | 165.73 / 165.73 / 166.64 MHz |
| latest receiver endpoint, FIFO left out | 5.34 / 5.03 / 5.10 ns | 4.48 / 4.53 / 4.78 ns |
| LUT levels from the half-word registers, deepest | 5 (into the lock-loss register) | 4 (the CRC step into `crc_after`, as before), none into the lock-loss register |
| LUT4 / CCU2C / FF (Yosys) | 250 / 59 / 352 | 256 / 59 / 360 |

The latest receiver endpoints come from `flow/late_endpoints.py --margin 4`
on the same reports, and the LUT levels from a count over the Yosys netlist
(a script in the build folder, not committed). Every seed of 293d5bf ends in
the elastic FIFO's write side (write pointer, increment and full flag,
4.91 to 5.34 ns), which is rtl/common/async_fifo.sv and was not changed.

Still five LUT levels deep: the lock-loss register and the CRC failure
count behind the FIFO's ready (`wready`, from the FIFO's write-side reset and
full flag) through the prediction of the pending markers. Writing the
prediction out for ready and not ready, with the two results kept, did not
lower the count, so it was not kept. Not run: the physics image, so the
routed link clocks with this receiver are not known.

## Gray codes from the registered pointers

In the routed physics image (round 9, seeds 2 and 4) the link 2 clock missed
at 119.98 MHz. Its late endpoints were the inputs of the elastic FIFO's Gray
register:

```
link_clk[2]$TRELLIS_IO_IN (8.33 ns): 12 of 451 endpoints
      12  link[2].receiver.elastic_fifo
    8.34  link[2].receiver.elastic_fifo.published_gray_TRELLIS_FF_Q_DI_LUT4_Z_6
          -> link[2].receiver.elastic_fifo.published_gray_TRELLIS_FF_Q_5.M
```

The path ran from the write side's reset (`r_in_w`) through `wready`, the
`write_next` carry chain and the Gray encoding into `published_gray`. The
Gray register now encodes the registered `published_ptr`, so it changes a
cycle after the pointer and sees no ready logic and no adder. The read side
had the same shape (`read_ptr + 1` under `advance`, which depends on
`rready`, into `read_gray`) and now encodes the registered `read_ptr` in the
same way. The Gray registers keep their names, so flow/crossings.tsv is
unchanged.

Each pointer reaches the far side one cycle later. The writer then sees the
read pointer later, so the full flag can only stay set a cycle longer and
`wfill` can only read higher. The reader fetches a word only once its
published pointer has crossed, and that pointer never runs ahead of the
written words. A rewind loads `write_ptr` from `published_ptr` as before.
The full flag is computed from the fill and feeds no crossing register, so
it was left alone.

Before is b4a58ef, after is ae038a9 (the receiver and FIFO sources are the
same on the later commits of this pass). Commands, one seed per call, run
side by side:

```
flow/ooc.sh link_receiver 160 "$seed" OUT rtl/common/tpc_pkg.sv rtl/common/sync_bits.sv \
  rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/link/link_receiver.sv
```

| Seed | link_clk before | link_clk after | core_clk before | core_clk after |
|---|---|---|---|---|
| 1 | 203.54 MHz | 190.51 MHz | 165.73 MHz | 164.69 MHz |
| 2 | 187.41 MHz | 198.85 MHz | 165.73 MHz | 163.61 MHz |

Latest arrival at the Gray registers, from the report JSON of each seed:

| Seed | `published_gray` before | after | `read_gray` before | after |
|---|---|---|---|---|
| 1 | 4.51 ns | 2.08 ns | 4.14 ns | 2.82 ns |
| 2 | 4.77 ns | 2.31 ns | 4.09 ns | 2.83 ns |

Out of context the Gray register was not the worst path before, so Fmax
moves only with placement. The worst link paths after are the write pointer
itself (`wready` through the increment into `write_ptr`, 5.25 ns on seed 1)
and the fill compare into the full flag (5.03 ns on seed 2). In the routed
image the increment into `write_ptr` was at 7.51 ns, so it is the next limit
of the link clock.

`tb/common/run.sh` (every parameter set of the FIFO, commits, rewinds and
resets on both sides), `tb/link/run.sh`, `tb/sdram/run.sh` and
`tb/eth/run.sh` pass, and on 46c5f82 `make lint` is clean and
`JOBS=3 tb/top/regress.sh ci` passes all 56 results. Not run: the physics image and the routed crossing
check, so the routed link 2 figure with this change is not known.
