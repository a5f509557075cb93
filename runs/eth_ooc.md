# Ethernet unit, out of context

The unit is timed at 166 MHz, a third above the 125 MHz of eth_tx and eth_rx,
with the control clock at the same target. It uses flow/ooc.sh, which runs
Yosys read_slang and synth_ecp5 -nowidelut, then nextpnr-ecp5 --85k --package
CABGA554 --speed 7 --out-of-context --placer static for seeds 1 and 2 side by
side.

```
flow/ooc.sh ethernet_unit 166 "1 2" build/eth/ooc_area2 \
  rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/common/pulse_sync.sv \
  rtl/common/async_fifo.sv rtl/common/sync_fifo.sv rtl/common/ram_sdp.sv \
  rtl/eth/eth_pkg.sv rtl/eth/eth_handshake.sv rtl/eth/eth_rx_mac.sv \
  rtl/eth/eth_rx_parser.sv rtl/eth/eth_register_engine.sv \
  rtl/eth/eth_record_sender.sv rtl/eth/eth_registers.sv rtl/eth/eth_tx_frame.sv \
  rtl/eth/eth_tx_mac.sv rtl/eth/ethernet_unit.sv
```

## Transmit-domain pass

This pass targets the eth_tx paths that limited the unit out of context and
the one that limited tx_clk in the reduced image of the full-image record.
Ports, register map, rates and frame formats are unchanged. Run 24 is the
tree before the pass measured again, run 40 the result (commit 3aab5b7):

```
flow/ooc.sh ethernet_unit 166 "1 2" build/eth/ooc_p \
  rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/common/pulse_sync.sv \
  rtl/common/async_fifo.sv rtl/common/sync_fifo.sv rtl/common/ram_sdp.sv \
  rtl/eth/eth_pkg.sv rtl/eth/eth_handshake.sv rtl/eth/eth_rx_mac.sv \
  rtl/eth/eth_rx_parser.sv rtl/eth/eth_register_engine.sv \
  rtl/eth/eth_record_sender.sv rtl/eth/eth_registers.sv rtl/eth/eth_tx_frame.sv \
  rtl/eth/eth_tx_mac.sv rtl/eth/ethernet_unit.sv
```

| Clock | Target | Run 24, seed 1 | Run 24, seed 2 | Run 40, seed 1 | Run 40, seed 2 |
|---|---|---|---|---|---|
| tx_clk | 166 MHz | 135.54 MHz, fail | 138.20 MHz, fail | 147.58 MHz, fail | 154.75 MHz, fail |
| rx_clk | 166 MHz | 188.29 MHz | 196.19 MHz | 175.04 MHz | 186.12 MHz |
| control_clk | 166 MHz | 182.08 MHz | 204.29 MHz | 196.89 MHz | 191.90 MHz |

| Resource (nextpnr, seed 1) | Run 24 | Run 40 |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 4,751 | 4,803 |
| Flip-flops | 3,424 | 3,459 |
| TRELLIS_RAMW | 14 | 14 |
| DP16KD | 5 | 5 |

Seeds 3 and 4 of the same netlist (`build/eth/ooc_p34`, the command above
with "3 4") give 149.95 and 155.59 MHz on tx_clk. All four seeds of run 40
now end on a block RAM read, not on fabric logic:

```
Info:   clk-to-q  5.05  5.05 Source sender.prefetch.g_unchecked.mem.0.0.DOB14
Info:    routing  1.73  6.78 Net record_read_data[14] (60,46) -> (72,50)
Info:      setup  0.00  6.78 Source builder.record_word_TRELLIS_FF_Q_24.M
Info:   clk-to-q  5.05  5.05 Source receive_fifo.mem.0.0.DOB5
Info:    routing  1.34  6.39 Net frame_data[5] (62,46) -> (61,49)
Info:      setup  0.00  6.46 Source slice.mem.0.1$DPRAM_COMB1.WD
```

### The reduced-image path

The reduced image reported its tx_clk path as "register crossing acknowledge
to the builder's enables". The name comes from Yosys net naming. Its source
flip-flop (`ethernet.master_crossing.ack_in_src_..._TRELLIS_FF_CE_1`) is a
bit of the register engine's state register, whose enable net merely shares
an input with the bus crossing's acknowledge logic. The path ran from that
state through the decode `reply_pending = state == SEND`, the builder's
choice of reply or record, the payload length adders and the enables of the
builder's frame fields, 8.6 ns of routing over about 15 tiles.

No register crossing is involved, and rtl/control/register_crossing.sv only
serves the core domain. We made the destination side registered instead:

- `reply_pending` and `reply_bytes` are registers in the engine.
- The builder picks the source of its frame fields by its own registered
  copies of the ARP, reply and record pending flags, and starts a frame only
  when the copy agrees with the live flag, so the fields loaded in that
  cycle belong to that frame.
- The lengths are computed in the first checksum cycle from a registered
  payload byte count instead of in the idle cycle.
- `record_busy`, read by the sender, is a register.

### Out of context

Each step removed the path the previous run reported:

| Run | Change | tx_clk seed 1 | tx_clk seed 2 |
|---|---|---|---|
| 25 | the builder changes above, sender open and go-back decided a cycle before they are applied, parser field positions decoded a byte ahead, request buffer write registered | 137.85 MHz | 139.12 MHz |
| 26 | distance to the ring end kept beside the read address | 137.42 MHz | 140.35 MHz |
| 27 | reply cache and prefetch RAMs declared collision-free, new send end compared in its own state | 145.20 MHz | 143.49 MHz |
| 28 | sender request and last-word flags precomputed, IP address compare split in halves | 141.82 MHz | 146.89 MHz |
| 29 | header byte selection in two steps, request buffer collision-free | 141.66 MHz | 140.75 MHz |
| 30 | IP checksum addend registered, summation from byte 18 with the total length added last | 142.13 MHz | 143.12 MHz |
| 31 | MAC head byte in a register, engine last-operation flag | 151.68 MHz | 146.95 MHz |
| 32 | acknowledge compared a cycle before it is checked | 152.88 MHz | 146.41 MHz |
| 33 | builder IP checksum accumulated in 21 bits, folded after the last word | 152.58 MHz | 146.20 MHz |
| 34 | builder output byte registered, resend flag compared in halves | 152.42 MHz | 152.18 MHz |
| 35 | ARP table entry registered a byte ahead | 154.44 MHz | 150.94 MHz |
| 36 | parser checksums accumulated wide and folded after the frame | 146.69 MHz | 144.30 MHz |
| 37 | builder record_busy as a register | 152.39 MHz | 153.92 MHz |
| 38 | payload RAM outputs registered twice (taken back) | 155.23 MHz | 139.35 MHz |
| 39 | run 38 with the sender's read-ready as a register | 158.30 MHz | 151.47 MHz |
| 40 | run 39 without the second payload register | 147.58 MHz | 154.75 MHz |

The paths removed were, in order: the engine state into the builder's field
loads; the sender's open and go-back decision into its 46-bit pointer loads
(seven LUTs); the ring-end split (two carry chains in series); the
collision bypass that Yosys adds behind a block RAM read when writes and
reads may meet; the 46-bit compare of the new send end into the enable of
`high_words`; the 32-bit board IP compare; the 61-way header multiplexer
(six LUTs, 5.3 ns of routing); the three-operand checksum adders in the
builder and the parser; the staging FIFO's fill compare and distributed-RAM
read in front of the MAC's CRC; the acknowledge range compares (two 46-bit
carry chains) into `ack_take`; the payload byte selection in front of the
staging FIFO; the ARP table lookup in front of the selection index; the
builder state into the sender's slot logic; and the sender's state decision
on the last received word.

