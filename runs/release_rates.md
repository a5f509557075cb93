# Full-length rate runs of the top level

`tb/top/rates.sh CASE` runs the top-level testbench on a full-length case
with the case's two links repeated on all eight (`+case_links=2
+replicate_links=8`), each copy with its own clock, and prints one `RATE`
line per figure. `make release-checks` runs it on two cases:

| Case | Clusters | Link words per record | Records in, all links | Fragments |
|---|---|---|---|---|
| `capacity_full` | dense grid, 1.5 to 1.8 bins wide | 20.6 | 2.23 Gb/s, the buffer's capacity | 3 events, 210,000 words (3.5 ms) per link |
| `gigabit_full` | dense grid, 3.5 to 4.0 bins wide | 42.6 | 1.08 Gb/s | 3 events, 216,000 words (3.6 ms) per link |

Every link clock is set between +100 and +320 ppm, so with its 60 ppm
wander each front-end sends at or above 60 M words/s through the whole
event, and the fragments of the three events follow each other on the link
without a gap. The bounds are those of the requirements: 60 M words/s per
link with nothing dropped, records at the Ethernet line rate, and 2.24 Gb/s
through the SDRAM buffer. The line limit depends on the datagram size. The
builder closes a block every 64 records (776 bytes), two full blocks do not
fit in 1,456 bytes, and so a datagram carries one block and at most a
summary, with a limit of about 904.5 Mb/s against 946.68 Mb/s for the
1,456-byte datagrams of `runs/eth_throughput.md`.

## Results

Physics image, Verilator 5.046, both cases on 6170a91 (run side by side,
one core each). Earlier runs of the same RTL and checks on 1e8b31d and
a867580 gave the same figures, without the records per second.

| Figure | Bound | `capacity_full` | `gigabit_full` |
|---|---|---|---|
| slowest fragment of any link | 60 M words/s | 60.0060 | 60.0060 |
| words refused, lock losses, FIFO writes less core reads | 0 | 0, 0, 0 | 0, 0, 0 |
| elastic FIFO peak (high-water mark 896) | | 66 | 65 |
| records missing against the model | 0 | 642 of 244,060, 24 of 24 fragments flagged | 79 of 121,532, 14 of 24 fragments flagged |
| Ethernet while the links send | line limit, `gigabit_full` only | 4.104 M records/s, 398.12 Mb/s of 904.43 (44.02%), not checked | 7.121 M records/s, 690.77 Mb/s of 904.53 (76.37%) |
| Ethernet after the links | line limit | 9.325 M records/s, 904.57 Mb/s of 904.57 (100.00%) | 9.323 M records/s, 904.45 Mb/s of 904.45 (100.00%) |
| SDRAM efficiency and capacity | 2.24 Gb/s | 97.32%, 3.114 Gb/s | 97.13%, 3.108 Gb/s |
| SDRAM busiest 100 us: writes, reads, together | together 2.24 Gb/s | 2.384, 1.747, 3.030 Gb/s | 1.491, 1.747, 2.602 Gb/s |
| simulated, wall time | | 40.8 ms, 882 s | 24.5 ms, 510 s |
| result | | fails | fails |

```
RATE link 3: 3 fragments, 630898 words in 10513.9 us, 60.0060 M words/s (slowest fragment 60.0060), FIFO writes 576235, core reads 576235, refused 0, lock losses 0
RATE drops: 24 fragments flagged for a FIFO truncation or finder drop, 642 records missing
RATE ethernet with links: 605 datagrams in 9433.9 us, 776.0 bytes of blocks on average, 4.104 M records/s, 398.12 Mb/s, line limit 904.43 Mb/s (44.02%), 0 resent
RATE ethernet after links: 2931 datagrams in 20148.5 us, 777.3 bytes of blocks on average, 9.325 M records/s, 904.57 Mb/s, line limit 904.57 Mb/s (100.00%), 0 resent
RATE sdram: 737916 words written, 1381413 read, 2177751 busy of 4081764 clocks, efficiency 97.32%, 3.114 Gb/s; busiest 100 us: writes 2.384, reads 1.747, together 3.030 Gb/s
```

```
RATE link 3: 3 fragments, 647045 words in 10783.0 us, 60.0060 M words/s (slowest fragment 60.0060), FIFO writes 591105, core reads 591105, refused 0, lock losses 0
RATE drops: 14 fragments flagged for a FIFO truncation or finder drop, 79 records missing
RATE ethernet with links: 1076 datagrams in 9681.2 us, 776.9 bytes of blocks on average, 7.121 M records/s, 690.77 Mb/s, line limit 904.53 Mb/s (76.37%), 0 resent
RATE ethernet after links: 606 datagrams in 4160.6 us, 776.2 bytes of blocks on average, 9.323 M records/s, 904.45 Mb/s, line limit 904.45 Mb/s (100.00%), 0 resent
RATE sdram: 368213 words written, 689872 read, 1089294 busy of 2445268 clocks, efficiency 97.13%, 3.108 Gb/s; busiest 100 us: writes 1.491, reads 1.747, together 2.602 Gb/s
```

Met: every link takes 60 M words/s for whole events with no word refused
and no loss of lock, the elastic FIFOs stay under 70 entries, records leave
at the line limit whenever the ring holds a backlog and the writes have
stopped, and the buffer moves 3.1 Gb/s at 97% efficiency, well above the
2.24 Gb/s at 70% that the requirements assume. Both runs fail on the two
misses below, which stay in `make release` and in `tb/known_misses.txt`.

## Clusters dropped at row ends

Both cases lost clusters at the finder output, flagged (bit 5) and counted,
although on average they stay at or below the capacity of one record per
20.6 link words. The loss was not a rate limit of the shared path. The
capacity case cut to one row of 128 pads on its own two links (no
replication, so the builder carries 17.5 M words/s) lost 16 to 20 records
per fragment, about as many as on eight links (21 on average). A probe of
the finder's output queue, added to a copy of the bench and not committed,
gave for that run:

```
queue probe link 0: output_total peak 16, most clusters in 64 cycles 58, cycles without room 36
queue probe link 1: output_total peak 16, most clusters in 64 cycles 53, cycles without room 39
```

At a row end the finder closes every open candidate of the last pads
together, up to 58 clusters in 64 core cycles, while the queue holds 16 and
the pair's normalizer takes one cluster every two cycles, alternating with
the other finder of the pair, which reaches its row end at about the same
time. The same case cut to two rows of 64 pads lost 31 to 36 records per
fragment, in groups at each row end, at the end of each fragment and after
the last word of the stream.

The merge walk is now paced by its output (f568976). While the candidate
queue holds fewer than 256 of its 512 tokens, a step that may finish a
stored cluster waits until the output queue has room, and the candidates
behind it collect in the candidate queue, so the finder's input is not
held. Beyond that the walk drops as before (specification, Finder output;
`runs/finder_ooc.md`, Output pacing). The two rate runs on f568976, physics
image, Verilator 5.046, the tree exported from the commit, `tb/top/build.sh
0` and then `TB_SKIP_BUILD=1 tb/top/rates.sh capacity_full` and
`TB_SKIP_BUILD=1 tb/top/rates.sh gigabit_full +rate_ethernet_with_links`
side by side, one core each:

| Figure | `capacity_full` 6170a91 | `capacity_full` f568976 | `gigabit_full` 6170a91 | `gigabit_full` f568976 |
|---|---|---|---|---|
| records missing against the model | 642 of 244,060 | none | 79 of 121,532 | none |
| fragments flagged for a truncation or finder drop | 24 of 24 | 0 | 14 of 24 | 0 |
| elastic FIFO peak fill (high-water mark 896) | 66 | 66 on every link | 65 | 66 on every link |
| slowest fragment, words refused, lock losses | 60.0060 M words/s, 0, 0 | 60.0060, 0, 0 | 60.0060, 0, 0 | 60.0060, 0, 0 |
| Ethernet while the links send | 398.12 Mb/s (44.02%), not checked | 697.56 Mb/s (77.13%), not checked | 690.77 Mb/s (76.37%) | 845.76 Mb/s (93.50%) |
| Ethernet after the links | 904.57 Mb/s (100.00%) | 904.56 Mb/s (100.00%) | 904.45 Mb/s (100.00%) | 904.43 Mb/s (100.00%) |
| SDRAM efficiency, busiest 100 us together | 97.32%, 3.030 Gb/s | 96.61%, 2.996 Gb/s | 97.13%, 2.602 Gb/s | 96.62%, 2.296 Gb/s |
| simulated, wall time | 40.8 ms, 882 s | 37.4 ms, 1,507 s | 24.5 ms, 510 s | 22.6 ms, 943 s |
| result | fails | passes | fails | fails, Ethernet while the links send only |

```
RATE drops: 0 fragments flagged for a FIFO truncation or finder drop, 0 records missing
RATE ethernet with links: 1062 datagrams in 9451.4 us, 776.0 bytes of blocks on average, 7.191 M records/s, 697.56 Mb/s, line limit 904.43 Mb/s (77.13%), 0 resent
RATE sdram: 739838 words written, 739838 read, 1531561 busy of 3744464 clocks, efficiency 96.61%, 3.092 Gb/s; busiest 100 us: writes 2.373, reads 1.015, together 2.996 Gb/s
RESULT PASS
```

```
FAIL [22642.160 us] Ethernet with links: 845.76 Mb/s of blocks, below the line limit of 904.56 Mb/s
RATE drops: 0 fragments flagged for a FIFO truncation or finder drop, 0 records missing
RATE ethernet with links: 1317 datagrams in 9682.1 us, 777.2 bytes of blocks on average, 8.718 M records/s, 845.76 Mb/s, line limit 904.56 Mb/s (93.50%), 0 resent
RESULT FAIL (1 failures)
```

No fragment was truncated at the elastic FIFO and no cluster was dropped,
so `capacity_full` passes every check, and `gigabit_full` fails only on the
Ethernet rate while the links send, the miss of the next two sections. The
f568976 runs also carry the record sender of e5340dc, which reads each ring
word once, so the Ethernet and SDRAM figures of the table move for that
reason and not through the finder. The wall times are longer because the
runs shared the machine with place-and-route runs and the CI list.

## Ethernet below the line rate while the links send

While records enter at 1.08 Gb/s (11.3 M records/s), the port carries
7.12 M records/s, 690.77 Mb/s of blocks and 76% of its limit, and the ring
grows. The SDRAM is not the limit: it works
at 97% efficiency, and its busiest 100 us moved 2.60 Gb/s of the 3.1 Gb/s
it can. The record
sender asks the ring for a whole datagram of 364 words, takes only the
whole blocks that fit (one 194-word block, sometimes with a summary), and
reads the rest again for the next datagram. Reads are therefore 1.87 times
the words sent (689,872 against 368,213), and about 1.7 Gb/s of reads are
needed for the line rate, close to the busiest 100 us of reads in every run
(1.747 Gb/s). With the writes taking precedence, a fetch no longer
finishes within the frame on the wire. A trace of the sender's states on
`gigabit_full` cut to one row of 128 pads and two events (a copy of the
bench, not committed) gave 78 fetches of 364 words while the links sent,
6.95 us on average and 18.55 us at most, and datagrams 8.91 us apart,
against 3.96 us per fetch and 6.87 us apart after the links (the port then
at 100.00% of its limit, and at 76.61% before, as on the full case). Once the links stop, the same sender reaches the line limit
exactly (12 idle byte times between frames).

At the buffer's capacity (`capacity_full`) the writes take 2.24 Gb/s, as
the requirements intend, and the port falls to 44% of its limit until the
links stop. That stretch is printed but not checked.

Fetching only as far as the blocks that fit, or blocks that fit twice into
a datagram (56 records, 1,360 bytes, a limit of 943 Mb/s), would bring the
reads down to the words sent. Both change the shell (record sender or
builder), which is locked, so neither was tried.

## Record sender reading each ring word once

The sender now keeps the words it fetched past a datagram's last whole
block as the start of the next datagram (9462dbf), and it prepares up to
three datagrams ahead of the wire instead of one (407c80b), see
`doc/transport.rst`. `TB_SKIP_BUILD=1 tb/top/rates.sh gigabit_full`, physics
image, after the build of `tb/top/regress.sh ci` on the same tree, one core
beside the CI runs (without `+rate_ethernet_with_links`):

| Figure | 6170a91 (above) | 9462dbf | 407c80b |
|---|---|---|---|
| Ethernet while the links send | 690.77 Mb/s of 904.53 (76.37%) | 785.54 of 904.53 (86.85%) | 842.75 of 904.52 (93.17%) |
| Ethernet after the links | 904.45 of 904.45 (100.00%) | 904.43 of 904.43 (100.00%) | 904.43 of 904.43 (100.00%) |
| SDRAM words written, read | 368,213, 689,872 | 368,213, 368,213 | 368,213, 368,213 |
| SDRAM busiest 100 us: writes, reads, together (bound 2.24) | 1.491, 1.747, 2.602 Gb/s | 1.475, 0.960, 2.200 Gb/s | 1.476, 1.075, 2.275 Gb/s |
| records missing | 79 of 121,532 | 79 | 79 |
| simulated, wall time | 24.5 ms, 510 s | 23.4 ms, 893 s | 22.7 ms, 963 s |
| result | fails (drops) | fails (drops, SDRAM busiest window) | fails (drops) |

```
RATE ethernet with links: 1313 datagrams in 9682.4 us, 776.8 bytes of blocks on average, 8.687 M records/s, 842.75 Mb/s, line limit 904.52 Mb/s (93.17%), 0 resent
RATE ethernet after links: 346 datagrams in 2374.9 us, 776.0 bytes of blocks on average, 9.324 M records/s, 904.43 Mb/s, line limit 904.43 Mb/s (100.00%), 0 resent
RATE sdram: 368213 words written, 368213 read, 764894 busy of 2267128 clocks, efficiency 96.28%, 3.081 Gb/s; busiest 100 us: writes 1.476, reads 1.075, together 2.275 Gb/s
```

Every ring word is now read once, so the reads equal the writes. With two
slots the port rose to 86.85% of its limit while the links send, and a fetch
that the writes held back for longer than a frame still left the line idle.
Four slots let the sender run up to three datagrams ahead, which gives
93.17%. The port is still below its limit while the links send. These
runs were made without `+rate_ethernet_with_links`, which `make
release-checks` passes for this case, so they did not fail on it, but that
check would still fail. What holds the remaining 7% back was not traced.

With two slots the run failed a second check: the busiest 100 us of the
SDRAM moved 2.200 Gb/s against the bound of 2.24. That check measures the
traffic the case offers, not what the buffer can move, and on `gigabit_full`
the doubled reads had carried it above the bound. With four slots the reads
rise with the port and it passes at 2.275 Gb/s, a margin of 1.6%.
`capacity_full` was not run with the new sender.

The datagrams of full blocks still carry 776 bytes of blocks (one block and
at most a summary), a limit of about 904.5 Mb/s against 946.68 Mb/s for
1,456-byte datagrams. Two blocks fit a datagram only if the builder closes
them at 60 records or fewer (`runs/eth_throughput.md`).

## Checks seen to fail

Each check was run against a planted fault on the capacity case cut to one
row of 128 pads and two events (7.9 ms simulated, about 3 minutes), in a
copy of the tree, with `TB_RTL` pointing at a changed copy of `rtl/`:

| Fault | Check that failed | Printed |
|---|---|---|
| link 0 clock at -310 ppm (`+link0_ppm=-310`) | link rate | slowest fragment 59.9814 M words/s, below 60.0 |
| transmit MAC gap of 13 byte times | Ethernet after links | 903.93 Mb/s of blocks, below the line limit of 904.98 Mb/s |
| `ACT_TO_ACT` of 12 clocks in `sdram_buffer` | SDRAM capacity and busiest window | 2.122 Gb/s at the measured efficiency (66.32%), below 2.24; busiest 100 us moved 2.125 Gb/s |
| `dense_clusters` (one record per 9.6 words, above capacity) | drops | 6 fragments flagged for drops, 179 records missing |

The unchanged RTL passed every check on that case except the drops (342
records missing), with 904.98 Mb/s after the links against a limit of
904.98 Mb/s and 96.94% efficiency. The plants ran on the tree of 1e8b31d.

`dense_clusters` also fails the Ethernet check (885.27 Mb/s after the links
against 906.36). Its records outrun the builder, which is still writing
them into the ring when the stretch begins, and with the writes first a
364-word fetch took 18 us there (a trace of the sender's states in a copy
of the bench), so the first datagrams of the stretch leave 18 us apart.
The full-length cases measure 20.1 ms (`capacity_full`) and 4.2 ms
(`gigabit_full`) after the links, and reach the limit there.

## CI

The rate runs are outside CI. The probes they use sit in the bench behind
`+rates`, and the CI runs do not pass it. `basic_clusters:clean` and
`dense_clusters:eight_links`, each run twice on one core at dab4ce9 and at
a867580, took 10.5 / 10.5 against 10.8 / 10.3 s and 30.1 / 32.4 against
30.3 / 29.6 s of wall time. `JOBS=3 tb/top/regress.sh ci` on 812c527, with
the final bench, passed all 38 runs, the reload chain and the shell map
comparison in about 8 minutes, and the twenty coverage runs of a867580
passed as well. The rest of `make test` was not run.

## Not run

- The calibration and golden images and the synthesized netlists at full
  rate. Only the physics image was run.
- Front-ends slower than nominal. A link below 60 M words/s sends less than
  the stated rate, so the rate runs set every offset positive.
- Lost datagrams, resends and register traffic during the rate runs, and
  the rate with `physics_full` or other record densities.
- The rest of `make release` (place and route, the four-state and
  gate-level runs, `make test`) was not run for this record.

## Ethernet rate while the links send, traced

We traced the remaining 6.5% on `gigabit_full` with a copy of the top-level
bench that carries two probes (not committed, because they reach into the
sender, the frame builder and the buffer by hierarchical names). The first
probe counts, for every eth_tx cycle in which the frame builder is idle with
no datagram pending, what the record sender is doing at that moment: waiting
for a pointer change (the ring's write pointer or the window), in its own
planning steps, or fetching. A fetch is split by the buffer's state into
request crossing, read engine behind a write burst, read bursts under way,
refresh and read data on its way back. The second probe writes one line per
fill of a datagram slot, with the cycles the sender spent idle before it and
why, and the fill's own cycles split the same way. The probes leave the
figures of the run unchanged (845.76 Mb/s with and without them). The
stretch with links is the one the rate check uses, 9,844.5 to 19,538.5 us.

On 0c5df12, 219 of the 1,318 frame gaps were longer than 12 byte times, with
78,673 byte times of excess in all, which is the 6.5% that the port missed.
Sharing each gap's excess out over the causes seen in its idle builder
cycles gives:

| Cause while the builder waited | Excess byte times | Share |
|---|---|---|
| read engine behind a write burst | 54,843 | 69.7% |
| read bursts under way | 17,090 | 21.7% |
| read data on its way back | 6,036 | 7.7% |
| refresh | 292 | 0.4% |
| sender steps | 206 | 0.3% |
| frame builder (its one-cycle registered flag) | 206 | 0.3% |
| ring write pointer (records not visible), window | 0 | 0 |

By largest cause, 180 gaps were writes, 17 reads under way and 22 the
return. The gaps had a median of 407 and at most 889 byte times of excess.
The records were in the ring the whole time: at every frame start the ring
held 8,924 to 84,584 words (median 48,694) that the sender had not yet
planned. So the builder's pace and the block closing are not the cause.

Reads behind writes are what the wire saw, but the fill trace shows why the
fill was late in the first place. The sender never ran more than one
datagram ahead (at a frame start, 759 frames had no datagram prepared
behind them, 502 had one and 58 had two), although it has three slots for
that. Before each fill it sat idle for 308 eth_tx cycles on average with a
free slot, room in its buffer and a backlog in the ring, waiting for a
pointer change. Its wait flag is set by a fill that finds nothing to fetch,
which happens once at the start of the session, and nothing but a go-back or
an open cleared it. From then on every fill waited for the next write or
acknowledge. A fill took 593 cycles (300 of them behind writes), so with
the wait each datagram cost 913 cycles against 858 on the wire.

| Per fill, eth_tx cycles (mean) | 0c5df12 | 69a343b | c1deb1a |
|---|---|---|---|
| idle with a free slot and room, waiting for a pointer change | 308.0 | 0 | 0 |
| idle for a free slot (prepared ahead) | 12.7 | 288.5 | 289.5 |
| idle for buffer room | 0.3 | 4.1 (at most 1,061) | 0.6 (at most 271) |
| fill | 593.3 | 562.0 | 564.5 |
| of it behind writes, reads, return | 300, 248, 31 | 269, 247, 32 | 272, 247, 32 |

On 69a343b a fill that fetches words ends the wait. The sender then keeps
two or three datagrams prepared, and only one gap of 41 byte times was left,
at 13,208.8 us, so the port carried 904.52 Mb/s against 904.56 and the run
still failed. That gap came after fills that waited up to 1,061 cycles for
buffer room behind a datagram of 318 words on the wire, followed by two
fills that spent about 1,000 cycles each behind writes. The buffer counted
the whole datagram on the wire as in use until its frame ended. On c1deb1a
it counts that datagram only from the frame builder's read address on, so
the next fill starts while the long datagram is sent (`doc/transport.rst`).

Runs on exported trees of each commit, physics image, Verilator 5.046,
`make -C model full-cases`, `tb/top/build.sh 0`, then `TB_SKIP_BUILD=1
tb/top/rates.sh gigabit_full +rate_ethernet_with_links`, one core each. The
69a343b column comes from the traced copy.

| Figure | 0c5df12 (main) | 69a343b | c1deb1a |
|---|---|---|---|
| Ethernet while the links send | 845.76 of 904.56 Mb/s (93.50%) | 904.52 of 904.56 (100.00%, below) | 904.56 of 904.56 (100.00%) |
| datagrams in the stretch | 1,317 in 9,682.1 us | 1,410 in 9,691.4 us | 1,410 in 9,691.0 us |
| gaps above 12 byte times | 219 | 1 | 0 |
| Ethernet after the links | 904.43 of 904.43 (100.00%) | 904.43 (100.00%) | 904.43 (100.00%) |
| SDRAM efficiency, busiest 100 us together | 96.62%, 2.296 Gb/s | 96.70%, 2.353 Gb/s | 96.70%, 2.353 Gb/s |
| records missing, slowest fragment, FIFO peak | 0, 60.0060, 66 | 0, 60.0060, 66 | 0, 60.0060, 66 |
| simulated, wall time | 22.6 ms, 924 s | 21.9 ms, 960 s | 21.9 ms, 800 s |
| result | fails | fails | passes |

```
RATE ethernet with links: 1410 datagrams in 9691.0 us, 777.1 bytes of blocks on average, 9.324 M records/s, 904.56 Mb/s, line limit 904.56 Mb/s (100.00%), 0 resent
RATE ethernet after links: 237 datagrams in 1626.8 us, 776.0 bytes of blocks on average, 9.324 M records/s, 904.43 Mb/s, line limit 904.43 Mb/s (100.00%), 0 resent
RATE sdram: 368406 words written, 368406 read, 761978 busy of 2192592 clocks, efficiency 96.70%, 3.094 Gb/s; busiest 100 us: writes 1.531, reads 1.106, together 2.353 Gb/s
RESULT PASS
```

The SDRAM's read arbitration was left as it is. Writes keep their
priority, and the sender's lead now covers them on this case.

The margin is small. On c1deb1a, 20 of the 1,411 frames in the stretch
still started with no datagram prepared behind them, and the longest fill
took 1,909 cycles (15.3 us, 1,492 of them with the read engine behind
writes). A case with longer write bursts or more datagrams above one block
could open gaps again.

Checks on c1deb1a: `JOBS=2 tb/top/regress.sh ci` passed all 50 runs, the
reload chain and the shell map comparison in 997 s beside the rate run,
`tb/eth/run.sh` passed 612 checks, `tb/eth/mutants.sh` caught 10 of 10
faults, `tb/eth/xcheck.sh` passed and `make lint` was clean. The out-of-context
figures are in `runs/eth_ooc.md`.

Not run for this record: `capacity_full` (its stretch with links is not
checked), the calibration and golden images at full rate, the full list of
`make release-checks`, and place and route of the changed shell, which
needs a new reference placement. The two sender commits were merged into
main with no change to `rtl/`, `tb/`, `model/` or `tests/` between 0c5df12
and the merge, so the RTL of the merge is that of c1deb1a; the
`gigabit_full` miss was then taken out of `tb/known_misses.txt`.
