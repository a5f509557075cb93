# Ethernet unit, out of context

The unit is timed at 166 MHz, a third above the 125 MHz of eth_tx and eth_rx,
with the control clock at the same target. It uses flow/ooc.sh, which runs
Yosys read_slang and synth_ecp5 -nowidelut, then nextpnr-ecp5 --85k --package
CABGA554 --speed 7 --out-of-context --placer static for seeds 1 and 2 side by
side.

```
flow/ooc.sh ethernet_unit 166 "1 2" build/eth/ooc_ethernet_unit \
  rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/common/pulse_sync.sv \
  rtl/common/async_fifo.sv rtl/common/sync_fifo.sv rtl/common/ram_sdp.sv \
  rtl/eth/eth_pkg.sv rtl/eth/eth_handshake.sv rtl/eth/eth_rx_mac.sv \
  rtl/eth/eth_rx_parser.sv rtl/eth/eth_register_engine.sv \
  rtl/eth/eth_record_sender.sv rtl/eth/eth_registers.sv rtl/eth/eth_tx_frame.sv \
  rtl/eth/eth_tx_mac.sv rtl/eth/ethernet_unit.sv
```

## Results

Final netlist (run 14 below):

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| tx_clk | 166 MHz | 146.18 MHz, fail | 139.41 MHz, fail |
| rx_clk | 166 MHz | 181.03 MHz | 179.69 MHz |
| control_clk | 166 MHz | 193.42 MHz | 225.28 MHz |

| Resource | Count |
|---|---|
| Total LUT4s (nextpnr, carry cells count twice) | 5,175 |
| LUT4 / CCU2C (Yosys) | 3,819 / 612 |
| Flip-flops | 4,461 |
| DP16KD | 5 |
| TRELLIS_DPR16X4 | 22 |
| MULT18X18D | 0 |

The requirements estimate 3,500 LUTs and 8 RAMs for this unit. The unit
needs 5,175 LUT4s, half again the estimate. The largest parts are the frame
builder's 464-bit header shift register, the 46-bit offsets of the record
sender and the register window.

tx_clk fails the 166 MHz target on both seeds and clears the 125 MHz clock
(8.0 ns) with 0.8 to 1.2 ns to spare. rx_clk and control_clk meet the target.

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

## Not done or not checked

- tx_clk misses 166 MHz by 12 to 16 % on the final netlist, and by up to
  24 % on other seeds of nearly the same logic (run 12). The next steps
  would be to split the parser's byte enable by field group, to narrow the
  sender's 46-bit offsets and to give the unit a floorplan region.
- Cross-domain paths (control to tx_clk up to 5.5 ns) are handshake data and
  are not constrained. They are held for at least two destination cycles
  before they are sampled.
- Hold timing was not looked at.
- The LUT count is above the requirements' estimate.