The pipelining costs one cycle per frame in the builder's output and one in
the MAC, and the checksum change saves two. Back-to-back record datagrams now
leave 21 idle cycles on the wire instead of 22 (the MAC's own minimum is 13).
The testbench checks that the usual gap stays at 22 or below, and a builder
with one more checksum step fails that check (23).

The acknowledge compare runs on every cycle against the parser's held fields,
so an acknowledge that arrives in the cycle where an open or go-back changes
the pointers is compared again a cycle later instead of being taken against
old pointers. An acknowledge that completes in the cycle of a ring reset no
longer writes `ack_words` after the session has closed.

### What limits it now

A DP16KD read without its output register has 5.05 ns from clock to output,
which leaves 0.97 ns of wire at 166 MHz. Yosys maps each DP16KD with
REGMODE NOREG, so a block RAM read always lands in a fabric register first.
In run 40 that wire is 1.73 ns (prefetch RAM to the builder) and 1.34 ns
(receive FIFO to the slice FIFO). Run 38 put a second register behind the
payload RAMs so that the first one has no other load. The first register
still ended 1.3 to 1.6 ns away, so the change was taken back. The receive
FIFO is rtl/common/async_fifo.sv, which this unit does not own. Closing
166 MHz on these seeds needs the block RAM output register (REGMODE OUTREG)
in the common RAM cells, or a floorplan that holds each block RAM and its
first register together.

### Checks

At commit 3aab5b7 with the comment change that follows it:

- `tb/eth/run.sh` passes (448 checks). It now also opens a session just
  below the end of the ring, checks that no ring read crosses the end and
  that at least one ends exactly there, and checks the usual gap between
  back-to-back frames. A sender that never splits at the ring end fails the
  first two, and the gap check fails as described above.
- `tb/eth/xcheck.sh` (Icarus, four-state) passes.
- `tb/eth/mutants.sh` catches all eight planted faults.
- `tb/top/regress.sh ci` with `JOBS=2` passes 27 of 27 runs.
- `make lint` is clean.

The ring model of the testbench counted a word that was being delivered in
the cycle of a ring reset, so its read counter went below zero and the
first session after that reset never received data. It now drops that word.

Runs 25 to 40 were made into `build/eth/ooc_a` to `build/eth/ooc_p`
(in order, one folder per run), run 24 into `build/eth/ooc_before`, all with
the command above.

## Results of the area passes

After the second area pass (run 22, commit 5adecf2), against run 21:

| Clock | Target | Run 21, seed 1 | Run 21, seed 2 | Run 22, seed 1 | Run 22, seed 2 |
|---|---|---|---|---|---|
| tx_clk | 166 MHz | 135.45 MHz, fail | 134.86 MHz, fail | 135.54 MHz, fail | 138.20 MHz, fail |
| rx_clk | 166 MHz | 171.97 MHz | 190.91 MHz | 188.29 MHz | 196.19 MHz |
| control_clk | 166 MHz | 224.52 MHz | 223.91 MHz | 182.08 MHz | 204.29 MHz |

| Resource, packed alone (`--pack-only`) | Run 21 | Run 22 |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 4,953 | 4,751 |
| Flip-flops | 3,502 | 3,424 |
| TRELLIS_DPR16X4 | 22 | 14 |
| DP16KD | 5 | 5 |
| MULT18X18D | 0 | 0 |

tx_clk clears the 125 MHz clock with 0.6 ns to spare on seed 1. The worst
tx_clk paths of run 22 are the ones described below, the sender's state
decision (seed 1) and the parser's byte enable (seed 2):

```
Info:      setup  0.00  7.24 Source parser.peer_mac_TRELLIS_FF_Q_23.CE
Info: 1.50 ns logic, 5.74 ns routing
```

Earlier figures, run 21 against the netlist of run 14 measured again with
the same command:

| Clock | Target | Run 14, seed 1 | Run 14, seed 2 | Run 21, seed 1 | Run 21, seed 2 |
|---|---|---|---|---|---|
| tx_clk | 166 MHz | 146.18 MHz, fail | 139.41 MHz, fail | 135.45 MHz, fail | 134.86 MHz, fail |
| rx_clk | 166 MHz | 181.03 MHz | 179.69 MHz | 171.97 MHz | 190.91 MHz |
| control_clk | 166 MHz | 193.42 MHz | 225.28 MHz | 224.52 MHz | 223.91 MHz |

| Resource | Run 14 | Run 21 |
|---|---|---|
| Total LUT4s (nextpnr, carry cells count twice) | 5,175 | 4,647 |
| LUT4 / CCU2C (Yosys) | 3,819 / 612 | 3,381 / 567 |
| Flip-flops | 4,461 | 3,502 |
| DP16KD | 5 | 5 |
| TRELLIS_DPR16X4 | 22 | 22 |
| MULT18X18D | 0 | 0 |

The requirements estimate 3,500 LUTs and 8 RAMs for this unit. Run 21 is
still a third above that estimate. Run 21 also carries the session and
kept-pointer rules of the specification, which cost about 90 LUT4s in the
record sender (a 32-bit session compare, the pointer load from ``ack_held``
and the close on ``ring_ready``).

tx_clk fails the 166 MHz target on both seeds and clears the 125 MHz clock
(8.0 ns) with 0.6 ns to spare. rx_clk and control_clk meet the target.

## Area pass

Per module, in Yosys LUT4s with carry cells counted twice, and flip-flops.
Each module was synthesized alone, and the whole unit with:

```
yosys -p "read_slang --empty-blackboxes $(yosys-config --datdir)/ecp5/cells_bb.v \
  rtl/common/*.sv (the six cells above) rtl/eth/*.sv (in the order above); \
  synth_ecp5 -nowidelut -top ethernet_unit; stat"
```

| Module | Before | After | Cause of the change |
|---|---|---|---|
| eth_tx_frame | 1,230 / 877 FF | 961 / 429 FF | header bytes selected by position from the frame fields instead of a loaded 464-bit shift register, ARP positions mapped onto the UDP fields, IP checksum summed over that selection instead of through a six-way addend multiplexer |
| eth_register_engine | 680 / 759 FF | 450 / 370 FF | source IP, port, sequence and count of the four cache entries kept in the reply cache block RAM and compared one word per cycle, reply address taken from the parser instead of a copy |
| eth_rx_parser | 829 / 712 FF | 777 / 687 FF | ones' complement sums in 17 and 18 bits, window flags instead of range compares, request bytes written at their frame index |
| eth_record_sender | 1,341 / 962 FF | 1,407 / 938 FF | session compare, kept-pointer load and ring-reset close added, datagram-size compares on 9 bits |
| ethernet_unit | | | ARP reply address registers (80 flip-flops) removed |

The ARP and register reply destination is now read from the parser's
sender fields, which the parser holds while a reply is pending. Those fields
have no reset, so a receive reset during a pending reply keeps its
destination, as the separate copies did before.

What did not help:

- Selecting the header bytes by position in a plain 58-way case per kind
  saved 440 flip-flops but only 30 LUT4s, because ARP and UDP put different
  fields at the same positions. Mapping ARP onto the UDP positions took
  another 70.
- Indexing the selection with ``60 - position`` put a carry chain in front
  of the seven-level multiplexer and dropped tx_clk to 112 and 122 MHz (run
  15). The index is now held in a register counting down (run 16) and the
  ARP positions come from a constant table (run 18).
- The register window multiplexer (14 registers of up to 32 bits) is about
  300 LUT4s and has no cheaper form without dropping read-back. It stays.
- The sender's 46-bit offsets were left at full width. The acknowledge
  range check needs them, and a distance form of the resend limit saves only
  about 40 LUT4s with a new ordering hazard at go-back.

## Second area pass

Neither full image fit the device, so the unit was packed alone and cut
without changing a port, a register, an output or a rate. Logic cells are
TRELLIS_COMB from the pack of the whole unit:

```
yosys -p "read_slang --empty-blackboxes --top ethernet_unit \
  $(yosys-config --datdir)/ecp5/cells_bb.v (the files above); \
  synth_ecp5 -nowidelut -top ethernet_unit -json build/eth/ethernet_unit.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only \
  --json build/eth/ethernet_unit.json --log build/eth/pack.log
```

| Step | Logic cells | Cause of the saving |
|---|---|---|
| A counter read takes the word the scanner writes back, after waiting up to 16 cycles for it | 4,953 to 4,909 | the counter bank needs one read port, eight distributed RAMs fewer |
| Replies take their address from the parser fields in one place, the frame fields are loaded on every idle cycle from the reply or the record, the lengths come from one payload byte count | 4,909 to 4,832 | three-way address selections and six length adders become two-way selections and three adders |
| One CRC step for data and padding | 4,832 to 4,818 | the padding step was a second 32-bit XOR network |
| One board IP compare for the IP destination (byte 33) and the ARP target (byte 41), ARP header compared as it passes, resend flag as `send_words != high_words` | 4,818 to 4,751 | a 32-bit compare, 128 flip-flops and a 46-bit magnitude compare |

The counter read still answers within the documented lag of 18 eth_tx
cycles, because the word is taken when the scanner writes it, events up to
two cycles earlier included. The resend flag relies on high_words never
lying below send_words (every change of send_words is a commit that raises
high_words with it, a go-back to ack_words, or a clear of both). The
testbench now checks that on every eth_tx cycle, and a sender that never
raises high_words fails it.

What did not help:

- One 15-way selection of the register window instead of the two registered
  halves saved 84 LUT4s with eth_registers synthesized alone, but cost 16
  logic cells in the whole unit, so it was not kept.
- Merging adders in the request engine (the answer address as one 8-bit
  increment, the fetch address as one addition) and holding the last header
  index in the frame builder saved 16 logic cells (4,735). Run 23 then gave
  tx_clk 133.74 MHz on seed 1 and rx_clk 161.21 MHz on seed 2, below run 21,
  so the change was taken back. Its rx_clk logic is the same as in run 22,
  so the drop comes from placement alone.

## Runs

| Run | Change | tx_clk seed 1 | tx_clk seed 2 |
|---|---|---|---|
| 1 | first version, 4,096-byte receive FIFO (6 EBRs) | 72.19 MHz (rx_clk 83.83 MHz) | stopped after 10 min in placement |
| 2 | frame checks, cache lookup and acknowledge path pipelined | no placement | no placement |
| 3 | receive FIFO 2,048 bytes (5 EBRs) | 92.82 MHz | 90.06 MHz |
| 4 | every EBR output registered before use | 116.27 MHz | 120.41 MHz |
| 5 | header from a shift register, counters in distributed RAM | 110.63 MHz | 110.53 MHz |
| 6 | two-stage counter scanner, one checksum addition per cycle | 117.40 MHz | 118.61 MHz |
| 7 | slice FIFO after the receive FIFO, registered hold and lengths | 125.33 MHz | 130.28 MHz |
| 8 | parser byte register, down-counted ring words | 127.65 MHz | 134.30 MHz |
| 9 | registered checksum addend, two-cycle window access | 138.10 MHz | 141.18 MHz |
| 10 | three-cycle window access, one-LUT parser accept | 125.28 MHz | 128.97 MHz |
| 10 | same netlist, seeds 3 and 4 | 127.75 MHz | 131.96 MHz |
| 11 | parser input register enabled a cycle ahead, registered plan flag | 136.17 MHz | 133.99 MHz |
| 12 | IP end offsets captured early, datagrams hidden before a go-back | 139.90 MHz | 125.69 MHz |
| 13 | array resets as loops and explicit state choices, for Icarus | 140.19 MHz | 135.61 MHz |
| 14 | last byte index latched with the frame, resend flag every cycle | 146.18 MHz | 139.41 MHz |
| 15 | session rules, kept pointers, header by position, reply cache keys in block RAM | 112.21 MHz | 122.40 MHz |
| 16 | checksum over the header selection, selection index in a register, 9-bit size compares | 125.83 MHz | 121.34 MHz |
| 17 | session-open compare registered | 121.48 MHz | 124.91 MHz |
| 18 | ARP positions from a constant table and a UDP down-counter | 139.55 MHz | 134.07 MHz |
| 19 | sender's read-ready as a register instead of a state decode (reverted) | 136.50 MHz | 127.78 MHz |
| 20 | ARP table as a plain vector for Icarus, same logic as run 18 | 129.20 MHz | 134.37 MHz |
| 21 | session closed on the buffer's ring_ready instead of a pointer compare | 135.45 MHz | 134.86 MHz |
| 22 | second area pass (above) | 135.54 MHz | 138.20 MHz |
| 23 | request engine and frame builder adders merged (taken back, rx_clk 179.99 and 161.21 MHz) | 133.74 MHz | 135.14 MHz |

The seed columns of runs 5 and 6 are in the order the two runs finished,
because only their summary lines were kept.

## Cause and fix

In run 2 the static placer never legalised the block RAMs. On seeds 1 to 4
the RAM overlap stayed at 16.7 % (one of six DP16KD) for more than 13,000
iterations, and the runs were stopped. The 4,096 x 9 receive FIFO was the only
RAM split by depth into two DP16KD. With a 2,048-byte FIFO in one DP16KD the
placer converges in about three minutes. The FIFO holds one full-size frame
or 32 minimum-size frames.

Run 3 showed the block RAM read delay:

```
Info:   clk-to-q  5.05  5.05 Source receive_fifo.mem.0.0.DOB1
Info:      logic  0.21  7.15 Source engine.request_buffer.waddr_...
Info:                               rtl/eth/eth_rx_parser.sv:156.24-156.48
Info: 7.07 ns logic, 3.71 ns routing
```

A DP16KD without its output register has 5.05 ns clock to output, and Yosys
does not use that register. Every RAM read now lands in a fabric flip-flop or
a distributed RAM before any logic: the receive FIFO feeds a four-entry
distributed-RAM FIFO, the frame builder registers both payload RAMs, and the
request engine registers its request byte.

Runs 4 to 10 removed logic levels in the eth_tx control paths: the header
multiplexer (8.6 ns, 6.7 ns of it routing), the counters (16 x 32 flip-flops
and adders replaced by a scanned distributed RAM, 870 flip-flops fewer), the
IP checksum adder tree, the UDP sum window, the datagram length and ring word
count in the sender, and the register window read. What is left is routing.
The worst paths of run 10 have 1.5 to 1.7 ns of logic and 6.3 ns of routing:

```
Info:   clk-to-q  0.46  0.46 Source sender.complete_words_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  7.98 Source rd_req_ready_LUT4_C_Z_..._TRELLIS_FF_DI_Q_TRE
Info: 1.71 ns logic, 6.27 ns routing
Info:   clk-to-q  0.46  0.46 Source slice.out_valid_TRELLIS_FF_DI.Q
Info:      setup  0.00  7.75 Source parser.peer_ip_TRELLIS_FF_Q_26.CE
Info: 1.50 ns logic, 6.25 ns routing
```

The first is the sender's state decision after a prefetch, the second the
parser's byte enable, which reaches about 400 flip-flops. Run 10 has fewer
logic levels than run 9 and is slower on both seeds, so the remaining spread
comes from placement. Runs 11 and 12 moved the sender's plan decision, the
parser's input enable and the IP length compare off the worst paths, and the
two seeds of run 12 lie 14 MHz apart with routing at 6.0 ns of 8.0 ns. Run 13
changes no logic and gives 140.19 and 135.61 MHz. Run 14 takes the frame
builder's length subtraction and the sender's 46-bit resend compare off the
state paths. Its worst paths still have 1.7 to 2.3 ns of logic and 4.5 to
5.5 ns of routing.

The rx_clk limit is the write side of rtl/common/async_fifo.sv (full flag from
write_next), as for the link receiver.

Run 15 had a subtraction (``60 - position``) ahead of the header selection:

```
Info: 2.46 ns logic, 5.71 ns routing
Info:   clk-to-q  0.46  0.46 Source builder.header_next_..._CCU2C_..._TRELLIS_FF_Q_2.Q
Info:      setup  0.00  8.17 Source builder.header_byte_TRELLIS_FF_Q_1.DI
```

Run 16 showed the session-open compare (32 bits, from the parser's
session field) driving the clock enable of the host address registers. The
compare is now registered and the open is taken a cycle later, while the
parser still holds the frame's fields. Run 17 then showed the ARP position
adders in front of the selection index, and run 18 replaced them with a
table. The worst paths of run 18 are again the sender's state decision, with
1.7 ns of logic and 5.5 ns of routing:

```
Info:   clk-to-q  0.46  0.46 Source rd_ready_LUT4_D_C_LUT4_B_Z_TRELLIS_FF_DI.Q
Info:      setup  0.00  7.17 Source sender.behind_..._TRELLIS_FF_Q.CE
Info: 1.71 ns logic, 5.46 ns routing
```

Run 19 registered the sender's read-ready flag, which feeds that state
decision. Both seeds got slower, and its seed 2 path moved to the ring-end
split of a read request (two carry chains in series, ``0x800000 - address``
and the compare with the words left), so the change was taken back.

Runs 15 to 18 were made with `build/eth/ooc_ethernet_unit` as the output
folder and the command above, run 19 with `build/eth/ooc_run19` and run 21
with `build/eth/ooc_final`, run 22 with `build/eth/ooc_area2` (the command
above) and run 23 with `build/eth/ooc_area3`. Runs 18 and 20 have the same logic and lie 10
and 0.3 MHz apart on the two seeds, which is the spread that placement alone
gives this unit. Run 14 was measured again into
`build/eth/ooc_base` from the rtl/eth sources of commit a615a4b and gave the
same figures.

## Not done or not checked

- tx_clk misses 166 MHz by 7 to 11 % on the final netlist (run 40), on the
  block RAM reads described under "What limits it now". It clears the
  125 MHz clock with 1.2 ns to spare on the worse seed.
- The reduced image was not routed again, so the effect of the builder's
  registered choice on the 8.6 ns path there is not measured.
- Cross-domain paths (control to tx_clk up to 5.8 ns) are handshake data and
  are not constrained. They are held for at least two destination cycles
  before they are sampled.
- Hold timing was not looked at.
- The unit (4,803 logic cells placed) is above the requirements' estimate
  of 3,500 LUTs.
- Runs 15 to 40 are on seeds 1 and 2 only.

## Address compares from byte flags

In the routed physics image of 5d6d1ec the transmit clock was held by the
receive parser, from its byte window to `recent_is_board_ip` and on into
`dst_ip_ok` and `arp_target_ok` (8.34 ns, 6.84 ns of it routing), and by
its other address compares (8.44 ns). The window is 56 bits that move on
every taken byte. The IP destination and the ARP target were a 16-bit
compare of the window's last two bytes with the lower half of the board IP,
the MAC destination a 48-bit compare with the board MAC and with all ones,
and the destination port a 16-bit register compared with both port settings
at the end of the frame.

Every byte is now compared, as it enters the input register, with each
byte of the board IP, the board MAC, the broadcast address and both UDP
ports (15 flags). A run flag per address byte moves along with the window,
so the bytes that entered it last are known to match the first bytes of an
address. Each check is then the longest run and the flag of the byte in the
input register, one LUT on two flip-flops. The 16-bit destination port
register became two flags. The compares read the settings as each byte
arrives, so a port or address written during a frame applies from the byte
that follows, where the port setting used to be read at the end of the
frame.

With the window compares gone, the parser's end-of-frame decisions were its
longest internal paths (the IP checks with the length range compares, and
the UDP length against the IP length less 20). The IP checks are now split
into a header and a size term, and the UDP length is compared with a
registered IP payload length, both joined in the fold state. The results
are the same, taken one state later, and the fold and check states read
them only after that.

The testbench never sent a request that only the IP checks refuse, so a
parser that dropped the address, the size or the length check passed all
449 checks. Three requests without a UDP checksum now cover them: one to
another IP address, one cut two bytes short of its IP length (three
operations, so the frame is not padded) and one whose UDP length
disagrees with its IP length. With them tb/eth/run.sh gives 457 passed on
the RTL of 4041ef2 and of 09d4b19 (449 passed without them, on 4041ef2
and on 9b3cbc3). `tb/eth/xcheck.sh` passes, `tb/eth/mutants.sh` catches all eight
mutants, and `tb/top/regress.sh ci`
passes 27 of 27 on a4d6a87, which carries this parser.

Planted faults, each taken out again:

| Fault | tb/eth/run.sh |
|---|---|
| last IP byte compared with board_ip[15:8] | 27 failed (ARP replies, requests) |
| MAC run fed from the wrong byte flags | 24 failed |
| record port's second byte compared with its first | 24 failed (records) |
| IP check without the header term | 5 failed |
| IP check without the size term | 4 failed |
| length check always true | 3 failed |

The last three passed all 449 checks of the earlier testbench.

The unit was run with the command above (with rtl/common/reset_copy.sv
added after rtl/common/reset_sync.sv, which ethernet_unit needs since
c509d6b) and seeds "1 2 3". The parser's latest endpoint comes from the same
runs repeated with `--detailed-timing-report`, and the parser alone from
`flow/ooc.sh eth_rx_parser 166 "1 2 3" OUT rtl/eth/eth_pkg.sv
rtl/eth/eth_rx_parser.sv`. MHz unless marked:

| Version | tx_clk 1 / 2 / 3 | rx_clk 1 / 2 / 3 | control_clk 1 / 2 / 3 | Parser's latest endpoint in the unit, ns | Parser alone | Logic cells / FF |
|---|---|---|---|---|---|---|
| 4041ef2 | 147.82 / 153.87 / 150.04 | 176.40 / 198.49 / 168.61 | 239.75 / 208.29 / 220.41 | 6.20 / 6.26 / 5.97 | 188.04 / 192.42 / 187.65 | 4,848 / 3,517 |
| 09d4b19 | 153.87 / 152.21 / 150.88 | 184.57 / 185.12 / 183.28 | 247.28 / 266.10 / 207.68 | 6.28 / 6.24 / 5.95 | 199.52 / 202.39 / 205.89 | 4,824 / 3,549 |

The unit's tx_clk limit is unchanged: block RAM reads into the frame
builder (5.05 ns clock to output) and the record sender's slot logic, both
away from the parser and within the seed spread of earlier runs. In the
parser the address compares no longer appear among the late endpoints.
Its latest endpoints are now the checksum accumulators (`udp_sum` and
`ip_sum`, a 26-bit addition of the selected byte) and `request_ok`, about
6.0 to 6.3 ns. The new byte flags, loaded from the slice FIFO's distributed
RAM through the 8-bit compares, arrive at 5.19 / 5.57 / 5.32 ns.

Not checked: the physics image was not routed with this parser, so the
routed 113.5 to 119.9 MHz is not measured again. Out of context the
parser's latest endpoint did not move, because the checksum adders sit at
the same arrival as the old compares. They are the next parser paths to
shorten.

## Enables of the routed physics image

The routed physics image of 89e4c1e (seed 2) reached 111.8 MHz on tx_clk.
Apart from the parser, its latest tx_clk endpoints in this unit were clock
enables. `flow/late_endpoints.py` groups endpoints by cell name, and Yosys
names a cell after a neighbouring net, so we identified the registers from
the nets at their data inputs in the detailed timing report of that run:

| Group in the late-endpoint list | Registers | Latest arrival | Cone of the enable |
|---|---|---|---|
| `ethernet.sender`, 48 enables | `waiting_wr_ptr`, `waiting_ack` (data inputs `wr_ptr` and `ack_words`) | 8.57 ns | `fetch_length == 0`, mapped as a chain of six LUTs, and the state decode |
| `ethernet.master_crossing`, 57 enables | `dst_request_hold` | 7.53 ns | the engine's `bus_start`, a decode of its state and of the operation code, four LUT levels |
| `ethernet.engine.request_buffer`, 32 enables | the engine's `result` | 7.24 ns | the same decodes inside the state case, five levels |

The names `ack_in_src`, `accept_one` and `request_buffer` come from nets
that share LUTs with these cones. The acknowledge synchronizer of the
crossing only reaches `src_busy`, `src_done` and `src_response`. The LUT
counts are those of the unit's own Yosys netlist, because the report holds
arrivals at register inputs only and the full image was not synthesized
again for this.

### Changes

- Sender (18a2866). `fetch_empty` is written in CHOOSE beside
  `fetch_length`, from the inputs of the choice:
  `(room_short && room[8:0] == 0) || available_capped == 0`. It equals
  `fetch_length == 0` for all 2^19 input values (checked exhaustively once)
  and an assertion in the sender compares the two on every cycle. DECIDE and
  the snapshot use the flag.
- Engine (3fd1255). `known` and `operation_write` are decoded on each shift
  from the byte that becomes the operation code, `issuing` and `waiting`
  follow the ISSUE and WAIT states, and `result` and `error` are loaded from
  these flags outside the state case. `bus_start`, which is also the load of
  `dst_request_hold`, is one LUT of four registers. An assertion compares the
  flags with the state and the code. eth_handshake is unchanged.
- The receive FIFO takes the change of the dual-clock FIFO's RAM enable
  described in runs/sdram_timing.md (4a418a4).

LUT levels in front of the enables, counted on the Yosys netlist of the
unit:

| Enable | f76b156 | 3fd1255 |
|---|---|---|
| wait snapshot (48 registers) | 6 | 3 |
| `dst_request_hold` (57) | 4 | 1 |
| `result` and `error` (33) | 5 | 2 |

No cycle changed. A trace of the unit's transmit outputs, the ring read
interface, `ack_ptr`, the `bus_*` signals of the crossing and the
control-side outputs, sampled on every clock of the testbench run, is
identical on f76b156 and 3fd1255 (463,609 changes over 4 ms, with the new
window step). The trace harness was a one-off and is not part of the
testbench.

### Out of context

The command list of the unit now needs rtl/common/reset_copy.sv. Both runs
used the ooc.sh of e6aa181, which only adds the detailed timing report:

```
flow/ooc.sh ethernet_unit 166 "1 2 3" build/ooc_after/eth \
  rtl/common/reset_sync.sv rtl/common/reset_copy.sv rtl/common/sync_bits.sv \
  rtl/common/pulse_sync.sv rtl/common/async_fifo.sv rtl/common/sync_fifo.sv \
  rtl/common/ram_sdp.sv rtl/eth/eth_pkg.sv rtl/eth/eth_handshake.sv \
  rtl/eth/eth_rx_mac.sv rtl/eth/eth_rx_parser.sv rtl/eth/eth_register_engine.sv \
  rtl/eth/eth_record_sender.sv rtl/eth/eth_registers.sv rtl/eth/eth_tx_frame.sv \
  rtl/eth/eth_tx_mac.sv rtl/eth/ethernet_unit.sv
```

f76b156 went into `build/ooc_before/eth`, 3fd1255 into `build/ooc_after/eth`.
Seeds 1 / 2 / 3, routed `Max frequency` and latest arrivals from
`report_<seed>.json`:

| | f76b156 | 3fd1255 |
|---|---|---|
| tx_clk | 147.82 / 153.87 / 150.04 MHz | 142.51 / 152.16 / 155.64 MHz |
| rx_clk | 176.40 / 198.49 / 168.61 MHz | 169.72 / 191.50 / 189.79 MHz |
| control_clk | 239.75 / 208.29 / 220.41 MHz | 220.65 / 209.51 / 226.65 MHz |
| wait snapshot enables | 5.87 / 5.61 / 5.69 ns | 4.55 / 4.59 / 4.28 ns |
| `dst_request_hold` enables | 5.71 / 5.05 / 5.91 ns | 3.12 / 3.23 / 3.04 ns |
| `result` and `error` enables | 5.75 / 5.18 / 5.52 ns | 3.97 / 3.81 / 4.07 ns |
| receive FIFO `ram_enable` | 5.82 / 5.34 / 5.24 ns | 4.83 / 4.70 / 4.44 ns |
| tx_clk endpoints after 5 ns not fed by a RAM | 358 / 316 / 459 | 154 / 105 / 122 |
| LUT4 / CCU2C / FF (Yosys) | 3,292 / 583 / 3,517 | 3,290 / 583 / 3,522 |

The worst tx_clk path of every seed is still a block RAM read and the wire
behind it, so the frequency moves with placement:

| Seed | f76b156 | 3fd1255 |
|---|---|---|
| 1 | prefetch RAM to `builder.record_word`, 6.76 ns (1.72 ns routing) | prefetch RAM to `builder.record_word`, 7.02 ns (1.97 ns routing) |
| 2 | receive FIFO RAM to its slot, 6.50 ns (1.45 ns) | prefetch RAM to `builder.record_word`, 6.57 ns (1.53 ns) |
| 3 | prefetch RAM to `builder.record_word`, 6.66 ns (1.62 ns) | request buffer RAM to `engine.fetch_byte`, 6.43 ns (1.38 ns) |

The latest fabric endpoints after the change are the sender's acknowledge
check (`ack_take`, 6.73 ns on seed 1) and its block parser
(`complete_words`, 6.57 / 6.30 / 6.34 ns), which decodes the returned word
over up to six LUTs. Neither was changed, and the block parser was as late
before (6.25 ns on seed 1).

### Checks

| Run | f76b156 | 3fd1255 |
|---|---|---|
| `tb/eth/run.sh` | 449 passed, 0 failed | 450 passed, 0 failed |
| `tb/eth/mutants.sh` | 8 of 8 caught | 8 of 8 caught |
| `tb/eth/xcheck.sh` | pass | pass |
| `make lint` | clean | clean |
| `JOBS=3 tb/top/regress.sh ci` | not run | 27 of 27 pass, about 8 minutes |

The testbench now also shrinks the window to 4,096 bytes below the
outstanding data and sends a small acknowledge, so the sender measures
again with no room at all and must stay silent. Before that step, a
`fetch_empty` without its room term passed the whole testbench. With the
step it stops on the sender's assertion, and without the assertion it
fails `record datagram arrives`. An engine whose `known` ignores code 02
stops on the engine's assertion, and without the assertion it fails
`write echoed` and seven more checks. Both faults were planted in copies and
are not in the tree. Icarus does not compile concurrent assertions, so
`tb/eth/xcheck.sh` now passes `-gsupported-assertions` and the Verilator
run checks them.

Not run: the full image, so the effect on its 111.8 MHz is not measured.
Hold is not reported by these runs.

## Block RAM output registers and the sender's pipeline

On 29f63cd every seed of the unit was held at tx_clk by a block RAM read
(5.05 ns clock to output) into a register: the record sender's prefetch RAM
into the frame builder's `record_word`, the reply cache into `reply_word`
and `engine.cache_word`, and the request buffer into `engine.fetch_byte`.
The latest fabric endpoints were in the sender. The group that the
late-endpoint list names `ack_take` is, from the cone of its data input in
the Yosys netlist, the `outstanding` flag (a 46-bit compare of the send and
acknowledge pointers), and next to it came the block parser's
`complete_words`, decoded from the returned word over up to six LUTs.

### Changes

- The prefetch RAM, the reply cache and the request buffer are
  `ram_sdp_outreg` cells, read every cycle with the output register on. The
  word now leaves the block's output register two cycles after its address,
  where it used to leave a fabric register, so the builder and the engine
  read `rdata` directly and no cycle at the unit's ports changes. The
  engine's lookup keeps `cache_word` behind the output register and one more
  pipeline stage, and the last entry is still decided in the cycle before
  CHOOSE.
- `outstanding` is formed from two registered 23-bit compares and a
  registered copy of `session_open`, so it follows the pointers two cycles
  late instead of one. It only holds the resend timer at zero and enables
  the timeout.
- The acknowledge range compares (`ack_above`, `ack_below`,
  `ack_advances`) are split into 23-bit halves in one cycle and joined in
  the next. `ack_compared` marks the joined flags, so an acknowledge is
  taken or refused a cycle later, and `ack_busy` covers the new stage.
- The block parser decodes the returned word's type, its count against 0
  and 64 and three times the count as the word is registered from
  `rd_data`, keeps `received + 1` and `block_left == 1` in registers, and
  loads `complete_words` from `received_next`. An assertion compares these
  registers with the word and the counts on every cycle. A parser whose
  count flag tested above 63 instead of 64 stopped on it.

The port trace of `tb/eth/run.sh` (every signal of the testbench's top
level, which holds every port of the unit, dumped by Verilator) is
identical between 2103271 and 9a6cc14 without the split acknowledge
compares. The trace harness was a one-off and is not committed. The split
compares shift acknowledges by a cycle, and with them the datagram count of
the run (433 instead of 434).

### Out of context

The command of the previous section with `rtl/common/ram_sdp_outreg.sv`
added after `rtl/common/ram_sdp.sv`, seeds 1 2 3 at 166 MHz, with the ooc.sh
that reads the DP16KD ports from the installed `cells_sim.v`. The tree of
29f63cd went into `build/ooc_base/out`, 9a6cc14 into `build/ooc_b/out`.

| | 29f63cd | 9a6cc14 |
|---|---|---|
| tx_clk | 153.68 / 146.24 / 148.02 MHz | 152.65 / 158.91 / 150.92 MHz |
| rx_clk | 199.20 / 177.59 / 198.53 MHz | 193.09 / 203.79 / 199.84 MHz |
| control_clk | 182.05 / 205.85 / 200.40 MHz | 192.46 / 171.61 / 181.82 MHz |
| latest builder endpoint | 6.51 / 6.64 / 6.61 ns (`record_word`) | 6.02 / 6.06 / 6.11 ns (header selection) |
| latest engine endpoint | 6.41 / 6.31 / 6.34 ns (`fetch_byte`) | 6.03 / 6.06 / 6.12 ns (lookup enables) |
| latest sender endpoint | 6.32 / 6.84 / 6.41 ns (`outstanding`) | 6.18 / 5.53 / 6.22 ns (request split, `fill_slot`) |
| `complete_words` | 6.30 / 6.41 / 5.55 ns | 5.35 / 4.64 / 5.44 ns |
| reply cache read, latest endpoint | 6.59 ns at worst | 2.98 ns at worst |
| request buffer read, latest endpoint | 6.41 ns at worst | 2.13 ns at worst |
| LUT4 / CCU2C / FF / DP16KD (Yosys) | 3,307 / 583 / 3,554 / 5 | 3,218 / 610 / 3,571 / 6 |
| logic cells placed | 4,863 | 4,848 |

The extra DP16KD is the reply cache: `ram_sdp_outreg` tiles at most 18 bits
wide, so its 32-bit words take two blocks where Yosys had used one block in
36-bit mode. The LUT count falls by 89 with the fabric read registers and the
parser's decode gone. `make pack` on 9a6cc14 passes for both images, with
157 DP16KD in the physics image and 205 of 208 (99%) in the calibration
image, one more each than the 156 and 204 of e0f3e0f.

### What limits it now

tx_clk still misses 166 MHz on every seed. No block RAM of `rtl/eth` is on
a late path any more. The worst paths are:

- the receive parser's checksum accumulators (`udp_sum` and `ip_sum`, from
  the selected byte) and its address byte flags (`byte_is_mac`), 6.29 to
  6.63 ns with 4.1 to 5.1 ns of routing;
