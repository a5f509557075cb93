# Record throughput at the Ethernet port

Back-to-back record datagrams left 21 idle cycles between frames on 29f63cd.
The frame builder summed the IP header checksum byte by byte through its
header selection (18 cycles) and folded it (4 cycles) after choosing the
frame, and the transmit MAC spent one idle cycle in IDLE after its 12-cycle
gap. The MAC still had the end of the previous frame, its FCS and the gap
to send, but not for that long.

On 2103271 the builder adds the header words as a tree of two-operand
additions (board IP halves, destination IP halves, identification with the
constant words 4500, 4000 and 4011, then the total length), one level per
cycle, and folds the sum twice, five cycles in all. The MAC starts a frame
that is waiting in the cycle that ends the gap. The next datagram's header
and checksum are therefore ready while the MAC still sends the previous
frame's last bytes, FCS and gap, and record datagrams leave exactly 12 idle
cycles apart.

## Line limit

A datagram with 1,456 bytes of blocks takes, in byte times of 8 ns:

| Part | Bytes |
|---|---|
| preamble and SFD | 8 |
| Ethernet header | 14 |
| IPv4 header | 20 |
| UDP header | 8 |
| datagram header | 16 |
| blocks | 1,456 |
| FCS | 4 |
| inter-frame gap | 12 |
| total | 1,538 |

The limit is 1,456 / 1,538 of 1 Gb/s, 946.68 Mb/s of block bytes
(118.3 MB/s).

## Measurement

`tb/eth/run.sh` now ends its stream tests with a throughput run. The
behavioural ring is filled with record blocks of 64 and 56 records in turn
(194 and 170 words), so every datagram carries exactly 1,456 bytes of
blocks, and a new session streams 60 datagrams with the host acknowledging
each one. The testbench notes the cycle of the first preamble byte of each
record datagram at the RGMII pins and takes the rate from the tenth datagram
to the sixtieth (49 datagram periods). It checks that all 60 arrived in
order with 1,456 bytes of blocks, and it prints the rate without a bound.
That check failed, as it should, with blocks of 64 and 55 records.

The same testbench (of 2103271) was run on the rtl/eth of both commits with
`tb/eth/run.sh OUT RTL_FOLDER`:

| RTL | Byte times per datagram | Idle cycles between frames | Record throughput | Of the limit |
|---|---|---|---|---|
| 29f63cd | 1,547 | 21 | 941.18 Mb/s | 99.42% |
| 2103271 | 1,538 | 12 | 946.68 Mb/s | 100% |

```
record throughput 941.18 Mb/s over 49 datagrams (1547 byte times each), line limit 946.68 Mb/s
record throughput 946.68 Mb/s over 49 datagrams (1538 byte times each), line limit 946.68 Mb/s
```

The testbench's existing gap checks (shortest gap at least 12 idle
cycles, usual gap at most 22) and its header checks passed on both, and
9a6cc14, with the block RAM output registers and the sender's pipeline,
measures the same 946.68 Mb/s. A
builder whose constant word was C510 instead of C511 failed 17 checks (IP
header checksums of replies and datagrams).

In the top-level CI list (`JOBS=3 tb/top/regress.sh ci` on 9a6cc14, 27 of
27 pass) the shortest gap between frames from the board was 12 byte times
in 26 runs and 168 in `basic_clusters:silent`, against the check's minimum
of 12. The rate was not taken from the top-level runs.

## Not checked

- The testbench ring answers a read after 24 cycles and drops a word in
  five. A slower SDRAM read side could leave a slot empty when the frame
  before it ends, which this run does not show.
- Register and ARP replies between datagrams were not timed.
