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

## Ring reads per word sent

The sender fetched a whole datagram, up to 364 words, and sent only the
whole blocks in it. The builder closes a block every 64 records (194
words), so with full blocks a datagram carried one block and at most a
summary, and the rest of the fetch, the first 170 words or so of the next
block, was read again for the next datagram. The ring was read 1.87 times
per word sent, and while the links write to the SDRAM with priority the
fetch of a datagram no longer finished within a frame
(`runs/release_rates.md`).

On 9462dbf the words past the last whole block stay in the prefetch buffer
as the start of the next datagram, and only the words past them are
fetched. The datagrams are the same as before (each still ends at the last
whole block below the nearest of the write pointer, the window and 364
words). A go-back or an open drops the carried words. On 407c80b the sender
has four datagram slots instead of two and prepares up to three datagrams
ahead of the wire. In the full-length rate run on `gigabit_full` the port
then carries 842.75 Mb/s of blocks while the links send, 93.17% of its
limit of 904.52 Mb/s, against 690.77 Mb/s before and 785.54 Mb/s with two
slots (`runs/release_rates.md`).

`tb/eth/run.sh` now streams a session over 80 full blocks with a summary
after every eighth (15,620 words) and counts the words that the sender asks
of the ring. It checks that they equal the words sent, without resends. The
testbench of 9462dbf was run on both sender versions
(`tb/eth/run.sh OUT RTL_FOLDER`).

| RTL | Ring words read | Words sent | Read per word sent | Check |
|---|---|---|---|---|
| d7d29c7 | 28,960 | 15,620 | 1.854 | fails |
| 9462dbf | 15,620 | 15,620 | 1.000 | passes |

```
fetch of full blocks: 28960 ring words read for 15620 sent (1.854)
FAIL 6077716 ns: every ring word read once (28960 read for 15620 sent)
fetch of full blocks: 15620 ring words read for 15620 sent (1.000)
```

On 9462dbf and 407c80b the throughput run still gives 946.68 Mb/s (1,538
byte times per datagram) and the usual gap is 12 idle cycles, with every
check passed (599 and 594, the count varies with the random stream).
`tb/eth/mutants.sh` has a ninth fault, the carried words kept over a go-back
or an open, which fails 10 checks. In the top-level CI list
(`tb/top/regress.sh ci` on 9462dbf with 3 jobs and on 407c80b with 2, all
50 runs, the reload chain and the shell map comparison pass) the shortest
gap between frames from the board was 12 byte times in 43 runs and 172 to
228 in the others, on both.

Two full blocks (388 words, 1,552 bytes) do not fit in 1,456 bytes, so
datagrams of full blocks still carry 776 or 816 bytes of blocks, and their
line limit stays about 904.5 Mb/s. The datagram format cannot lift this,
because a datagram carries whole blocks. A builder that closed its blocks
every 60 records (182 words) would put two of them into exactly 364 words,
1,456 bytes, with the line limit of 946.68 Mb/s. Such blocks keep the
block format, whose count goes up to 64, but the builder closes a block at
64 records and the specification's largest event S counts ceil(L / 64)
blocks, so the change belongs to the builder and its busy reserve and was
not made.

## Not checked

- The testbench ring has no write traffic, so it cannot show the fetches
  that SDRAM writes hold back. Only the top-level rate run measures them.

- The testbench ring answers a read after 24 cycles and drops a word in
  five. A slower SDRAM read side could leave a slot empty when the frame
  before it ends, which this run does not show.
- Register and ARP replies between datagrams were not timed.

## Prefetch lead while the SDRAM writes

With the links sending on `gigabit_full`, the sender of e5340dc kept at
most one datagram prepared behind the one on the wire, and the port carried
93.50% of its limit (`runs/release_rates.md`, traced section). Its wait
flag, set by a fill that finds no whole block to fetch, was cleared only by
a go-back or an open. After the first empty fill of a session every later
fill therefore waited for a write or an acknowledge, 308 eth_tx cycles on
average, although a slot was free and the ring held a backlog.

- On 69a343b a fill that fetches words clears the flag, and only an empty
  fill waits. The port reached 904.52 of 904.56 Mb/s with one gap left.
- On c1deb1a the datagram on the wire holds prefetch words only from the
  frame builder's read address on. A fill behind a long datagram then
  starts while that datagram is sent instead of after its frame, and the
  port carries 904.56 Mb/s, the limit, with no gap above 12 byte times.

Datagram contents and sizes are unchanged, so the line limit is too. The
unit testbench gained two checks, each seen to fail on the tree before it:

| Check | Before | After |
|---|---|---|
| ten full blocks published at once after an empty-ring wait, no acknowledges: all ten sent, 858 byte times apart | e5340dc sends one block (776 bytes) and fails both checks | passes |
| throughput run: fills started while the datagram on the wire still spans 660 words or more before the fill position | 69a343b starts none | 432 |

```
FAIL 6286332 ns: 10 blocks sent without acknowledges (776 bytes)
FAIL 6286332 ns: datagrams after a wait leave 858 byte times apart
FAIL 6117940 ns: 0 fills started behind a datagram being sent
```

A second assertion checks that every word a fill writes lies at most 1,023
words after the first word still in use. A copy whose room flag allowed a
span of 900 words stopped on the existing start assertion, and with that
assertion removed it stopped on the new one.

On c1deb1a `tb/eth/run.sh` passes 612 checks with the throughput run at
946.68 Mb/s (1,538 byte times per datagram) and the usual gap at 12 idle
cycles, and the fetch-once run still reads 15,620 words for 15,620 sent.
`tb/eth/mutants.sh` has a tenth fault, the wait kept after a fill that
fetched words, which fails 2 checks.

The testbench ring still has no write traffic, so the lead over SDRAM
writes is measured only by the top-level rate run.