- the receive FIFO's block RAM (`async_fifo` in `rtl/common`, output
  register off) into its slot registers, 6.10 to 6.38 ns, 5.05 ns of it the
  block's clock to output;
- the sender's request split (`to_ring_end` against `request_left` into
  `rd_req_len`), the engine's lookup enables and the builder's header
  selection, 6.0 to 6.2 ns.

```
seed 1: 2.13 ns logic, 4.42 ns routing  parser.data -> udp_sum (CCU2C chain)
seed 2: 2.23 ns logic, 4.06 ns routing  parser.data -> udp_sum (CCU2C chain)
seed 3: 1.50 ns logic, 5.13 ns routing  slice.read_ptr -> parser.byte_is_mac
```

### Checks

| Run on 9a6cc14 | Result |
|---|---|
| `tb/eth/run.sh` | 515 passed, 0 failed |
| `tb/eth/xcheck.sh` | 1 passed, 0 failed |
| `tb/eth/mutants.sh` | 8 of 8 caught |
| `JOBS=3 tb/top/regress.sh ci` | 27 of 27 pass, about 17 minutes beside other jobs |

Not run: the full image, so the routed transmit clock is not measured
again. Hold is not reported by these runs.

## Record sender that reads each ring word once

On 9462dbf the sender keeps the words it fetched past the last whole block
of a datagram in the prefetch buffer as the start of the next one (see the
record datagrams in `doc/transport.rst`). The change adds a 9-bit carried
count, a 23-bit fetch address (the send pointer plus the carried count,
registered), a buffer base per slot and a fill address, and one state
(TRIM) that subtracts the carried words from the datagram's reach. The
parser and the buffer address are no longer cleared for every fetch. On
407c80b the sender has four slots instead of two and starts a fill while
the buffer in use spans less than 660 words.

The command of the previous section with seeds 1 2 3 at 166 MHz, on copies
of `rtl/eth` of each commit, in the build folder of this change:

| | d7d29c7 | 9462dbf | 407c80b |
|---|---|---|---|
| tx_clk | 157.18 / 155.76 / 160.93 MHz | 157.46 / 166.58 / 163.08 MHz | 164.23 / 157.93 / 158.20 MHz |
| rx_clk | 185.49 / 189.79 / 184.84 MHz | 189.29 / 198.85 / 183.12 MHz | 207.56 / 189.00 / 177.40 MHz |
| control_clk | 248.88 / 230.10 / 257.47 MHz | 227.58 / 190.33 / 251.76 MHz | 218.53 / 212.81 / 220.99 MHz |
| latest sender endpoint | 5.57 / 6.08 / 5.67 ns | 5.37 / 5.58 / 6.05 ns | 5.76 / 5.97 / 6.15 ns |
| LUT4 / CCU2C / FF / DP16KD (Yosys) | 3,207 / 610 / 3,607 / 6 | 3,261 / 647 / 3,689 / 6 | 3,417 / 656 / 3,845 / 6 |

The worst tx_clk path of seeds 1 and 3 of every tree is the receive FIFO's
block RAM into its slot registers (5.05 ns clock to output, 6.1 to 6.4 ns
in all), which the change does not touch. On seed 2 of 407c80b it is
`record_pending`, now a four-way select of the slot flags, into the frame
builder's state (6.33 ns over six LUT levels of sender and builder). The
sender's own latest endpoints are the acknowledge check (`ack_take` in the
late-endpoint list), as before.

The first form of the four slots compared the buffer span with 660 in the
same cycle as the subtraction. It fell to 130.92 / 136.91 / 144.38 MHz,
limited by that chain of two carry chains (7.64 ns on seed 1). The span is
now registered and compared in the next cycle. The room flag is then two
cycles behind the buffer position, which is safe because a finished frame
only adds room and a fill decided after APPLY or PLAN sees a fresh flag. An
assertion checks the room whenever a fill starts, and a copy whose room
flag was held high stopped on it in `tb/eth/run.sh`.

Not run: the full image, so the routed transmit clock of the physics image
is not measured with this sender. Hold is not reported by these runs.

## Prefetch lead

69a343b clears the sender's wait flag when a fill fetches words, and
c1deb1a takes the first word in use of the datagram on the wire from the
frame builder's read address (`runs/eth_throughput.md`, Prefetch lead while
the SDRAM writes). The second change adds a 10-bit two-way select in front
of the registered `oldest_base`. The command of the previous section, with
`rtl/common/reset_copy.sv` after `reset_sync.sv`, at 166 MHz, seeds 1 2 and
then 3 4, on the tree of 0c5df12 (main, the sender of e5340dc) and on
c1deb1a:

| | 0c5df12 | c1deb1a |
|---|---|---|
| tx_clk, seeds 1 / 2 / 3 / 4 | 164.23 / 157.93 / 153.47 / 159.34 MHz | 159.69 / 153.12 / 161.50 / 148.43 MHz |
| rx_clk | 207.56 / 189.00 / 204.88 / 173.37 MHz | 189.25 / 188.18 / 182.88 / 192.68 MHz |
| control_clk | 218.53 / 212.81 / 243.07 / 216.73 MHz | 211.15 / 207.73 / 221.19 / 200.76 MHz |
| LUT4 / CCU2C / FF / DP16KD (Yosys) | 3,417 / 656 / 3,845 / 6 | 3,424 / 656 / 3,845 / 6 |
| logic cells placed, seed 1 | 5,173 | 5,180 |

tx_clk misses 166 MHz on every seed of both trees, as in every earlier run
of this unit. The mean of the four seeds falls from 158.7 to 155.7 MHz.
Seeds 2 and 3 of c1deb1a end on the receive FIFO's block RAM (5.05 ns clock
to output), which the change does not touch. Seed 1 and the slowest, seed
4, end in the sender's slot logic behind the frame builder's flags, the
kind of path that seed 2 of 407c80b reported: on seed 4 from the builder's
`record_done` over five LUT levels to a clock enable in the sender, 1.50 ns
of logic and 5.24 ns of routing. The lowest figure, 148.43 MHz, is still
18.7% above the 125 MHz of eth_tx.

Not run: the full image, so the routed transmit clock with this sender is
not measured. Hold is not reported by these runs.

## Constant ring ready and the receive FIFO's output register

On the physics reference runs of 9fc30be the transmit clock missed 125 MHz on
both seeds (113.93 and 120.35 MHz). Both paths start in the record sender's
`receiving` register, which was `rd_ready`, and end on the return FIFO's
pointer enables in the SDRAM buffer, four LUT levels and 7.0 to 7.5 ns of
routing later (runs/sdram_timing.md).

The ring returns words only for requests of the fetch under way, and the
block parser takes one on every clock while `receiving` is set. The sender
therefore drives `rd_ready` high, and after flattening the return FIFO's pop
is its own valid flag. Its read side is reset with the transmit reset
(through the buffer's reset copy and the FIFO's reset handshake) and
released at least two clocks after the sender's own reset copy, so no word
is offered while the sender is in reset. An assertion stops on a word offered while the sender is in reset
or outside a fetch. A copy that ends its fetch one word early stops on it in
`tb/eth/run.sh`.

Out of context the next worst transmit paths were the receive FIFO's block
RAM read into its slot registers (seeds 2 and 3, 5.05 ns of clock to output)
and the sender's slot flags into the frame builder (seed 1). The receive FIFO
now uses `async_fifo`'s `OUTPUT_REGISTER` option, so its block RAM is a
`ram_sdp_outreg` cell with the output register on and a third slot keeps one
byte a clock flowing. A received byte reaches the parser one transmit clock
later.

The command of the Prefetch lead section with `rtl/common/ram_sdp_outreg.sv`
after `ram_sdp.sv`, at 166 MHz, one seed per call and two calls at a time.
2ce25e9 is the tree before, dd06039 the constant ready, and the third column
the receive FIFO change (bac4326):

| Seeds 1 / 2 / 3 | 2ce25e9 | dd06039 | bac4326 |
|---|---|---|---|
| tx_clk | 159.69 / 153.12 / 161.50 MHz | 157.51 / 158.76 / 146.20 MHz | 156.94 / 157.28 / 158.76 MHz |
| rx_clk | 189.25 / 188.18 / 182.88 MHz | 195.05 / 172.29 / 195.85 MHz | 190.66 / 199.16 / 190.40 MHz |
| control_clk | 211.15 / 207.73 / 221.19 MHz | 193.35 / 183.45 / 199.60 MHz | 207.94 / 255.56 / 214.18 MHz |
| LUT4 / CCU2C / FF / DP16KD (Yosys) | 3,424 / 656 / 3,845 / 6 | 3,424 / 656 / 3,845 / 6 | 3,449 / 656 / 3,857 / 6 |

Out of context `rd_ready` is an output port, so dd06039 changes the unit's
netlist only in the mapping around `receiving`. Its seed 3 ended in the
register engine (`cache_word` into the enable of `word_valid`, 6.84 ns,
5.13 ns of it routing), a path the change does not touch, and we read the
fall to 146.20 MHz as placement. With the receive FIFO register no seed ends
on a block RAM read. The worst transmit paths are now fabric paths of five
or six LUT levels with 4.6 to 5.1 ns of routing:

```
seed 1: 1.71 ns logic, 4.66 ns routing  sender rd_req_len -> rd_req_valid (request split)
seed 2: 1.29 ns logic, 5.07 ns routing  slice.read_ptr -> parser.byte_is_mac
seed 3: 1.71 ns logic, 4.59 ns routing  sender behind -> sender
```

The second is also the next worst transmit group of the reference run after
the return FIFO (31 `ethernet.parser` endpoints 7.6 to 7.7 ns into the
parser's byte compares on seed 11), so storing the compare flags with each
byte in the slice FIFO is the next step there. The sender's slot flags into
the builder (`record_pending` into the builder's IDLE choice, 6.26 ns on
seed 1 of 2ce25e9) need a registered `record_pending`, which must keep the
builder's extra cycle after `record_done` that stops a frame being sent
twice. Neither was changed.

### Checks

| Run | dd06039 | bac4326 |
|---|---|---|
| `tb/eth/run.sh` | 612 passed, 0 failed | 604 passed, 0 failed |
| `tb/eth/mutants.sh` | 10 of 10 caught | 10 of 10 caught |
| `tb/eth/xcheck.sh` | pass | pass |
| `make lint` | not run | clean |

The count of checks follows the count of datagrams in the run (531 and 523),
which moves when acknowledges arrive a clock later.
`JOBS=2 tb/top/regress.sh ci` on bac4326 passes all 51 results (49 runs,
the shell map comparison and the reload chain) in 19 minutes, with the
sender's new assertion compiled in and never fired.

`tb/top/rates.sh gigabit_full` on bac4326 passes in 945 s of wall time
and keeps the line rate while the links send:

```
RATE ethernet with links: 1410 datagrams in 9691.0 us, 777.1 bytes of blocks on average, 9.324 M records/s, 904.56 Mb/s, line limit 904.56 Mb/s (100.00%), 0 resent
RATE ethernet after links: 237 datagrams in 1626.8 us, 776.0 bytes of blocks on average, 9.324 M records/s, 904.43 Mb/s, line limit 904.43 Mb/s (100.00%), 0 resent
```

The unit testbench's own record rate is 946.68 Mb/s of a 946.68 Mb/s line
limit on both commits. Not run: the full image, so the routed transmit
clock with these changes is not measured. Hold is not reported by these
runs.

## Counter scan and header select (full-image transmit paths)

The two seeded reference placements of 698d7cc (`runs/locked_shell_pnr.md`,
round 9) missed the transmit clock at 109.8 and 118.0 MHz. Seed 42 ended on
the register window's counter scan: the scanned word's flip-flop, the 33-bit
saturating add and its saturation LUT into the distributed RAM's write data
(8.47 ns, 2.14 + 1.19 + 1.73 ns of it routing), and the same sum into
`counter_read`. Seed 41 ended on the frame builder's header select: the
selection index through four LUT levels into `group_bytes` (9.11 ns, 7.5 ns
of it routing between the scattered header fields).

Changes: the counter scan registers the saturated sum and writes it a cycle
later (the word is read again only 16 cycles after its read, so the later
write never races a read of it, and a register read of a counter still waits
for the scanner's write of that counter); the header select keeps the low
three bits of the index and the group as one-hot registers, so both selects
are AND-OR trees of two LUT levels instead of binary multiplexers. Frames
and the register map are unchanged; a counter read still waits for the
scanner to write that counter.

Out of context at 166 MHz (`flow/ooc.sh ethernet_unit 166 "1 2 3"`, the
file list above with `rtl/common/reset_copy.sv` and
`rtl/common/ram_sdp_outreg.sv` added, which the unit now instantiates):

| Seeds 1 / 2 / 3 | 698d7cc | counter scan and header select |
|---|---|---|
| tx_clk | 156.9 / 157.3 / 158.8 MHz | 158.9 / 147.3 / 166.7 MHz |
| rx_clk | 190.7 / 199.2 / 190.4 MHz | 180.4 / 187.1 / 185.6 MHz |
| control_clk | 207.9 / 255.6 / 214.2 MHz | 231.0 / 245.8 / 236.4 MHz |
| LUT4 / CCU2C / FF / DPR16X4 (Yosys) | 3,449 / 656 / 3,857 / 14 | 3,400 / 656 / 3,903 / 14 |

Out of context neither path was the limit before, and seed 2's worst
transmit path after the change is the sender's request split
(`rd_req_valid` into `rd_req_len`, 6.79 ns, 4.46 ns routing), which the
change does not touch; the spread of the three seeds is placement. The
change is for the full image, where these two paths crossed the device.

### Checks

`tb/eth/run.sh`: 604 passed, 0 failed. `tb/eth/mutants.sh`: 10 of 10
caught. `tb/eth/xcheck.sh`: pass. `JOBS=3 tb/top/regress.sh ci`: every
result passes (56 PASS lines, the shell map comparison and the reload chain
among them).

`tb/top/rates.sh gigabit_full +rate_ethernet_with_links` on dfd0b18 (the
same RTL as 5797657) passes in 9.1 minutes with the figures of bac4326:

```
RATE ethernet with links: 1410 datagrams in 9691.0 us, 777.1 bytes of blocks on average, 9.324 M records/s, 904.56 Mb/s, line limit 904.56 Mb/s (100.00%), 0 resent
RATE ethernet after links: 237 datagrams in 1626.8 us, 776.0 bytes of blocks on average, 9.324 M records/s, 904.43 Mb/s, line limit 904.43 Mb/s (100.00%), 0 resent
RATE sdram: 368406 words written, 368406 read, 761902 busy of 2192596 clocks, efficiency 96.71%, 3.095 Gb/s; busiest 100 us: writes 1.531, reads 1.106, together 2.353 Gb/s
```

The four-state runs of the whole top level (`tb/xcheck/run.sh physics` and
`calibration`) pass on the same tree.

## Transmit paths of the routed images (LUT levels)

The routed physics images and the six seeded reference runs of 5797657
missed the transmit clock at 112.2 to 124.0 MHz. Their late transmit
endpoints came back in the same classes on most seeds, each a short path
that crossed the device with 1 to 2.3 ns per wire:

```
8.86  ethernet.engine.fetch_address_CCU2C_S1_2_A1_..._LUT4_Z_1_B...  -> engine.cache_data (five LUTs)
9.17  ethernet.engine.reply_pending_TRELLIS_FF_Q_CE_LUT4_Z_D_...     (engine state into the cache write)
8.42  ethernet.builder.last_byte_LUT4_D_Z_LUT4_D_Z_LUT4_Z_1_D_LUT4_D (sender slot flags into a builder enable)
7.95  ethernet.builder.stage_payload_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_Z_5 -> builder.out_data
```

We cut the levels in front of these registers:

- The register engine names the cache word to write in its state and
  writes it a cycle later, with the data picked by a registered one-hot
  kind (an AND-OR of two LUT levels instead of the state decode followed by
  a six-way select). The last word of a reply now lands three cycles after
  DATA, long before the builder reads it behind the 42 header bytes.
- The engine compares each reply cache word in halves against the peer
  address, port and sequence number as the word is registered, so the
  lookup step only ANDs two flags.
- The record sender's `record_pending` is a register. It looks past the
  done pulse to the next slot, so the builder still starts in its first
  idle cycle. A fill, open or go-back shows a cycle later, and APPLY still
  sees `record_busy` of a frame taken in that cycle, because it waits for
  `slots_hidden`.
- The builder's last stage holds the payload RAM and byte lane one-hot,
  with the header byte cleared in payload bytes, so the output byte is an
  AND-OR of the two read words.

Out of context at 166 MHz, commit 34ab547 against the tree before it
(b4a58ef), seeds 1, 2 and 3 side by side:

```
flow/ooc.sh ethernet_unit 166 "1 2 3" build/eth/ooc_after \
  rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/common/pulse_sync.sv \
  rtl/common/reset_copy.sv rtl/common/async_fifo.sv rtl/common/sync_fifo.sv \
  rtl/common/ram_sdp.sv rtl/common/ram_sdp_outreg.sv \
  rtl/eth/eth_pkg.sv rtl/eth/eth_handshake.sv rtl/eth/eth_rx_mac.sv \
  rtl/eth/eth_rx_parser.sv rtl/eth/eth_register_engine.sv \
  rtl/eth/eth_record_sender.sv rtl/eth/eth_registers.sv rtl/eth/eth_tx_frame.sv \
  rtl/eth/eth_tx_mac.sv rtl/eth/ethernet_unit.sv
```

| Clock, seeds 1 / 2 / 3 | b4a58ef | 34ab547 |
|---|---|---|
| tx_clk | 158.86 / 147.25 / 166.67 MHz | 164.42 / 166.78 / 165.70 MHz |
| rx_clk | 180.44 / 187.13 / 185.60 MHz | 192.79 / 176.62 / 191.83 MHz |
| control_clk | 231.00 / 245.76 / 236.35 MHz | 223.46 / 207.86 / 223.91 MHz |
| LUT4 / CCU2C / FF (Yosys) | 3,400 / 656 / 3,903 | 3,392 / 656 / 3,904 |

We counted LUT levels on the synthesized netlist, a carry chain as one
level, from every flip-flop or RAM output to every flip-flop and RAM input
(all clocks together):

| Register inputs behind | b4a58ef | 34ab547 |
|---|---|---|
| 6 LUT levels | 6 | 3 |
| 5 LUT levels | 72 | 50 |
| of these, register engine | 21 | 7 |
| of these, frame builder | 5 | 3 |
| of these, record sender | 37 | 29 |

The worst transmit paths out of context after the change have three to five
levels with 4.0 to 4.6 ns of routing:

```
seed 1: 5 levels, 6.08 ns (4.58 routing) slice.read_ptr -> parser.byte_is_register_port
seed 2: 5 levels, 6.00 ns (4.50 routing) slice.read_ptr -> parser.byte_is_register_port
seed 3: 3 levels, 6.03 ns (3.97 routing) parser.data -> parser.ip_total
```

Not done, and so not yet at three to four levels everywhere:

- The engine's lookup enables (`hit` and its fields, seven inputs at five
  levels) and the sender's request split (`rd_req_len`, the 27 remaining
  sender inputs at five levels).
- The parser's compares of received fields. They are registered per byte
  already, and the full-image paths there are three levels with a
  high-fanout `data` register (3.3 ns on its first wire), so a copy of
  `data` for the compares is the next step.
- The `buffer.return_fifo` endpoints are inside the FIFO's read side. The
  sender's `rd_ready` is already the constant 1, so nothing is left to
  change from the sender side.

The routed images were not rebuilt with this change, so its effect on the
transmit clock in the full device is not measured.

### Checks

- `tb/eth/run.sh`: 603 passed, 0 failed (604 on b4a58ef with the same
  523 datagrams). The one check fewer is a "record datagram arrives"
  check, because a datagram whose slot is filled while the builder waits
  now starts a cycle later, which moves the random stream's resends (26
  against 23). The record rate is unchanged at 946.68 Mb/s (1,538 byte
  times per datagram, usually 12 idle cycles between frames).
- `tb/eth/mutants.sh`: all 10 planted faults caught.
- `tb/eth/xcheck.sh`: pass (376 outputs sampled, 0 unknown or wrong).
- `make lint`: clean.
- `JOBS=3 tb/top/regress.sh ci` on 34ab547: every result passes (56 PASS
  lines, the shell map comparison and the reload chain among them).

## Second pass on the transmit levels

The worst transmit path of 34ab547 on seeds 1 and 2 ran from the slice
FIFO's read pointer through the distributed-RAM read into the parser's byte
compares, five LUT levels, because Yosys chained each 8-bit compare over four
LUTs behind the RAM read:

```
5 levels, 6.08 ns (4.58 routing) slice.read_ptr -> parser.byte_is_register_port
```

We made four changes, one commit each:

- Parser compares (ca3f6dd). The address compares read their own copy of
  the byte register, which has no reset so that Yosys keeps it apart from
  `data`, and their flags land a cycle after the byte. The run flags and the
  four address checks (bytes 5, 33, 37 and 41) follow a cycle later with
  them. The receive MAC commits no frame below 64 bytes, so the last check
  is written long before SUM reads it. An assertion stops on a check that
  falls outside the receive state.
- Request split (f74c271). Whether the ring end lies within 1,023 words is
  decided from `fetch_address` in DECIDE and cleared after each request,
  because a short piece ends exactly at the ring end and a full piece leaves
  nothing to request. `request_more` is taken from a registered short-piece
  flag instead of `request_left != piece`. An assertion checks the flag in
  SPLIT, and a copy that never sets it stops on that assertion in
  `tb/eth/run.sh`.
- Parser checksums (c4cd175). With the compares gone, `data` into the
  ones' complement adders was the worst path of all three seeds (three
  levels, 3.5 to 4.3 ns of routing and up to 2.3 ns of it on the first wire).
  The adders now read their own byte register, loaded from the slice FIFO
  already placed in its half of the word by the parity that `index` will
  have.
- Builder last byte (63ec32f). `last_byte` was an 11-bit compare of
  `index` with `last_index` in front of the state and the staging flags,
  the end of six-level paths on seeds 1 and 3 after the checksum change. It
  is now a register, set as the byte before the last is taken, and an
  assertion compares it with the index in STREAM. The assertion checks the
  flag, not the frame length, so a copy that ends record frames one byte
  late passes it but fails `tb/eth/run.sh` (605 passed, 1 failed, on the
  gap between datagrams).

The testbench's summary lines are those of 34ab547 after every step (523 datagrams, 26 resent, go-back-N 120.3
us after the last advancing acknowledge, 432 fills behind a datagram being
sent).

### Out of context

The command of the previous section, seeds 1, 2 and 3 side by side, into
`build/eth/ooc_after` (34ab547), `ooc_parser`, `ooc_sender`,
`ooc_checksum` and `ooc_final`:

| tx_clk, seeds 1 / 2 / 3 | MHz |
|---|---|
| 34ab547 | 164.42 / 166.78 / 165.70 |
| parser compares | 170.91 / 156.18 / 165.18 |
| request split | 170.21 / 162.65 / 160.62 |
| parser checksums | 161.16 / 171.20 / 171.14 |
| builder last byte | 167.14 / 171.44 / 176.06 |

| Clock, seeds 1 / 2 / 3 | 34ab547 | after the four changes |
|---|---|---|
| tx_clk | 164.42 / 166.78 / 165.70 MHz | 167.14 / 171.44 / 176.06 MHz |
| rx_clk | 192.79 / 176.62 / 191.83 MHz | 169.78 / 190.04 / 198.06 MHz |
| control_clk | 223.46 / 207.86 / 223.91 MHz | 238.66 / 247.52 / 219.06 MHz |
| LUT4 / CCU2C / FF (Yosys) | 3,392 / 656 / 3,904 | 3,370 / 642 / 3,922 |

tx_clk meets 166 MHz on all three seeds of 63ec32f. No worst transmit path
is in the parser or the builder now:

```
seed 1: 6 levels, 5.98 ns (4.28 routing) engine.word_valid -> engine.word_valid
seed 2: 6 levels, 5.83 ns (4.12 routing) sender ack_refuse -> sender ack_refuse
seed 3: 3 levels, 5.68 ns (4.60 routing) ring_sync.q -> sender ack_refuse
```

rx_clk seed 1 drops to 169.78 MHz on logic this pass does not touch, and
still meets the target.

Seed 2 of the compare change fell on the `data` to checksum path, which that
change does not lengthen, so we read it as placement of the high-fanout
`data` register. The checksum change then removed that path.

### LUT levels

Counted on the synthesized netlist as before, a carry chain as one level,
over all clocks:

| Register inputs behind | 34ab547 | parser compares | request split | parser checksums | builder last byte |
|---|---|---|---|---|---|
| 6 LUT levels | 3 | 8 | 2 | 3 | 7 |
| 5 LUT levels | 50 | 40 | 51 | 48 | 85 |

The target paths leave the list (`byte_is_*` behind the slice read,
`rd_req_len` and `request_more`, `last_byte`), but the totals do not fall.
Of the 85 endpoints at five levels on 63ec32f, 46 are clock enables in the
transmit MAC behind one decode of its state register, which ABC mapped a
level deeper on this netlist although eth_tx_mac.sv did not change.
ABC maps the untouched logic differently on each netlist, so endpoints in
the register engine, the register crossing, the register window and the
sender's acknowledge logic move between four, five and six levels from one
step to the next. A bound of four levels on every tx_clk path therefore
needs those paths cut by registers or a depth-oriented mapping, not only
the cuts made here.

Not done:

- The register engine's lookup enables (`hit`), left as they are.
- The sender's acknowledge and accept logic (`ack_take`, `accept_one`) and
  the register window's `high_data` into the sender, which are at five or six
  levels in most of these netlists.
- The routed images, so the effect in the full device is not measured.

### Checks

On the last commit:

- `tb/eth/run.sh`: 603 passed, 0 failed, the count and summary lines of
  34ab547. Record rate 946.68 Mb/s of a 946.68 Mb/s line limit.
- `tb/eth/mutants.sh`: all 10 planted faults caught.
- `tb/eth/xcheck.sh`: pass.
- `make lint`: clean.
- `JOBS=3 tb/top/regress.sh ci`: every result passes (56 PASS lines, the
  shell map comparison and the reload chain among them). It also passes on
  ca3f6dd and c4cd175.

## Go-back and acknowledge bound (e9ab350)

The go-back now waits for the frame on the wire, an acknowledge is taken up
to the highest offset sent in the session and may move the send offset up,
and the resend flag follows a new register of the highest datagram that
started on the wire (`sent_words`). The sender grew by about 250 flip-flops
and 460 logic cells. Out of context (`flow/ooc.sh ethernet_unit 166`, the
file list of 34ab547):

| Seed | 7b3511f | f285537 | e9ab350 |
|---|---|---|---|
| 1 | 167.53 MHz | 135.87 MHz | 149.70 MHz |
| 2 | 160.69 MHz | not run | 159.26 MHz |
| 3 | 167.00 MHz | not run | 158.88 MHz |

e9ab350 clears `sent_words` and its per-slot flags from the registered open
flag only. The worst paths now run from the sender's state register through
four LUTs, and about two thirds of their delay is routing. Seed 1 is 10%
below the third-above-the-clock target of 166 MHz; cutting it further would
need less stored per slot or a registered state decode, which was not tried.

`tb/eth/run.sh` passes 686 checks (603 before the tests of the go-back and
the receive-error crossings were added), `tb/eth/mutants.sh` catches all 10
planted faults on f285537 (not rerun on e9ab350), and `tb/eth/xcheck.sh`
passes on both.
