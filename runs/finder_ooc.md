# Cluster finder out of context

The finder of one link is four stages in a row, all on the core clock:

| Stage | Module | Work per item | Storage |
|---|---|---|---|
| Time split | `finder_split` | one item per cycle, products in five register stages | run state in registers |
| Candidate queues | `finder_fifo`, `finder_queue` | one token in and out per cycle | 512 x 107 sums (3 EBRs), 512 x 33 probes (1 EBR), 16 x 32 walk copies |
| Peak test | `finder_peak` | walk of each candidate against the previous pad's extents | 512 x 30 extent list (1 EBR) |
| Merge walk | `finder_merge` | one walk step per cycle, entry update two cycles behind, pad moments three | 512 x 101 stored heads (3 EBRs), 512 x 108 stored sums (3 EBRs), 512 x 72 pad moments and peak charges (2 EBRs) |
| Output | `finder_merge` | one queue write per cycle, drop point, histogram tap | 16 entries plus one place for the event end |

The stored list is a single circular list of 512 entries. The previous pad's 256 clusters are read at its head while the current pad's 256 entries are written behind them, which is the double buffer of the specification without a fixed swap point. Each entry is kept in two parts at the same address. The head part (extents, time box, pad-split and peak state) is what the walk compares, and only it passes through the list's register slots. The body part (row, sums, peak, saturation count) sits in its own block RAM, which is read at the list head every cycle, so the body of a popped cluster arrives together with the walk's action register. The peak test decides `cp(c)` for every candidate before the merge walk places it, so the merge walk can place a candidate on the first overlapping stored cluster it meets and finish stored clusters in time order without looking ahead.

Every token is written into two block-RAM FIFOs of 512 places at once. The probe FIFO holds what the peak test compares (kind, extent, `qmax`, adjacency, 33 bits) and the sums FIFO holds the rest (`q`, `t1`, `t2`, saturation count, time cap and `fq`, 107 bits). When a probe first reaches the head of its FIFO, its kind, extent and `qmax` are copied into a 16-place walk queue in distributed RAM, which keeps a registered copy of the head's extent as the merge walk's key. The merge walk sees a token when both the walk queue and the sums FIFO have it, and pops both together with the peak bit. Copying at first sight rather than after the peak decision lets the merge walk finish stored clusters that end before a candidate while the peak test is still walking for it, so the two walks overlap as they did with a single token queue.

Each block-RAM FIFO presents its head from two flip-flop slots read through a 2:1 multiplexer, with the RAM output register as a third place. A word moves from the RAM into a slot whenever a slot is free, and a read is issued whenever the output register is empty or moving, both decided on registered slot indices. So a pop only advances the slot read index, the head is valid in the cycle after a pop, and one pop per cycle is sustained. A token written into an empty FIFO reaches its head three cycles later. The peak test's extent list uses the same FIFO.

## Rates

We count cycles at 75 MHz against link words at 60 M words/s, so a stage keeps up when it needs at most 1.25 cycles per link word on every pattern.

- The time split takes one item per cycle. A pad or event-end item that closes an open run costs one more cycle, which the pad's sequence-header word pays for. It stalls only when the sums FIFO's memory holds more than 507 words, and the check is registered. The probe memory needs no check of its own: the merge walk pops a token only after the peak test has, and at most three sums wait outside their memory, so the probe memory holds at most three words more than the sums memory (asserted).
- The peak test and the merge walk advance at least one pointer per step. A pad costs one step for its pad token plus one step per candidate and one per stored cluster that a candidate reaches. Stored clusters that no candidate can reach any more (the tail behind the last candidate, a whole list at a pad gap or row change, everything at an event end) are finished beside the walk at one per cycle, in parallel with candidates that have no stored cluster to compare. So a pad costs at most `1 + |C| + |S|` steps, and usually `1 + |C| + |S reached|`.
- An entry is readable by the merge walk three cycles after the step that placed it, or four when it went into an empty list. A pad whose first candidate needs the previous pad's last entry, placed in the step before the pad token, waits one or two cycles for it. This is the per-pad overhead beyond the pad token.
- Event markers wait behind the flush in a two-entry holding register and do not stop the walk, so the next fragment's candidates go ahead while the last pad of the previous one is still being finished.
- A pad token is taken only while at most 256 entries are placed and not yet finished, so the list always has room for a whole pad. In normal traffic the flush keeps the list below this. With the committed RTL the figures below are unchanged except dense_clusters, which went from 0.726 to 0.729 cycles per word.

Measured with `tb/finder/run.sh` on the committed cases, which also fails a paced run whose backlog passes the elastic FIFO's high-water mark of 896 words. "Back-to-back" offers items whenever the finder is ready and gives the cycles until the last item was taken. "Paced" offers item i only after `1.25 x` the link words up to it have arrived, and gives the largest number of words that had arrived but were not yet taken. The word count assumes one pad-header word per pad, one sequence-header word per time gap and three event-header words, and ignores framing and idles, so it is smaller than the real stream and the figures are on the safe side.

| Case | Link words | Back-to-back, cycles per word | Paced, largest backlog (words) |
|---|---|---|---|
| long_short_pads (1,024-sample pads alternating with one-sample pads) | 6,182 | 0.999 | 4 |
| pads_1000_1000_1_1 | 8,048 | 0.999 | 4 |
| zigzag_samples (0.5 clusters per word) | 1,624 | 0.998 | 3 |
| dense_clusters (about one cluster per 10 words) | 3,466 | 0.726 | 3 |
| candidate_overflow (600-sample zigzag pads) | 2,416 | 0.998 | 3 |
| zigzag_short_late (256-candidate pads alternating with late one-sample pads) | 8,280 | 0.999 | 4 |
| long_short_full | 526,856 | 1.000 | 4 |
| pads_1000_1000_1_1_full | 514,568 | 1.000 | 4 |
| zigzag_full (2 links) | 129,544 per link | 1.000 | 3 |
| dense_full (8 links) | 567,538 on the largest link | 0.696 | 3 |
| physics_full (8 links) | 69,234 on the largest link | 0.948 | 4 |

Both review patterns sit at one cycle per word, inside the 25% margin with about 20% to spare. The figures are those of the committed RTL. Moving the candidate queues to 512-place block-RAM FIFOs changed only zigzag_short_late (below) and dense_full (0.699 to 0.696). With a long output stall the deeper FIFOs take more items before the input stops, so the stalled runs finish sooner with the same drop counts, and under random output back-pressure a few drop counts move by one or two.

The worst pattern we found is a zigzag pad of 256 candidates followed by a one-sample pad in the same row whose sample lies after all of them, so the short pad's walk passes every stored cluster. On paper a pair of such pads fitted with 5% to spare. Run as a case, it does not:

- The finder stopped. The short pad leaves one entry that nothing overlaps, and it reaches the flush only at the next pad token. After the next long pad the list held 257 entries, so the room check refused that pad token, and the walk waited for it forever. Every mode of `tb/finder/run.sh` timed out after 1.75 M cycles. The walk now starts an adjacent pad that has stored clusters even when the room check fails (see the output back-pressure section), and the case passes in every mode, bit-exact.
- The rate was over budget with 32-place token queues. Back-to-back the finder needed 1.358 cycles per word, and the paced run reached a backlog of 861 words of the 896 allowed in two events, so a longer run of this pattern would have passed the high-water mark. While the short pad's walk passes the 256 stored clusters, the split stage filled the 32 tokens of the next long pad and then stalled, so the two stages no longer overlapped. With 512 places the split stage runs a whole long pad ahead, and the case meets the budget:

| zigzag_short_late | Back-to-back, cycles per word | Random output ready, cycles per word | Paced, cycles per word | Paced, largest backlog (words) |
|---|---|---|---|---|
| 32-place token queues in distributed RAM | 1.358 | 1.358 | 1.375 | 861 |
| 512-place FIFOs in block RAM | 0.999 | 0.999 | 1.250 | 4 |

We first passed the peak test's result, with kind, extent and `qmax`, to the merge walk through a single 32-place queue written at the peak decision. That gave 1.293 cycles per word and a backlog of 313 words, because the merge walk then saw the short pad's token only after the peak test had walked all 256 stored extents for it, so the two walks of the short pad ran one after the other. Copying the token when the peak test first sees it removed this. A 16-place walk queue gives the same cycle counts as 32 places on every short case and in every mode.

The case is a single-link event pair of 16 pads, 1,024 time bins, `pattern = zigzag` with `long_samples = 512`, `amplitude = 60 300`, `noise = 0`, `fe_threshold = 2`, and a `signal` of one 200-count sample at bin 1,000 on every odd pad of both events (`tests/cases/zigzag_short_late.case`).

## Output back-pressure

A long stall on `sums_ready` lost clusters without counting them. A held event marker waits for room in the output queue, and the flush stops behind it. Pads with no stored cluster to compare (the first pad of a row, or one after a pad gap) still placed their candidates, so the list grew past 512 entries and its write pointer overran clusters that had not been read. Those clusters vanished from the count, and the marker's flush position was never reached, so the fragment never ended. In the core testbench (zigzag_full, link 0 stalled for 303,648 cycles) this cost about 15,000 records.

The walk now counts the entries placed and not yet popped (`list_total`) and takes a pad token only while that count is at most 256, or when the pad is adjacent and the previous pad placed entries. Such a pad's candidates have stored clusters to compare, so they place nothing until the flush has drained, and the list then holds at most the previous pad's 256 entries. Without this exception the unvisited tail that only the pad token hands to the flush can block that very pad token. The compare is registered, with the step's own push and pop folded in, so it is exact. Two assertions hold the count to 512 and to the sum of the stored clusters left, the current pad's entries and the flush backlog.

`tb/finder/run.sh` adds a fourth run per link that holds `sums_ready` low from cycle 500 for twice the item count. It passes only if the delivered clusters are the model's in order with gaps, the drop counter and lost charge of each event end account for every gap, and every event end arrives. On the revision before the fix, zigzag_full fails this run on both links (list assertion, then `list_total <= 512`).

| Case | Clusters per link | Dropped and counted in the stalled run |
|---|---|---|
| zigzag_full | 64,512 | 16,112 |
| long_short_full | 13,480 | 6,712 |
| pads_1000_1000_1_1_full | 6,656 | 3,260 |
| dense_full | 65,143 to 65,177 | 16,258 to 16,273 |
| physics_full | 1,853 to 1,927 | 83 to 92 |

The adjacent-pad exception and the block-RAM candidate FIFOs leave every figure of this table as it was.

## Timing runs

All runs use the project script with two seeds side by side:

```
tb/finder/ooc.sh
# which runs
flow/ooc.sh cluster_finder 100 "1 2" build/finder/ooc_cluster_finder \
  rtl/common/tpc_pkg.sv rtl/finder/finder_pkg.sv rtl/common/ram_sdp.sv rtl/common/sync_fifo.sv \
  rtl/finder/finder_list.sv rtl/finder/finder_queue.sv rtl/finder/finder_fifo.sv rtl/finder/finder_split.sv \
  rtl/finder/finder_peak.sv rtl/finder/finder_merge.sv rtl/finder/cluster_finder.sv
```

Runs 31 and 34 use the same command with seeds `"3 4"` and their own output folder.

The first version reached 67 MHz. The limiting path ran from the entry update's action register through the 3:1 base mux, the min and max of the merged time box and the cap compare, into the clock enables of the 280-bit pending entry. Each following run removed the path that the previous one reported:

| Run | Change | Seed 1 (MHz) | Seed 2 (MHz) | Path that limited it |
|---|---|---|---|---|
| 1 | first version | 67.4 | 66.9 | merge cap test into the pending entry enables |
| 2 | cap test against bounds taken from the stored cluster a cycle earlier | 80.6 | 80.3 | output queue fill, marker room, token pop |
| 3 | output count kept in a register | 88.4 | 87.9 | queue fill into the split stage's stall fan-out |
| 4 | registered space check for the split stage, time box decided a stage ahead of the wide entry update | 98.9 | 100.0 | walk pop into the list read pointer |
| 5 | held event markers, flush beside the walk | 82.0 | 80.5 | adjacency compare into the flush and marker counters |
| 6 | adjacency decided in the split stage | 93.4 | 90.8 | marker counters, run and cap compares in the split stage |
| 7 | flush counted by running totals, run and cap tests as equalities | 88.4 | 87.0 | marker room through the actions in flight into the pop |
| 8 | marker room from the registered count alone | 87.3 | 89.9 | pop into the 280-bit head register enables |
| 9 | heads as register slots with a read index | 98.7 | 100.9 | direct list write through the entry adders |
| 10 | direct write from the fresh or current entry only | 93.0 | 81.6 | slot read into the extent compare, tail-maximum compare chain |
| 11 | registered extent keys at the heads, tail test without a compare chain | 95.1 | 101.7 | pad-split compare on the stored cluster |
| 12 | pad-split low test stored with each entry | 98.9 | 94.3 | queue write gated by its own fill, split decision into the run sums reset |
| 13 | split decisions as flat cases, queues read in place | 102.2 | 100.6 | probe queue into the peak test and its list read |
| 14 | split cases gated by a sample, a functional fix found by the full-length physics case | stopped, router not converged after 35 min | 105.1 | token queue read into the walk decision and a list slot enable |
| 15 | same netlist, seeds 3 and 4 | 94.6 (seed 3) | 99.2 (seed 4) | stored time box into the time-cap test, event step into the held marker position |
| 16 | cap tests as high-bit checks of the spans, marker position from registered counts | 89.4 | 101.4 | seed 1: split-stage restart decision placed across the die (two 2.5 ns hops), seed 2: probe queue into the peak test and the peak queue write |
| 17 | run and cap tests of a sample made a stage earlier against each next run state | 98.3 | 97.4 | seed 1: token queue into the walk decision and the head key, seed 2: split decision into the run sum reset |
| 18 | list room check, pad moments formed in the merge | 93.6 | 94.9 | seed 1: list slot count through the flush step into the peak queue pop, seed 2: token queue into the walk decision |
| 19 | head-cluster addend cleared by its reset input | 88.1 | not finished | seed 1: probe queue into the peak test and the extent list read |
| 20 | stored sums beside the list, marker padding cleared at the output | 91.2 | 93.2 | seed 1: time-cap fit into the addend reset, seed 2: token queue into the walk decision |
| 21 | fit tested on each base before the select | 88.6 | 91.1 | time-cap fit into the addend reset (fan-out of 149) |
| 22 | addend reset from flip-flops only | 81.6 | 96.6 | split decision into the run sum reset, 9.1 ns of it routing |
| 23 | split tail sums gated at the adder again | 99.0 | 95.3 | seed 1: event step into the held marker position, seed 2: split decision into the run sum reset |
| 24 | token queue's extent from its key register only | 84.6 | 89.3 | seed 1: split maximum through the cap test into the piece sums, seed 2: token queue read pointer through the pop into the key memory and head key |
| 25 | same netlist, seeds 3 and 4 | 98.2 (seed 3) | 97.8 (seed 4) | |
| 26 | adjacent pad started past the room check | 102.8 | 89.3 | seed 2: split maximum through the first-time test into the piece sums |
| 27 | same netlist, seeds 3 and 4 | 99.1 (seed 3) | 102.4 (seed 4) | |
| 28 | candidate queues in block RAM, 32-place walk queue | 109.1 | 96.2 | seed 1: list slot index into an action register bit, seed 2: walk queue read pointer through the pop into its head key |
| 29 | 16-place walk queue, rising-sample adder removed | 104.8 | 93.6 | seed 1: merge walk into an action register bit, seed 2: split maximum into the piece sums reset |
| 30 | peak test's extent list in the block-RAM FIFO, one space check | 97.1 | 106.5 | seed 1: action register into the held marker position enable, seed 2: split maximum into the piece sums reset |
| 31 | same netlist, seeds 3 and 4 | 97.1 (seed 3) | 96.8 (seed 4) | seed 3: held marker position into the marker data, seed 4: probe head through the peak decision into the extent list's write enable |
| 32 | extent list written a cycle after the decision (undone) | 100.8 | 98.9 | split maximum into the piece sums reset, also on seed 3 (94.2) |
| 33 | run sums kept beside the pieces (committed RTL) | 99.9 | 100.2 | seed 1: split maximum into the valley maximum enable, seed 2: output queue pointer into the output register reset |
| 34 | same netlist, seeds 3 and 4 | 102.1 (seed 3) | 100.9 (seed 4) | seed 3: list slot index through the walk pop into the walk queue's head key enable, seed 4: output queue pointer into the output register reset |
| 35 | queue and merge-walk cuts together, list RAMs through ram_sdp's collision-free option (91c5071) | 100.8 | 107.6 | seed 1: list slot index through the walk into an action register bit (2.79 ns logic, 7.13 ns routing), seed 2: valley value through the split decision into the tail sums reset (2.89 ns logic, 6.40 ns routing) |
| 36 | same netlist, seeds 3 and 4 | 98.5 (seed 3) | 100.5 (seed 4) | both seeds: tail maximum through the split decision into the piece maximum enable (3.02 ns logic, 7.14 and 6.94 ns routing) |

Two remarks on the changes. The heads of the stored list and of the candidate queue keep a registered copy of the extent (`lo`, `hi`), and both possible next values are prepared beside the walk, so the walk compares flip-flops with flip-flops and the pop only selects. The merge cap of a peakless merge needs the time box of the open entry, which the entry update tracks one stage ahead of the sums, so the cap decision reaches the 280-bit entry registers from a flip-flop.

The committed RTL is the one of runs 33 and 34, at 99.9 to 102.1 MHz over four seeds, against 89.3 to 102.8 MHz for runs 26 and 27 before the candidate queues moved to block RAM. Every limiting path of runs 28 to 34 is mostly routing (6.0 to 8.1 ns of 9.2 to 10.7 ns). Three of them touch the candidate queues: the walk queue's head key behind the merge walk's pop, as the token queue's did in runs 18 and 24, and once the probe FIFO's slot multiplexer into the peak decision, as the probe queue's read did in runs 13 and 16. Writing the extent list a cycle late removed the seed 4 path of run 31 but gave a lower mean over four seeds (96.8 against 99.4 MHz), so it was undone. Both paths of run 24 are about three quarters routing (8.45 of 11.82 ns and 9.08 of 11.20 ns). The path of its seed 2 existed before, and the key register now also feeds the candidate's extent in the action register. The limiting path of run 26 is in the time split, which neither change touched (3.25 ns logic, 7.95 ns routing). Run 23 was at 99.0 and 95.3 MHz. Run 17 was the last before the output stall fix and the area work, at 98.3 and 97.4 MHz. Over runs 14 to 23 the seeds gave 81.6 to 105.1 MHz, so the finder sits a little below 100 MHz with a spread of about 15% from placement alone. Both paths of run 23 are mostly routing, and neither goes through logic changed since run 17:

```
seed 1  clk-to-q 0.46  merge_walk.flush_after_event -> marker position compare
        -> marker_position[0] enable                             10.10 ns, 2.12 ns logic, 7.98 ns routing
seed 2  clk-to-q 0.46  time_split.fmax_r -> split compare -> split_now
        -> piece_a reset                                         10.49 ns, 3.44 ns logic, 7.06 ns routing
```

The next steps would be to keep the candidate queue's kind and valid bits in the registered head key too, and to compare the valley with the next sample against each possible next valley in the stage before, as was done for the run and cap tests.

## Area

Eight finders took more than half of the device, so we removed waste without touching the function. Every step kept the outputs bit-exact against the model on all short cases, and each figure below is one instance measured with

```
yosys -p "read_slang --empty-blackboxes $(yosys-config --datdir)/ecp5/cells_bb.v <finder files>;
          synth_ecp5 -nowidelut -top cluster_finder; stat"
```

LUT4 counts a CCU2C as two.

| Step | LUT4 | DPR16X4 | FF | EBR |
|---|---|---|---|---|
| Run 17 RTL | 5,560 | 256 | 4,300 | 9 |
| List room check for the output stall fix | 5,546 | 256 | 4,311 | 9 |
| Pad moments formed in the merge, markers at their own width, one gated adder for all entry sums | 5,278 | 228 | 4,181 | 9 |
| Head-cluster addend cleared by the flip-flops' reset input | 5,099 | 228 | 4,330 | 9 |
| Split tail sums cleared in their register (undone below) | 5,030 | 228 | 4,329 | 9 |
| Marker padding cleared in the output register | 4,864 | 228 | 4,329 | 9 |
| Stored sums in their own block RAM beside the list | 4,742 | 183 | 4,177 | 9 |
| Addend reset decided from flip-flops only | 4,737 | 183 | 4,178 | 9 |
| Split tail sums gated at the adder again (run 23) | 4,856 | 183 | 4,179 | 9 |
| Token queue's extent held in its key memory and head register only (run 24) | 4,782 | 173 | 4,179 | 9 |
| List heads' extent from the key register only (undone below) | 4,840 | 173 | 4,179 | 9 |
| Adjacent pad started past the room check (run 26) | 4,799 | 173 | 4,179 | 9 |
| Candidate queues in block RAM, 32-place walk queue (run 28) | 4,887 | 103 | 4,499 | 13 |
| 16-place walk queue | 4,866 | 94 | 4,495 | 13 |
| Rising-sample adder removed from the time split (run 29) | 4,721 | 94 | 4,495 | 13 |
| Peak test's extent list in the block-RAM FIFO (run 30) | 4,614 | 86 | 4,482 | 13 |
| One space check for both candidate FIFOs | 4,613 | 86 | 4,482 | 13 |
| Run sums kept beside the pieces (committed RTL, run 33) | 4,566 | 86 | 4,567 | 13 |

The causes, in the order of the table:

- The split stage formed `q * pad` and `q * pad * pad` and carried them (56 bits) through its last stage, the 32-deep token queue and both action registers. The merge now multiplies `q` by the pad and by its square (which rides on the pad token) between the action and apply registers. `split_fraction * q` stays in the token because the walk compares it in the same cycle as the queue read.
- The entry update had separate paths for a fresh candidate, a continuation and a peakless merge, each with its own copy of the sums, and muxed them at the current and pending registers. All written entries now take their sums, time box and saturation count from one adder whose second operand is the head cluster only where it is absorbed. The operand is a register cleared through its synchronous reset, so the gate in front of each adder bit is gone (149 more flip-flops for 179 fewer LUTs). Its reset first came from the time-cap fit of the merge and made that compare chain the critical path (88 to 91 MHz). The reset now uses flip-flops only. A peakless merge into an open entry loads the addend whether it fits or not, and the fit gates the write of the entry. A merge into a fresh entry takes its fit from the walk stage, where it equals the candidate's own pad and time break tests.
- The split stage gates the tail sums into the candidate adder. Loading the tail register with zero instead saved about 70 LUTs, but its reset hung 85 more loads on the split decision, which became the critical path at 81.6 MHz, so we went back.
- Event markers were written into the output queue with zeros above their payload, which put an AND on each of the 121 upper bits. The queue now holds whatever the cluster bits were, and the output register clears them through its reset input. The testbench checks that marker bits above the payload are zero and fails when the clear is removed.
- The stored list kept all 281 bits of an entry in four register slots in distributed RAM and in the action register. Only 101 of them are compared by the walk. The other 180 now sit in a block RAM addressed by a counter that follows the list, read at the head every cycle. The list needs 3 EBRs and the body 5, the same 8 as before.

The candidate queues and the time split gave 787 logic cells, measured after packing with

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only --json <yosys output> --log pack.log
```

| Step | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| Run 26 RTL | 6,255 | 4,179 | 9 | 8 |
| Token sums and probes in 512-place block-RAM FIFOs, 32-place walk queue | 5,939 | 4,499 | 13 | 8 |
| 16-place walk queue | 5,852 | 4,495 | 13 | 8 |
| Rising-sample adder removed | 5,695 | 4,495 | 13 | 8 |
| Extent list in the block-RAM FIFO | 5,540 | 4,482 | 13 | 8 |
| One space check | 5,531 | 4,482 | 13 | 8 |
| Run sums kept beside the pieces | 5,468 | 4,567 | 13 | 8 |

- The token queue (32 x 139 bits) and the probe queue (32 x 32 bits) took 86 DPR16X4 with their read multiplexers. The FIFOs put the same bits into 4 EBRs, and their two head slots cost one 2:1 multiplexer per bit. The walk queue and the peak bits take 9 DPR16X4 at 16 places.
- A memory written and read at the same clock is built by synthesis with a guard for a read of the address being written: the write data is registered and a multiplexer after the RAM picks it on a collision. The FIFOs never fill their memory, so no read meets a write to the same address, and the memory carries the `no_rw_check` attribute. `ram_sdp` has no such attribute, and the guard cost 300 flip-flops and 153 logic cells on the two candidate FIFOs before it was removed (6,092 to 5,939 TRELLIS_COMB, not a committed step). The extent list built on `finder_list` carried the same guard (61 flip-flops) and four register slots in 8 DPR16X4. The merge walk's list and body memories carry the guard too (564 flip-flops and their multiplexers), which is worth removing where the list room check rules out a collision.
- With no valley open the tail sums are zero, so `piece_a + sample` equals `piece_a + piece_r + sample`, and the time split now uses the second adder for a rising sample too (asserted).
- The time split added the tail sums to the piece sums when it emitted a candidate, with a gate in front of the adder. It now keeps `piece_a + piece_r` in a register of its own, loaded from the same multiplexer as `piece_a` but without the hold on a tail sample, and the emit only selects between two registers (asserted equal, 85 more flip-flops).
- The split stage's space check compares the sums memory only, with three places kept for the probe memory's lead (asserted).

What we tried or weighed that did not pay:

- The token queue kept its head's `lo` and `hi` twice, in the data memory read at the head and in the key memory read at the next address. The data memory now stops above them, and the head takes them from the key register, which was already correct whenever the head is valid. That saves 20 bits of a 32-deep queue (10 DPR16X4) and their read multiplexers. The testbench reports the same cycle counts as before on every short case in every mode.
- The same change on the stored list's register slots added 58 LUT4 and freed no distributed RAM, so we went back.
- The output queue (16 x 203 bits, 51 DPR16X4) cannot move to block RAM within 10 EBRs, and referring to the body RAM instead would tie the list's room to the output queue.

## Resources

From nextpnr, one finder:

| Resource | Run 17 | Run 23 | Run 24 | Run 26 | Run 33 |
|---|---|---|---|---|---|
| LUTs (TRELLIS_COMB, including carry and RAM logic) | 7,498 | 6,372 | 6,238 | 6,255 | 5,468 |
| Flip-flops | 4,300 | 4,179 | 4,179 | 4,179 | 4,567 |
| Distributed RAM write ports (TRELLIS_RAMW) | 256 | 183 | 173 | 173 | 86 |
| EBRs (DP16KD) | 9 | 9 | 9 | 9 | 13 |
| MULT18X18D | 8 | 8 | 8 | 8 | 8 |

Before packing, nextpnr reports 5,820 LUT4s for run 24 (3,320 logic, 1,462 carry, 692 RAM and 346 RAM write), 5,837 for run 26 and 5,082 for run 33 (3,250 logic, 1,316 carry, 344 RAM and 172 RAM write).

Yosys alone counts 3,320 LUT4, 731 CCU2C and 173 TRELLIS_DPR16X4 for run 24. Synthesized on their own, the merge walk (with the output queue) takes 2,299 LUT4, 381 CCU2C and 77 DPR16X4, the time split 638 LUT4 and 267 CCU2C, and the peak test 215 LUT4, 50 CCU2C and 8 DPR16X4. The rest is the token and probe queues, whose distributed RAM (about 88 cells) is now the largest single block.

The requirements estimate 3,000 LUTs and 6 EBRs per finder. Eight finders at the size of run 26 took about 50,000 LUTs and 72 EBRs, and at run 33 they take about 43,700 LUTs and 104 EBRs. The EBR count follows from the specification's widths: a stored cluster with absolute sums is 281 bits, which the head and body RAMs hold in 3 and 5 EBRs, the extent list needs one more, and the candidate FIFOs hold 140 bits per token in 4.

## Not checked

- Timing is out of context only, at 100 MHz, with the static placer. One of the four seeds of the committed RTL misses 100 MHz, by 0.1%. Seeds 3 and 4 are run with `SEEDS="3 4" tb/finder/ooc.sh`.
- No committed case makes a peakless merge break the time cap. A copy of the RTL with that test removed passed every short case. The addend and write-enable rules for that case are argued above, not simulated.
- The worst rate pattern above is run for two events only, and it is not among the cases that `tb/run_units.sh` names. A long stream of adjacent one-sample pads is not among the cases either.
- The unit testbench does not apply a reset in mid-traffic.
- The candidate FIFOs and the extent list are simulated from their RTL memory, not from the DP16KD cells that synthesis makes of them. That no read meets a write to the same address, which the `no_rw_check` attribute relies on, is asserted in every testbench run, not proven.

## Registered multipliers

In the routed physics image the core clock missed on paths through the finders' multipliers. The multipliers sit in three rows only (y 10, 34 and 58), and the wirelength-driven placer puts some of them 70 to 100 tiles from their finder. Every finder multiplier was combinational, so such a path carried the wire in, the multiplier and the wire out in one period, often with logic on either side. The worst path of the routed a2f336b, seed 1 (62.9 MHz), was finder 4's `b_p2`, 15.89 ns with 11.93 ns of routing, from the action register through the multiplier at (27,58) back to the finder at x 95 to 104. Earlier runs failed on the time split's `m1_qt`, `qtt_low` and `m1_fq`.

Every multiplier is now a `dsp_multiply` cell, one MULT18X18D with its operand and product registers inside the block, and the fabric registers on either side see the wire and at most one LUT:

- Time split. `q*t` is formed once early, from the decoder's item register, for the second multiplier that forms the low part of `q*t*t`, and once more late for `T1`. The top two bits of `q*t` times `t` are added to the low part in the fabric, a stage after it leaves its multiplier. `f*q` and `pad*pad` share one multiplier, selected by the item kind. Three stages were added in front of the split state, so the split decisions are unchanged and the item reaches them three cycles later. The hold of a marker behind an open run is kept in a register (asserted equal to its old definition), so the stall reaches the multiplier enables through one LUT.
- Candidate token. The operands of `f*q` are loaded beside the s stage and the product beside the token register, and a marker keeps its payload in those bits through one multiplexer in front of the FIFO memories.
- Merge walk. `q*pad` and `q*pad*pad` take their operands beside the action register, from the sums FIFO head, and give their products beside the apply register. The products go into flip-flops first, so the pad moments of the current and pending entries are summed a cycle after the rest of the entry, with the same writes. They decide nothing. Their memory is written a cycle after the push as well. It holds the moments and the peak charge (72 bits, two EBRs), and the other sums stay in their own memory (108 bits, three EBRs), so the body still takes five EBRs.
- The finder's `item_ready` is a register, loaded with the next cycle's pipeline enable (asserted equal to it). The decoder's enable is made from it and from its own output valid, and it loads the decoder's gain multiplier, so it would otherwise have been two LUTs deep in the core.
- An entry that goes into an empty list reaches its head register at the push, so the walk could pop it, and read its moments, in the very cycle in which they are written. The list now shows such an entry a cycle later. Without this, `basic_clusters` fails at once on the moments and peak charge (the RAM model returns the inverted word on a collision).

`flow/dsp_paths.py` counts the LUT levels between every multiplier and the registers around it in the synthesized netlist, and `tb/finder/ooc.sh` now runs it. On a7d9cdf it fails every multiplier (none has a register inside, and the product of `q*t*t` runs through six levels). On the new RTL:

```
ok   merge_walk.pad_moment.multiplier: 1 levels in, 0 out
ok   merge_walk.pad_square_moment.multiplier: 1 levels in, 0 out
ok   time_split.candidate_fq.multiplier: 1 levels in, 1 out
ok   time_split.fq_pad.multiplier: 1 levels in, 0 out
ok   time_split.qt_early.multiplier: 1 levels in, 0 out
ok   time_split.qt_late.multiplier: 1 levels in, 0 out
ok   time_split.qtt_product.multiplier: 1 levels in, 0 out
7 multipliers, at most 1 LUT levels, limit 1
```

Out of context the finder's inputs are ports, which the check counts as registers. In the core they are not all registers, so we ran it on the whole readout core as well, with the files that `tb/core/run.sh` compiles for it:

```
yosys -p "read_slang --empty-blackboxes -G VARIANT=0 --top readout_core $(yosys-config --datdir)/ecp5/cells_bb.v <files>;
          synth_ecp5 -nowidelut -top readout_core -json build/readout_core.json"
python3 flow/dsp_paths.py build/readout_core.json readout_core
```

All 56 finder multipliers pass there too. The decoders' gain multipliers failed with two levels in front of their enables until the finder gave `item_ready` from a register, and the 16 multipliers of the normalizers fail (not registered, and six levels behind `offset2`).

Synthesis keeps every `dsp_multiply` as a MULT18X18D with `REG_INPUTA_CLK`, `REG_INPUTB_CLK` and `REG_OUTPUT_CLK` on CLK0, and nextpnr times its ports as register ports. In a detailed report of seed 1 (`--detailed-timing-report`), all 146 net endpoints at the multipliers' A, B and CE pins are `posedge clk` endpoints. The longest is a sums FIFO head bit at `pad_square_moment` (3.87 ns).

Out of context at 100 MHz, with `SEEDS="1 2 3" tb/finder/ooc.sh` (the figures before are the same command on a7d9cdf):

| Seed | a7d9cdf (MHz) | Registered multipliers (MHz) | Limiting path after |
|---|---|---|---|
| 1 | 108.35 | 103.28 | peak test's list slot into the probe pop enable (2.12 ns logic, 7.56 ns routing) |
| 2 | 106.24 | 105.05 | action register into the pending entry's time box (2.95 ns logic, 6.57 ns routing) |
| 3 | 100.65 | 101.08 | probe pop into the peak test list's move register (2.67 ns logic, 7.23 ns routing) |

No limiting path touches a multiplier, before or after, because the out-of-context placer keeps the multipliers close to the finder. The change of each seed is the spread of placement that the earlier runs showed (81.6 to 109.1 MHz). What the change is meant to fix, the long wire to a multiplier row in the full image, only a routed image can show.

One finder, from nextpnr and Yosys:

| Resource | a7d9cdf | Registered multipliers |
|---|---|---|
| TRELLIS_COMB | 4,706 | 4,741 |
| TRELLIS_FF | 3,948 | 4,031 |
| TRELLIS_RAMW | 86 | 86 |
| DP16KD | 13 | 13 |
| MULT18X18D | 7 | 7 |
| LUT4 (Yosys) | 2,576 | 2,599 |
| CCU2C (Yosys) | 624 | 628 |

The rate is unchanged. `tb/finder/run.sh` gives the same cycles per word on every short case (0.999 on long_short_pads, pads_1000_1000_1_1 and zigzag_short_late, 0.729 on dense_clusters) and on physics_full (0.948) and dense_full (0.696), all bit-exact in every mode. The paced backlog is 3 words instead of 4 on most links, and the drop counts of the random-ready and stalled runs move by a few (dense_full stalled 16,258 to 16,273, physics_full 84 to 92).

Other checks on 94692f0:

- `make lint`, `tb/link/run.sh` and `tb/core/run.sh basic_clusters` pass.
- `tb/core/run.sh zigzag_samples` fails its no-drop check as listed in `tb/known_misses.txt`, with 936 clusters dropped in 4 fragments against 916 on a7d9cdf.
- `tb/top/regress.sh ci` passes all 27 runs.
- The four-state run `tb/xcheck/run.sh physics` passes (no unknown control output, 363 s of simulation). The multiplier model starts every register unknown, so this also shows that no product reaches a control output before it is loaded.

Not run: the four-state run of the calibration image, the calibration image's synthesis and packing, and the Murphi models and planted faults, which this change does not touch.

## Control paths

In the routed full image the core clock still misses (65.9 and 54.9 MHz on seeds 1 and 2 of a2f336b, runs/full_image_pnr.md), and most late endpoints are control logic rather than multipliers: the time split's state logic, the merge walk's held markers and the peak test's pointers. Four changes start those decisions from flip-flops instead of compares and adders:

- Time split (88cf155). Every compare that the split decision needs (the sample against the valley, the piece maximum and the tail maximum, and 16 m against `f*q`) is made in m1 against each state value the sample in m2 can leave behind, and the sample's case selects one. The valley tests against `f * M` and `f * M2` are kept as registered flags. `a + r + sample` is formed from the run sums, one adder instead of two. The compares need `f*q` of the sample in m1 from a register, so the `f*q` and `pad*pad` multiplier now takes its operands from p1 and its product is loaded into a 16-bit register in m1. It still has one LUT level on either side.
- Merge walk markers (d1c530e). The two held event markers stay where the event step wrote them, and the emit only moves a read index, so `marker_emit` no longer reaches the enables of 61 marker bits.
- Queues and walks (7668d1e). The walk and peak queues keep registered head and room flags, both walks keep the stored-cluster test as a flag beside its count, and the flush counts are summed from flip-flops with the step selecting one sum.
- Merge walk flush and list head (549c773). The flush test is a registered flag, formed from compares of each possible next total. The stored list registers its head flag together with a `nonempty` flag. A bypass sets only `nonempty`, so an entry that went straight to an empty head still shows a cycle later, as the moments memory needs.

Every flag is asserted equal to the compare or count it replaces (for the list, `nonempty == (count != 0)` and `head_valid == (count != 0 && !(count == 1 && bypassed))`), and at most two markers are held. We planted three faults, one at a time, and each was caught by its new assertion on the first link of `basic_clusters`: the list's head flag set on a bypass, the flush flag inverted after a flush step, and the compare of `f*q` with the tail maximum inverted after a new valley.

The output of `tb/finder/run.sh` is identical to 89e4c1e, including every cycle count and drop count, on the ten short cases at every commit and on physics_full and dense_full at 549c773. `make lint` and `tb/core/run.sh basic_clusters` pass on every commit, and the four-state run `tb/xcheck/run.sh physics` passes on 549c773 (353 s of simulation).

Out of context at 100 MHz, with `SEEDS="1 2 3" tb/finder/ooc.sh`. For 89e4c1e and 549c773 these are the figures of that command. For the commits in between they come from the same synthesis and nextpnr command with `--detailed-timing-report` added, which gives the same results on 89e4c1e and 549c773. The last column counts the endpoints later than 8 ns (`flow/late_endpoints.py --margin 2`) on seeds 1, 2 and 3.

| Commit | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | TRELLIS_COMB | TRELLIS_FF | Endpoints after 8 ns |
|---|---|---|---|---|---|---|
| 89e4c1e | 103.28 | 105.05 | 101.08 | 4,741 | 4,031 | 561 / 617 / 447 |
| 88cf155 time split | 103.66 | 103.27 | 113.51 | 4,859 | 4,056 | 312 / 295 / 139 |
| d1c530e held markers | 101.51 | 105.93 | 98.57 | 4,814 | 4,058 | 415 / 420 / 146 |
| 7668d1e queue and walk flags | 108.25 | 108.10 | 109.46 | 4,827 | 4,063 | 138 / 155 / 220 |
| 549c773 flush flag and list head | 102.34 | 101.17 | 100.86 | 4,851 | 4,065 | 150 / 128 / 472 |

On 89e4c1e the time split holds 300, 392 and 145 of the endpoints after 8 ns. From 88cf155 on it holds none on any seed, and `hold_next`, `piece_a`, `piece_r`, `max_a` and `fmax_a` no longer appear among them. On 549c773 the peak test has 10, 1 and 10 of them against 43, 37 and 43, and no marker register is among them (44 endpoints of `marker_data[0]` and `marker_kind[0]` on seed 3 of 89e4c1e). `flow/dsp_paths.py` passes all 7 multipliers on every commit.

The fastest figure does not follow the endpoint count. On 549c773 every seed is limited by the merge decision's time box, from the action register through the base select, the cap compares of `decide_fits` and the select of `current_tmin_after` into `pending_tmin` (seed 1, 9.77 ns, 3.32 ns logic and 6.45 ns routing). 7668d1e has the same path at 9.14 ns on seed 3. The fourth commit does not change the logic of this path, so we put the difference down to its mapping and placement, which we did not examine further. Most endpoints on seed 3 of 549c773 (314 of 422 in the merge walk) are the enable and the clear of the output register `sums_data`, whose clear is one LUT driving 177 LSR inputs.

On 549c773 the deepest control paths after the time box are the stored list's `read_issue` (9.46 ns on seed 1), the probe pop into the peak test list's enables (9.37 ns), the peak queue's write enable (8.81 ns), the stored list's slot read index (8.75 ns) and the merge walk's `event_step` (8.55 ns).

Not run: the routed full image, which is the only place where the 75 MHz core clock can be judged. The out-of-context placer keeps the finder in a few tiles, so its figures show logic depth and not the wires of a finder spread over 45 tiles. `tb/finder/ooc.sh` itself writes no detailed timing report, so `flow/late_endpoints.py` fails on its reports and the endpoint counts above come from the separate runs.

## Merge walk compares against each base

In both routed images the late core-clock endpoints sit in the finders, and the worst of them out of context was the merge decision's time box: from the action register through the base select, the cap compares of `decide_fits` and the select of `current_tmin_after` into `pending_tmin`. The finder's logic spreads over 15 to 25 rows in the full image, so a path of several levels gains several ns of wire there, and the finder needs far more slack out of context than its 75 MHz clock suggests.

The merge walk now makes its compares against every base the entry update can take (pending, fresh and current) side by side, and the base select picks one result:

- `decide_fits` compares the pending and the current time box with the head's bounds. For a fresh base it takes the walk's own time test (`a.fits_time`), which is equal whenever the fit is read, because a peakless merge into a fresh entry overlaps the candidate.
- The first-pad test of an absorbed head compares against the pending and the current entry. A fresh entry starts on the walk's pad, which is always later than the head's first pad.
- The peak test compares the head's `qpeak` with that of the pending, fresh and current entry. A continuation always places the candidate, so its tie rule needs the fresh compare only.

Four assertions hold each picked result equal to the compare against the selected base (`decide_fits` wherever a peakless merge reads it). We planted faults one at a time. An inverted fresh fit, a fresh first-pad result of zero and a peak tie taken as a loss were caught on `basic_clusters`, and an inverted pending fit on `plane_edges`. A wrong tie rule for the pending peak was not caught on any short case, because no case makes a peakless merge with equal peaks.

Out of context at 100 MHz, seeds 1 to 4 side by side, on d7d29c7 and 3bdd540:

```
flow/ooc.sh cluster_finder 100 "1 2 3 4" <out> <the files of tb/finder/ooc.sh>
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only --json <out>/cluster_finder.json
```

| Seed | d7d29c7 (MHz) | 3bdd540 (MHz) |
|---|---|---|
| 1 | 102.34 | 114.48 |
| 2 | 101.17 | 115.63 |
| 3 | 100.86 | 112.30 |
| 4 | 111.54 | 106.35 |
| Mean | 104.0 | 112.2 |
| 5 to 8 | not run | 115.89, 110.07, 109.82, 115.74 |

| Resource, one finder | d7d29c7 | 3bdd540 |
|---|---|---|
| TRELLIS_COMB | 4,851 | 4,962 |
| TRELLIS_FF | 4,065 | 4,065 |
| LUT4 (Yosys) | 2,627 | 2,690 |
| CCU2C (Yosys) | 658 | 675 |
| DP16KD | 13 | 13 |
| MULT18X18D | 7 | 7 |

The change costs 111 logic cells per finder. A first version also compared the merged time box against each base and the fresh entry's first pad and fit in full. It gave 113.64, 112.51, 109.22 and 109.83 MHz for 225 logic cells, so we dropped those compares. `flow/dsp_paths.py` passes all 7 multipliers.

No seed of 3bdd540 is limited by the merge decision's time box. The remaining paths:

- Seeds 3 and 4: the list's `slot_read` through the slot memory, the pad-span subtract of the cap test and four LUTs into the action register (9.40 ns on seed 4, 2.79 ns logic and 6.61 ns routing).
- Seed 1: the walk queue's `head_key` through the walk's compares and `token_pop` into the sums FIFO's slot index (8.73 ns, 1.92 ns logic).
- Seed 2: the apply register through a peak compare and `take_peak` into the pending entry's `peak_channel` (8.65 ns, 2.14 ns logic).

The output of `tb/finder/run.sh` on the ten short cases of `tb/run_units.sh` and on zigzag_short_late is identical line for line to that of d7d29c7, in every mode, including cycle counts, stalls, backlogs and drop counts. `make lint` passes.

### Tried and not kept

We also registered the sums and probe FIFOs' head flags, moved the output queue to a `finder_queue` whose head kind is a register (so the clear of `sums_data` starts from flip-flops), and set the pad cap as one compare against `pad - 7`, registered at the pad token. The logs stayed identical, for 43 logic cells and 15 flip-flops more, but the figures fell on seven of eight seeds:

| Seeds | 3bdd540 (MHz) | With the three changes (MHz) |
|---|---|---|
| 1 to 4 | 114.48, 115.63, 112.30, 106.35 | 106.67, 105.93, 109.96, 105.74 |
| 5 to 8 | 115.89, 110.07, 109.82, 115.74 | 107.38, 101.30, 109.17, 108.23 |

Each path left by these changes had 2.1 to 2.9 ns of logic and 6.3 to 7.3 ns of routing, so the out-of-context figure follows placement more than logic depth.

### Not run

- The routed physics and calibration images, where alone the 75 MHz core clock can be judged.
- The full-length finder cases (`make -C model full-cases`) and `tb/core/run.sh`.
- The time split's `valley_below_fmax_r` path. It does not appear among the endpoints later than 8.5 ns on any seed out of context.

## Output pacing

At a row end the merge walk finishes the open clusters of the last pads within a few dozen cycles, and it dropped every cluster that found the 16-item output queue full. The pair's normalizer takes one cluster every two cycles and alternates between its two finders, so a finder whose partner reaches its row end at the same time is served in one cycle of four. The full-length rate runs lost 642 records on `capacity_full` and 79 on `gigabit_full` this way (`runs/release_rates.md`), at densities at or below the buffer's capacity, where the specification allows no drop.

The walk now holds such a cluster until the output queue has room (f568976):

- `output_room` is registered from the output count and is set while the count is 12 or less. A step taken in cycle N sees the count of cycle N-1, and the steps of cycles N-3 to N-1 may still be on their way to the queue with one write each, so a cluster finished with room in hand always finds its place. The event end keeps its reserved seventeenth place as before.
- `flush_step` and `stored_usable` need `output_room` while `pace_output` is set. The other walk steps on the stored list wait with the finishing ones, which puts one more input on two existing terms instead of a second decision on `finish_now`. Candidates of a pad without stored clusters, pad tokens and event markers go on.
- `pace_output` is registered from the sums FIFO's fill and is set below 256 of its 512 places. The waiting clusters stay in the stored list and the tokens behind them in the candidate FIFOs, so the time split, which stops only above 507, is never held by the pacing. From 256 up the walk runs at its own pace and drops as before.

We kept the drop point instead of pacing without a limit. Without one, a long stall behind the finder or a burst above the normalizer's rate would stop the finder's input, and the elastic FIFO's high-water truncation would then cut the rest of the fragment instead of single clusters. With the limit the stalled runs of `tb/finder/run.sh` on the full cases drop what they dropped before.

Two assertions cover the rule. A step taken with `output_room` set must find `fits_queue` true two cycles later in the apply register, and `output_room` must equal the registered compare it stands for. With the bound planted at 13 instead of 12, the first one failed on both links of `row_end_capacity`, in the random-ready run and in the one-cycle-in-four run below.

### Row-end case

`tests/cases/row_end_capacity.case` is the grid of `capacity_full` at the same density, one record per 20.6 link words, cut to two rows of 64 pads and two events, so each fragment has two row ends (5,023 and 5,021 clusters on its two links). `tb/finder/run.sh` now gives the cases named in its `capacity_cases` list (`row_end_capacity`, `capacity_full`, `gigabit_full`) a fifth run: items paced at 60 M words/s with the 896-word backlog check, `sums_ready` offered in one cycle of four (`--ready-every 4`), and no drop allowed (`--no-drops`). `tb/run_units.sh` runs the case through the finder testbench (5 s) and through `tb/core/run.sh` (28 s), whose physics run takes every link at 80% of the core cycles with the builder always ready and allows no drop.

| Run | e5340dc (before) | f568976 (after) |
|---|---|---|
| finder, `row_end_capacity`, one cycle in four, link 0 / 1 | 88 / 97 dropped, fails | 0 / 0, backlog 3 / 3 words |
| finder, `capacity_full`, one cycle in four | 144 / 142 dropped, fails | 0 / 0, backlog 3 / 3 words |
| finder, `gigabit_full`, one cycle in four | 30 / 24 dropped, fails | 0 / 0, backlog 3 / 3 words |
| core, `row_end_capacity`, physics | 93 dropped in 4 fragments, fails | none, passes |
| core, `zigzag_samples`, physics | 933 dropped in 4 fragments, fails (listed miss) | none, passes |
| core, `zigzag_samples`, calibration (builder cadence) | 907 dropped | none |
| core, `zigzag_samples`, link 0 stalled | 880 dropped | 213 dropped |

```
tb_finder: 88 clusters dropped where none may be
tb_finder: FAIL link 0 items 86369 words 94294 input_cycles 117869 (1.250 per word) stalls 171 clusters 5023 dropped 88 max_backlog_words 3
tb_finder: PASS link 0 items 86369 words 94294 input_cycles 117869 (1.250 per word) stalls 171 clusters 5023 dropped 0 max_backlog_words 3
```

`zigzag_samples` (both links of a pair at 0.5 clusters per word, above the normalizer's rate) no longer drops in the core testbench because its 800 clusters per link fit in the stored list and the candidate FIFOs before half of the FIFO is used. The longer `zigzag_full` still drops in the finder's random-ready run (below), as the specification allows.

### Other runs

`tb/finder/run.sh` on the twelve cases of `tb/run_units.sh`, `zigzag_short_late` and `dense_clusters` gives the same lines as on e5340dc in the full-rate and paced runs, cycle counts and backlogs included. Only drop counts move, in the random-ready and stalled runs:

| Case, run | e5340dc | f568976 |
|---|---|---|
| zigzag_samples, random ready, link 0 / 1 | 443 / 445 | 0 / 0 |
| zigzag_samples, stalled, link 0 / 1 | 208 / 208 | 100 / 100 |
| long_short_pads, random ready / stalled | 5 / 54 | 0 / 0 |
| pads_1000_1000_1_1, random ready / stalled | 18 / 47 | 0 / 0 |
| candidate_overflow, random ready / stalled | 659 / 496 | 0 / 485 |
| zigzag_short_late, stalled | 2,710 | 2,374 |
| plane_edges link 1 and record_limit link 0, stalled | 1 and 3 | 0 and 0 |

On the seven full cases (`make -C model full-cases`, then `tb/finder/run.sh` on each, 2 min 50 s on one core) every run passes and every line equals that of e5340dc, cycle counts and the stalled runs' drops included, except the drops of the random-ready runs and the fifth run above:

| Case, random ready | e5340dc | f568976 |
|---|---|---|
| capacity_full, link 0 / 1 | 134 / 117 | 0 / 0 |
| gigabit_full, link 0 / 1 | 19 / 19 | 0 / 0 |
| dense_full, links 0 to 7 | 303 to 382 | 0 |
| long_short_full | 1,256 | 0 |
| pads_1000_1000_1_1_full | 679 | 0 |
| zigzag_full, link 0 / 1 | 41,351 / 41,401 | 25,186 / 25,328 |

### Area and timing

One finder, synthesized and packed out of context as in the charge-rule record (the figures of e5340dc equal those of ed805a7, whose finder RTL it carries):

| | e5340dc | f568976 |
|---|---|---|
| Logic cells (TRELLIS_COMB, pack-only) | 4,990 | 5,002 |
| LUT4 and CCU2C in the Yosys statistics | 2,704 and 680 | 2,716 and 680 |
| Flip-flops | 4,046 | 4,048 |
| EBR, MULT18X18D, TRELLIS_RAMW | 13, 7, 86 | 13, 7, 86 |
| Fmax at 100 MHz, seeds 1 / 2 / 3 / 4 (MHz) | 109.18 / 111.22 / 104.30 / 109.47 (ed805a7) | 104.05 / 107.34 / 101.53 / 111.62 |
| Mean of the four seeds (MHz) | 108.5 | 106.1 |

The change costs 12 logic cells and two flip-flops per finder (96 cells for eight) and no block RAM. The seeds were run two at a time with `flow/ooc.sh cluster_finder 100 "1 2"` and `"3 4"` on the files of `tb/finder/ooc.sh`, and `flow/dsp_paths.py` passes all seven multipliers. None of the limiting paths starts or ends at `output_room` or `pace_output`:

- seed 1: output queue write pointer through the ready logic into the clear of `sums_data` (2.40 ns logic, 7.21 ns routing)
- seed 2: walk queue pop into its head key (2.12 ns logic, 7.19 ns routing)
- seed 3: a walk-state register through the `flush_after_event` adder and its compares into another walk-state register (3.07 ns logic, 6.78 ns routing)
- seed 4: action register into the pending entry's `pending_tmin` (2.70 ns logic, 6.26 ns routing)

Paths of these kinds limited earlier runs of this record. The seeds of e5340dc were not run again. We read the 2.4 MHz lower mean as placement spread, which one placement per seed does not show.

### Not run

- The routed physics and calibration images.
- The pacing limit of 256 tokens is not swept. A stream that backs up half the candidate queue below the normalizer's rate, for example a row end right after a walk-bound stretch such as `zigzag_short_late`, could still drop; no committed case does.

## Walk compares registered a cycle ahead

Both images were placed and routed with the shell placement locked, and the core clock missed on every seed (68.4 to 72.8 MHz in physics, `runs/locked_shell_pnr.md`). The late endpoints sat on the merge walk's one-cycle loop. The walk queue's registered head key and the stored list's head key fed the 10-bit compares `ends_before`, `overlap` and `finish_now`, these made the case flags and the pops, and the pops selected the next head keys. The worst routed path was 16.08 ns, with 2.8 ns of logic and 13.2 ns of wire over six places. Out of context the finder meets 100 MHz, because the placer keeps the loop in a few tiles, so the loop itself has to get shorter.

The compares are now registered a cycle ahead (b17b5ab):

- Each queue gives the key its head takes when it moves (`key_next`). A head moves when it is popped or not yet shown. For the walk queue this is the existing pop key. For the stored list it is the next slot's key, the registered head key while a bypassed word is hidden, or the block-RAM word where the head would take `incoming`. A pushed word that goes straight to the head is hidden for a cycle, in which its key is already in `head_key`, so the push data never reaches a compare.
- Three register sets hold the compares of the stored head with the next token key, of the next stored key with the token head, and of both next keys. A fourth holds the last result. The registered moves of the two heads (`moved`) pick one set in the next cycle, so the loop runs from registered compares and move bits through the select, the case logic and the pops, and back to the move bits, with no carry chain in it.
- Each compare is the borrow of one 11-bit subtraction, and the two later-than results are inverted where they are read.

An assertion holds the picked result equal to the compares of the current keys whenever both heads are shown, which every step that reads them needs. We planted three faults one at a time: the current token key in place of the next one, the stored move without its not-shown term, and the next slot's key for a hidden head. Each failed that assertion on `basic_clusters`.

Two earlier versions were not kept. Selecting among four results with the pops at the end of the cycle, as `head_key` is selected, put the list's block-RAM output (4.85 ns clock to output) through the memory multiplexer, a compare and the select into the register. Every seed then failed, at 85.0 to 89.6 MHz, for 306 more logic cells. With the select after the registers but plain `<` and `<=` compares, Yosys built part of each compare from LUTs behind the carry chain, and the same path gave 99.3, 98.1 and 100.2 MHz.

Out of context at 100 MHz, seeds side by side, and packed alone:

```
SEEDS="1 2 3" tb/finder/ooc.sh
# fe17784: flow/ooc.sh cluster_finder 100 "1 2 3" <out> <the files of tb/finder/ooc.sh>
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only --json <out>/cluster_finder.json
```

| | fe17784 | b17b5ab |
|---|---|---|
| Seed 1 (MHz) | 104.05 | 104.44 |
| Seed 2 (MHz) | 107.34 | 108.48 |
| Seed 3 (MHz) | 101.53 | 109.09 |
| TRELLIS_COMB | 5,002 | 5,148 |
| TRELLIS_FF | 4,048 | 4,062 |
| TRELLIS_RAMW, DP16KD, MULT18X18D | 86, 13, 7 | 86, 13, 7 |

The change costs 146 logic cells and 14 flip-flops per finder. The limiting paths:

| Seed | fe17784 | b17b5ab |
|---|---|---|
| 1 | output queue write pointer through the ready logic into the clear of `sums_data`, 4 LUTs, 2.40 ns logic, 7.21 ns routing | walk queue read pointer through the head kind (distributed RAM), the case logic and `list_pop` into `body_read`, 7 levels, 1.92 ns logic, 7.66 ns routing |
| 2 | a walk queue register through the case logic and `token_pop` into the walk queue's `head_key`, 8 LUTs, 2.12 ns logic, 7.19 ns routing | an entry-update register through the entry arithmetic into the pending entry, 8 LUTs, 2.12 ns logic, 7.09 ns routing |
| 3 | a walk register through the `flush_after_event` adder and its compares, 3.07 ns logic, 6.78 ns routing | the list's slot read through the pad-span subtract into the action register, 2.93 ns logic, 6.23 ns routing |

On fe17784 seed 2 is limited by the loop through the pops, and on b17b5ab seed 1 is. Neither path passes a compare out of context, because the out-of-context placer keeps the compare next to the case logic. What b17b5ab takes out of the loop is the carry chain with its wires to and from the carry column, and in the routed images each of those wires cost about 2 ns.

### Levels left in the loop

`tb/finder/loop_levels.py` counts the logic levels in front of named registers of the synthesized netlist. A LUT, a distributed-RAM read and a carry chain entered through a data input count one level each. `tb/finder/ooc.sh` now runs it on the loop registers with a limit of 8, and it fails with a limit of 7 on b17b5ab and on a register the netlist does not hold.

| Register | fe17784 | b17b5ab |
|---|---|---|
| `walk_queue.head_key` | 8 | 8 |
| `walk_queue.read_ptr` | 6 | 6 |
| `merge_walk.list.head_key` | 8 | 7 |
| `merge_walk.list.slot_read` | 7 | 7 |
| `merge_walk.body_read` | 7 | 7 |
| `peak_queue.read_ptr` | 5 | 5 |
| `merge_walk.moved` | none | 7 |

The count hardly moves. It weighs a carry chain as one level, and synthesis maps the walk's case logic, which takes several dozen register outputs, into five or six LUT levels whichever input arrives last. On fe17784 the deepest path into the list's pop starts at `flush_done_total` and passes the 11-bit compare of `marker_due`. On b17b5ab it starts at the walk queue's read pointer and passes the distributed-RAM read of the head token's kind.

### Tried and not kept

We kept the head token's kind in the walk queue's registered key (the probe's fields reordered so that kind, lo and hi sit at the bottom), replaced `current_count != 0` in the pad step by a registered flag, and registered the head flag of both block-RAM FIFOs from their next slot indices. The logs of the short cases, `run_pace.sh --pacing` and `--queue-full` stayed identical, both new flags held their assertions, and the figures were:

| | b17b5ab | With the three changes |
|---|---|---|
| Seeds 1 / 2 / 3 (MHz) | 104.44 / 108.48 / 109.09 | 107.12 / 111.26 / 109.83 |
| TRELLIS_COMB | 5,148 | 5,169 |
| Levels into `merge_walk.list.slot_read`, `moved`, `walk_queue.head_key` | 7, 7, 8 | 7, 7, 8 |

The levels did not fall. The deepest path into the list's pop then started at `flush_done_total` again, through `marker_due`, and the gain of 0.7 to 2.8 MHz lies inside the spread between placements that this record has shown before. We did not keep the changes for 21 more logic cells. With them, selecting the token's move at the end of the cycle as well, so that the next cycle's select has two inputs instead of four, gave 99.1, 104.9 and 101.7 MHz, because the block-RAM word then passed that select too.

### Other runs

`tb/finder/run.sh` on the fourteen cases of `tb/run_units.sh`, `zigzag_short_late` and `dense_clusters` in every mode, `tb/finder/run_pace.sh --pacing` and `tb/finder/run_pace.sh --queue-full` give logs identical line for line to those of fe17784, records, cycle counts, stalls, backlogs and drops included. `--queue-full` fails on both, as its listed miss says. `tb/finder/run.sh` on the seven full cases (`capacity_full`, `dense_full`, `gigabit_full`, `long_short_full`, `pads_1000_1000_1_1_full`, `physics_full`, `zigzag_full`, 3 min each side) also gives identical logs, and every run passes. `tb/core/run.sh` on `basic_clusters`, `zigzag_samples` and `row_end_capacity` passes with the same output as on fe17784. `make lint` passes for the three variants. `flow/dsp_paths.py` passes all seven multipliers.

### Not run

- The routed physics and calibration images. Whether the core clock now meets 75 MHz is open.
- The rest of `tb/run_units.sh`, which covers no finder RTL beyond the runs above.
- The peak test's own loop (probe head, extent compares, `probe_pop`) is unchanged. It limited one placement of the last tried version at 10.1 ns, with 1.92 ns of logic.

## Space check at the full candidate queue

With the output held, the time split stopped once the sums memory held 508 words. Its ready was registered from `sums_fill <= 507`, which kept one place for the token written while the check was in flight and three for the probe memory, whose fill was only bounded by the sums fill plus three. The specification's "Finder output" gives a queue of 512 tokens, so `tb/finder/run_pace.sh --queue-full` failed on both links of `row_end_burst` and `row_end_capacity`:

```
tb_finder_pace: link 1 stall=500+173146,expect=drops: item 46683 taken in cycle 173654 instead of 46820, candidate queue at most 508 tokens by then
```

The ready is now loaded with whether both memories will have a free place in the next cycle (c622f36). Each block-RAM FIFO registers its fill where it is 510 or more, together with its write and its read, and gives exact `full` (512) and `nearly_full` (511 or 512) flags one LUT behind flip-flops. Such a memory has held words for two cycles, so its output register is loaded and it is read exactly when a head slot is free, and `slots_full` stands for the read without the pointer compare of `read_issue`. A memory then stops the split stage when its slots are full and it is full or nearly full with a token written in this cycle. The six terms are kept as nets, because synthesis otherwise built the ready four LUTs deep through the shared `split_push`. The probe memory now has its own check, so the split stage no longer relies on the probe fill staying within three of the sums fill, and the statements above that give 507 as the stop level describe the earlier RTL.

Three checks cover it:

- `finder_fifo_checks` holds the registered fill, write and read to the real fill from 510 up, and `full` and `nearly_full` to the fill.
- `cluster_finder_checks` holds `split_ready` to a free place in both memories in every cycle after reset, so neither memory overflows and the split stage stops only at 512. `run_pace.sh` now compiles the assertions too.
- `tb/finder/run_formal.sh` proves the flags and the ready built on them for one FIFO of 512 places by k-induction (depth 24), with the writer offering and the reader popping at random.

We planted three faults and each one failed. Leaving out this cycle's read failed the ready assertion on `row_end_burst`, leaving out this cycle's write failed it too, and setting `nearly_full` at 511 whatever was written and read failed the flag assertion. Taking `full` at 511 as written without its read passed every simulation run, because no committed case writes and reads at 511 in the same cycle, and the proof found it at once.

| | 2ce25e9 | c622f36 |
|---|---|---|
| `run_pace.sh --queue-full` | fails on 4 links, queue at most 508 | passes, queue reaches 512 |
| `run.sh` stalled run of `row_end_capacity`, input cycles link 0 / 1 | 213,131 / 213,659 | 213,099 / 213,627 |
| `run.sh` stalled run of `row_end_burst`, input cycles link 0 / 1 | 77,350 / 75,682 | 77,329 / 75,660 |
| Seeds 1 / 2 (MHz) | 104.44 / 108.48 | 111.02 / 108.85 |
| TRELLIS_COMB / TRELLIS_FF | 5,148 / 4,062 | 5,186 / 4,069 |
| Levels into `split_ready` / `time_split.item_ready` | 3 / 4, through a carry chain | 3 / 4 |
| Levels into `merge_walk.list.head_key` | 7 | 8 |

The new flip-flops are at most three levels behind registers, and no limiting path of either seed passes the new logic (seed 1: sums FIFO slot index through the walk into `walk_queue.head_key`, 1.92 ns logic, 7.09 ns routing; seed 2: list slot index into an action register bit, 2.77 ns logic, 6.42 ns routing). The list's head key is one level deeper because synthesis mapped the unchanged walk logic differently, still within the limit of 8. The drop counts of the stalled runs are unchanged. In `run_pace.sh --pacing` the five held runs that reached 508 before now reach 512 and end 20 to 32 cycles sooner with the same drops. Every other line of `tb/finder/run.sh` on the fourteen cases of `tb/run_units.sh` and of `run_pace.sh --pacing` is identical to 2ce25e9, so the finder is unchanged whenever its output is not held. The same holds for `zigzag_short_late`, `dense_clusters` and the seven full cases in every mode of `tb/finder/run.sh`: only the 27 stalled runs change, each ending 7 to 172 cycles sooner with the same clusters and drops. `tb/core/run.sh` on `basic_clusters`, `zigzag_samples` and `row_end_capacity` passes with output identical to 2ce25e9, and `make lint` passes for the three variants.

### Not run

- The routed physics and calibration images, and seeds 3 and 4 out of context.
- `tb/finder/run_formal.sh` is not yet part of `tb/run_units.sh` or `make test`, so CI does not run the proof.
- The rest of `tb/run_units.sh`, which covers no finder RTL beyond the runs above.

## Loop levels at the pops

Routed in full with the registered walk compares, the physics image reached 66.4 MHz on seed 2 and still ended on the merge walk's loop, from the registered moves through the `ends_before` terms, `list.pop` and the enable of `list.head_key`, seven LUT levels and 15.06 ns, of which 12.93 ns was wire between cells about ten tiles apart. That run is not among the records here. At 13.33 ns and 1 to 2 ns of wire per level, the loop would need at most about four levels from register to register. We set out to get there by registering a cycle ahead what the pops read, and did not.

### Levels of main

`tb/finder/loop_levels.py` now also takes `--cone NET`. It then checks every flip-flop, block RAM, multiplier and distributed-RAM write that the net, or the logic in front of it back to registers, reaches through logic. Synthesis drops the names of most registers behind the walk decision (`remaining`, `have_stored`, `flush_open`, `list_total` and the queue head flags have none in the netlist), so the cone finds them by connection and names them by the cell names Yosys derived. `tb/finder/ooc.sh` runs it on the cones of `token_pop`, `merge_walk.list_pop`, `peak_pop` and `probe_pop` and adds the action register `merge_walk.a`, still with a limit of 8. On 6565f65 it passes at 8 and fails at 7 on 18 groups. It fails on a net the netlist does not hold and on a `--cone` without a net.

| Register (6565f65) | Levels | Deepest path starts at |
|---|---|---|
| `walk_queue.head_key` | 8 | registered `token_pop` copy, through the event step |
| `walk_queue.read_ptr` | 6 | the same |
| `merge_walk.list.head_key` | 8 | `flush_done_total`, through `marker_due` and the flush step |
| `merge_walk.list.slot_read` | 7 | the same |
| `merge_walk.body_read` | 7 | the same |
| `merge_walk.moved` | 7 | registered `token_pop` copy |
| `peak_queue.read_ptr` | 5 | walk queue read pointer, through the head kind |
| `merge_walk.a` | 8, through a carry chain | list slot index, through the head's cap subtractions |
| peak test list pop, `peak_queue` write side | 8 | probe slot index, through the extent compares |

### Tried and not kept

We registered, a cycle ahead and from the step's own pops, every flag that the pops read and that is known a cycle early, and wrote the pops as sums of products in three levels:

- the walk queue's registered key carries the token's kind and the pad's adjacent flag, the peak bit is read from the peak queue's registered key, and the token's valid flag is one flip-flop loaded from the next head flags of the walk queue and the sums FIFO, which now registers its own head flag
- `marker_held`, `marker_full`, `current_count != 0` and, for each marker place, whether its position equals `flush_done_total`, the last from a registered `flush_done_total + 1`, so `marker_due` is one LUT
- `flush_open` is set whenever clusters are handed to the flush and otherwise follows a flush step with the compare of `flush_added_total` against the registered `flush_done_total + 1`
- the four move combinations one-hot, and per move the picks that the steps need. Both keys run from lo to hi, so `ends_after` alone marks a candidate's last overlap and the terms need no encoded select
- the walk queue registers its next read address and fill of two or more

With every new flag held to its term by an assertion (`tb/finder/finder_assertions.sv` of that version) and the keys' order asserted, `tb/finder/run.sh` on the fourteen cases of `tb/run_units.sh`, `zigzag_short_late` and `dense_clusters` in every mode, `tb/finder/run_pace.sh --pacing` and `--queue-full` gave logs identical line for line to 6565f65, and `make lint` passed. The levels hardly moved:

| | 6565f65 | Registered flags |
|---|---|---|
| `walk_queue.head_key` | 8 | 7 |
| `walk_queue.read_ptr` | 6 | 6 |
| `merge_walk.list.head_key` | 8 | 7 |
| `merge_walk.list.slot_read` | 7 | 6 |
| `merge_walk.body_read` | 7 | 6 |
| `merge_walk.moved` | 7 | 8 |
| `merge_walk.a` | 8 | 9 |
| Deepest group in the four cones | 8 | 9 |
| Seeds 1 / 2 / 3 (MHz) | 111.02 / 108.85 / 108.67 | 106.93 / 111.72 / 113.01 |
| TRELLIS_COMB / TRELLIS_FF / TRELLIS_RAMW, packed alone | 5,186 / 4,069 / 86 | 5,209 / 4,092 / 87 |

The pops' own terms fit three levels: each second-level term joins at most nine flip-flops, and the third level joins at most four such terms. Synthesis did not keep that shape. The usable-candidate term (nine flip-flop inputs) came out three levels deep, the usable-ready term was built from it with one more level, and `token_pop` was six levels deep, as before. Keeping these terms as nets did not change this, because a kept net stays visible to the LUT mapper's rebuilding of the logic behind it. The mapper meets the depth of the finder's longest path and then trades depth for area on every other path. The deepest LUT stretches between registers, carry chains and memories have eight levels (73 endpoints in the pending entry update, the peak test's pop and the time split's second stage, and 139 more at seven), so any path in the finder may be mapped up to that depth, and the loop's count follows them rather than its own logic. We did not keep the change, for 23 more logic cells and flip-flops and no level or Fmax gain outside the spread between placements.

What this leaves for a next attempt:

- The loop can only reach four levels once no LUT stretch in the finder is deeper, or once synthesis is given a depth target. The pending entry update, the peak test's pop and the time split's second stage are the first to shorten.
- The action register takes the cap, cancel and continuation tests of the head cluster's data (a subtraction or compare of the list slot and the token, then the step), which are not on the pop loop but are seven to nine levels deep. They would need the compares against the next heads, as the key compares have, or the caps accumulated a cycle later from registered raw bits.
- `list_room` follows both pops at the end of the cycle (a five-input select of three precomputed compares), one level more than the pops.
- `tb/finder/ooc.sh` runs the out-of-context synthesis without the flow's `dfflegalize -mince 4`, so a clock enable shared by fewer than four flip-flops becomes logic in the images and not in this count.

### Not run

- The routed images, and placement and routing of any version in this section beyond seeds 1 to 3 out of context.
- The full-length cases, `tb/finder/run_formal.sh` and `tb/core/run.sh` on the version that was not kept. Of the twelve faults planted one at a time in it, eleven failed their own assertion on `basic_clusters` (the head and fill flags of both queue kinds, the held, full and reached marker flags, `count_open`, the registered `flush_done_total + 1`, the token's valid flag, the keys' order, the new `flush_open` rule and the one-hot moves). A marker written in a flush step that took its place without that step passed there and on `twelve_events`, `row_end_burst`, `record_limit` and `candidate_overflow`, so no committed case writes an event marker in the cycle of the flush's last step, and that rule was not seen to fail.

## Logic levels of the walk loops

In the routed physics images of round 9 the core clock ended on the finders on every seed (65.4 to 74.8 MHz). The late paths are short in logic and long in wire, and each LUT level in the full device costs 1 to 2 ns of routing:

```
15.02 ns  token_pop -> candidate_done (5 LUTs) -> list.pop (2 LUTs) -> adjacent (2 LUTs)        img/physics seed 2
14.26 ns  list.pop -> marker position compare (3 LUTs) -> flush_step -> LUT -> 10-bit carry      pnr9/physics seed 4
```

The second path runs through the compare of the held marker's position with `flush_done_total`, which sat inside `flush_step` and so inside the list pop. We took out of the walk loop what can be known a cycle earlier, in two commits:

- `marker_at` keeps, for each marker place, whether its position equals `flush_done_total`. A flush step loads it from a compare of the position with a registered `flush_done_total + 1`, and an event step from flags of the terms the marker waits for. `marker_held` is a register too, so `marker_due` is one LUT (2f09684).
- `list_total` takes `list_total + 1` or `- 1`, formed beside the step, instead of an adder with the pops on its carry input (2f09684).
- The walk queue keeps the head's kind in its key register (`probe_t` now has kind, lo and hi at the bottom), so the walk decision no longer starts with a distributed-RAM read (2f09684).
- Both `finder_queue`s register their next read address and whether two or more words wait, and the block-RAM FIFO registers its head flag from its own move and pop (2f09684).
- `flush_open` is loaded from the same flags instead of the compares of `flush_after_event` and `flush_added_pad` with the done totals, which passed two adders and an 11-bit compare. The backlog, the unvisited tail and the current pad's entries are never negative, so their sum is zero only when each is, and a flush step needs a backlog, so the sum is one there only when the backlog is one and the rest zero.

Every new flag has an assertion against what it replaces (`tb/finder/finder_assertions.sv`), and `flush_open` keeps its own. We planted five faults one at a time, and each failed an assertion: the new-marker rule without the one-cluster case (on `plane_edges`, not on `basic_clusters`, `record_limit`, `row_end_burst` or `candidate_overflow`), the two-or-more flag taken at a fill of two, the FIFO head flag cleared on every pop, `marker_held` cleared on every emit and `flush_open` set on every flush step (these four on `basic_clusters`). A first version of the flags also carried the terms in which the tail or the current pad is the one cluster. These are read only without a backlog, where no flush step happens, and removing one passed `basic_clusters`, `record_limit`, `row_end_burst` and `plane_edges`, so they were left out.

### Levels

`tb/finder/loop_levels.py --all` now counts the levels in front of every register, block-RAM, multiplier and distributed-RAM input of the netlist and lists the groups deeper than the limit. The physics image maps its core for the depth of each register input (`SYNTH_LUT_DEPTH=1`), so we counted that mapping, and the default mapping of `tb/finder/ooc.sh` beside it:

| Register | b4a58ef, depth mapping | 2f09684, depth mapping | After, depth mapping | b4a58ef, default | After, default |
|---|---|---|---|---|---|
| `walk_queue.head_key` | 6 | 5 | 6 | 8 | 8 |
| `walk_queue.read_ptr` | 5 | 4 | 5 | 6 | 7 |
| `merge_walk.list.head_key` | 6 | 5 | 5 | 8 | 8 |
| `merge_walk.list.slot_read` | 6 | 5 | 5 | 7 | 7 |
| `merge_walk.body_read` | 6 | 5 | 5 | 7 | 7 |
| `merge_walk.moved` | 6 | 5 | 5 | 7 | 8 |
| `peak_queue.read_ptr` | 5 | 5 | 5 | 5 | 6 |
| `merge_walk.a` | 6 | 7 | 7 | 8 | 8 |
| `probe_pop` (peak test) | 7 | 7 | 7 | 7 | 7 |

| Inputs by depth | 5 | 6 | 7 | 8 | Groups deeper than 4 |
|---|---|---|---|---|---|
| b4a58ef, depth mapping | 168 | 155 | 68 | 2 | 84 |
| 2f09684, depth mapping | 251 | 40 | 59 | 3 | 63 |
| After, depth mapping | 245 | 58 | 59 | 4 | 67 |
| b4a58ef, default | 528 | 176 | 175 | 94 | 248 |
| After, default | 507 | 146 | 218 | 123 | 213 |

With the default mapping the loop counts do not move, as the earlier attempts found, because that mapper relaxes every path to the deepest one in the finder (8 levels before and after). With the depth mapping the pop loop lost one level, and the inputs at six levels or more fell from 225 to 121.

The target of four levels on every finder path is not met. The walk's pops decide in one cycle from about 28 flip-flops (the picked key compares and the moves that pick them, the two queue heads and the token kind, the peak flag, the stored-cluster, flush, marker and output-room flags), which needs three LUT levels at best, and every register the pops update adds at least one. Four is therefore the floor of this loop, and the mapper reaches five. Going lower means splitting a walk step over two cycles, which the design review table rejects for its rate (pads of 512 candidates alternating with one-sample pads need 2,050 cycles per pair against 1,291). The peak test's loop (probe head, extent compares, `probe_pop`) is now the deepest in the depth mapping at seven levels and is unchanged. The action register `a` reaches seven through the cancel compare and the step.

The mapper rebuilds the pop logic differently for every small change, so one netlist per change does not separate the change from the mapping. The last commit alone moved `walk_queue.head_key` from five levels back to six, although it only removed logic from the cone of `flush_open`.

### Timing and area

Out of context at 100 MHz, seeds side by side:

```
SEEDS="1 2 3" tb/finder/ooc.sh
SYNTH_LUT_DEPTH=1 flow/ooc.sh cluster_finder 100 "1 2 3" <out> <the files of tb/finder/ooc.sh>
```

| Seed | b4a58ef, default (MHz) | After, default (MHz) | b4a58ef, depth mapping (MHz) | 2f09684, depth mapping (MHz) | After, depth mapping (MHz) |
|---|---|---|---|---|---|
| 1 | 111.02 | 111.38 | 110.42 | 114.53 | 109.31 |
| 2 | 108.85 | 107.07 | 107.72 | 109.69 | 110.42 |
| 3 | 108.67 | 108.96 | 109.88 | 115.01 | 112.27 |

| One finder, nextpnr | b4a58ef, default | After, default | b4a58ef, depth mapping | After, depth mapping |
|---|---|---|---|---|
| TRELLIS_COMB | 5,186 | 5,200 | 5,336 | 5,373 |
| TRELLIS_FF | 4,069 | 4,089 | 4,069 | 4,089 |
| TRELLIS_RAMW | 86 | 87 | 86 | 87 |
| DP16KD, MULT18X18D | 13, 7 | 13, 7 | 13, 7 | 13, 7 |

The change costs 14 to 37 logic cells and 20 flip-flops per finder (under 1%). Before it, two of the three depth-mapped seeds were limited by the event step's flush total through its compare into a walk flag:

```
b4a58ef seed 2   event_step -> flush_after_event (two carry chains) -> 5 LUTs -> flag    9.28 ns, 2.77 ns logic, 6.06 ns routing
```

On 2f09684 this path still limited seed 3 (8.70 ns, 2.49 ns logic), and after the last commit it limits no seed. Seeds 2 and 3 are now limited by the stored list's block-RAM word into `compares_stored` and `compares_both` (4.85 ns clock to output, then a carry chain, 9.06 and 8.91 ns), and seed 1 by the peak test's pop into the peak queue (9.15 ns, 1.46 ns logic, 7.23 ns routing). With the default mapping the limiting paths are the action register into `pending_tmin`, the list's slot index into the action register and into a slot enable, each mostly routing. Every figure lies within the spread that this record has shown between placements, so out of context the change neither gains nor loses, and only the routed images can show what the levels are worth.

### Tried and not kept

Two more flags made the depth-mapped netlist deeper, so we dropped them. A registered `flush_remaining == 0` in the peak test left its loop at seven levels (112.83, 107.77 and 115.74 MHz on top of 2f09684). Adding a registered `current_count != 0` in the merge walk as well put the list pop at seven levels, with 395 inputs deeper than four against 353 (113.52, 113.03 and 114.97 MHz).

### Runs

On the final RTL, `tb/finder/run.sh` on the fourteen short cases of `tb/run_units.sh`, `zigzag_short_late` and `dense_clusters`, `tb/finder/run_pace.sh --pacing` and `--queue-full`, and `tb/finder/run.sh` on the seven full cases (`capacity_full`, `dense_full`, `gigabit_full`, `long_short_full`, `pads_1000_1000_1_1_full`, `physics_full`, `zigzag_full`) all pass, with logs identical line for line to those of b4a58ef (records, cycle counts, backlogs and drops). `tb/core/run.sh` on `basic_clusters`, `zigzag_samples` and `row_end_capacity` passes with output identical to b4a58ef. `tb/finder/run_formal.sh` and `make lint` pass, and `tb/finder/ooc.sh` passes its level limit of 8 and all seven multipliers. The same runs passed on 2f09684.

### Not run

- The routed physics and calibration images, which alone show whether the core clock now reaches 75 MHz.
- The full readout core synthesized with the depth mapping, in which eight finders are mapped together and the levels may differ from the single finder counted here.
- More than one placement per seed and mapping, so the Fmax figures above carry the placement spread of earlier runs (81.6 to 115.9 MHz over this record).


### Peak test flags

After the walk flags the peak test's loop was the deepest in the depth mapping. Its step compared the probe head with the stored extent head through the slot muxes of both FIFOs and three 10-bit compares, and tested the flush count for zero, before `probe_pop`. The peak-queue write passed the same compares. In the routed images of round 9 `peak_test` and `peak_queue` held up to 14 and 20 late core-clock endpoints on one seed.

We now register what the step reads from the heads:

- `finder_fifo` prepares `head_next`, the word at its head in the next cycle (the other slot after a pop, the RAM word when it moves into the slot that becomes the head, and the head otherwise).
- The peak test registers the probe kind (`candidate_head`, `pad_head`) and `ends_before`, `starts_after` and `ends_after` from the next probe and stored heads. Each compare is the borrow of one subtraction, the `below` function that the merge walk already used, moved into `finder_pkg`.
- `flush_zero` replaces `flush_remaining == 0`. The backlog, the unvisited tail and the current pad's entries are never negative, so it is loaded from the zero flags of its terms.
- `higher` stays a compare of the two heads. It feeds only the peak flag and `higher_so_far`, and registering it as well cost 77 more LUTs for one level on the peak-queue write.

Every flag and `head_next` have an assertion against what they replace (`finder_peak_checks` and `finder_fifo_checks`). We planted one fault in each, one at a time: the two kind flags taken from the current probe head instead of the next, two compares from the current stored head and the third from the current probe head, `flush_zero` without the tail term, and `head_next` reading the wrong slot after a pop. Every fault failed its own assertion on `basic_clusters` and was then removed.

| Register or input, depth mapping | d02ed64 | After |
|---|---|---|
| `probe_pop` | 7 | 3 |
| `peak_queue.mem` (write data) | 7 | 5 |
| `peak_queue.write_ptr` | 7 | 3 |
| `peak_test.list.write_ptr` | 7 | 3 |
| `peak_test` head flags | | 5 |
| `merge_walk.a` | 7 | 7 |
| `merge_walk.pending_tmax` | 7 | 7 |
| `walk_queue.head_key` | 6 | 6 |
| `merge_walk.list.head_key` | 5 | 6 |
| `probe_queue.read_ptr` | 5 | 6 |

| Inputs by depth, depth mapping | 5 | 6 | 7 | 8 |
|---|---|---|---|---|
| d02ed64 | 245 | 58 | 59 | 4 |
| After | 245 | 75 | 11 | 0 |

With it the peak test's loop was five levels at most, from the pops through the next-head mux and the carry chain into the flags. The inputs at seven levels or more fell from 63 to 11, which belong to `merge_walk.a`, its cancel term and `merge_walk.pending_tmax`. The mapper moved `merge_walk.list.head_key` and the probe FIFO's read pointer (a pointer compare that no pop reaches) from five to six levels, and neither was changed.

Out of context at 100 MHz with the depth mapping (`SYNTH_LUT_DEPTH=1 flow/ooc.sh cluster_finder 100 "1 2 3" <out> <the files of tb/finder/ooc.sh>`). We ran d02ed64 again beside the change, and it gave the figures of the table above to the last digit:

| Seed | d02ed64 (MHz) | After (MHz) |
|---|---|---|
| 1 | 109.31 | 106.11 |
| 2 | 110.42 | 107.18 |
| 3 | 112.27 | 107.82 |

| One finder, nextpnr | d02ed64 | After |
|---|---|---|
| TRELLIS_COMB | 5,373 | 5,546 |
| TRELLIS_FF | 4,089 | 4,095 |
| TRELLIS_RAMW | 87 | 87 |
| DP16KD, MULT18X18D | 13, 7 | 13, 7 |

With it every seed was limited by the block-RAM word of one of the two FIFOs through the next-head mux and a carry chain into a compare flag:

```
seed 1   probe_queue DOA10 -> head_next (LUTs) -> carry -> peak_test.ends_before    6.31 ns logic, 3.12 ns routing
seed 2   peak_test.list DOB9 -> head_next (LUTs) -> carry -> peak_test.starts_after  6.31 ns logic, 3.02 ns routing
```

This path is not a loop, and 4.85 to 5.05 ns of it is the block RAM's clock to output. It leaves about 3.9 ns at 75 MHz out of context, which only the routed images can confirm. Keeping the two mux halves as nets, so that the RAM word passes two LUTs instead of three, gave 105.01, 108.98 and 108.47 MHz on the same path, so we left it out. The change costs 173 logic cells (3%) and 6 flip-flops per finder, about 1,400 cells for the eight finders of an image.

In the default mapping (`SEEDS="1 2 3" tb/finder/ooc.sh`, which passes its level limit of 8 and the multiplier check) `probe_pop` is at four levels, and the inputs at seven and eight levels fell from 218 and 123 to 8 and 2. Fmax is 104.35, 106.12 and 105.80 MHz against 111.38, 107.07 and 108.96 on d02ed64, limited on every seed by the same block-RAM path, at 5,388 logic cells against 5,200.

### Action register and walk queue head

`merge_walk.a` reaches seven levels through `cancel`, which compares the token's `qmax` (a distributed-RAM read) with the stored head's `qmax_last` inside the walk step. We moved that compare into the registered key compares, with `qmax` in the walk queue's key and `qmax_last` in the list's key, and asserted it against the compare it replaced. Records stayed identical and both planted faults failed the assertion. `merge_walk.a` went from seven to six levels and `cancel` from seven to five, but in the same netlist the mapper put `merge_walk.list.slot_read` and `merge_walk.body_read` at six and `merge_walk.adjacent` at seven, with 108 inputs at six levels or more against 86. It cost 50 logic cells and 24 flip-flops and gave 102.01, 108.14 and 107.58 MHz, so we did not keep it. A version that also registered the peak test's `higher` moved `merge_walk.moved` to six and `merge_walk.current_tmax` to seven.

`walk_queue.head_key` is loaded by a 2:1 select on `token_pop`, so it sits one level behind the walk's pop, which the mapper builds at five. It falls to five only with the pop at four, which is the floor of that loop (see above), so we left it.

### Taken after round 10

The change was first kept out of the images of round 10, because it takes
about 1,400 logic cells from images that pack to 92% (physics) and 93%
(calibration) and it lowered the out-of-context Fmax on every seed. Those
images then ended the core clock on `peak_test` and `peak_queue` on every
routed seed (four seeded reference seeds and two physics seeds, 67.5 to
72.7 MHz, `runs/locked_shell_pnr.md`), the loop this change cuts from
seven levels to five, so it was merged after them. No routed image with it
existed when it was merged.

### Runs of this pass

On the change, `tb/finder/run.sh` on the fourteen short cases of `tb/run_units.sh`, `zigzag_short_late` and `dense_clusters`, `tb/finder/run_pace.sh --pacing` and `--queue-full`, and `tb/core/run.sh` on `basic_clusters`, `zigzag_samples` and `row_end_capacity` pass, with logs identical to those of d02ed64. The seven full cases (`capacity_full`, `dense_full`, `gigabit_full`, `long_short_full`, `pads_1000_1000_1_1_full`, `physics_full`, `zigzag_full`) pass with `tb/finder/run.sh`, with output identical to d02ed64. `tb/finder/run_formal.sh` and `make lint` pass.

Not run in this pass:

- The routed physics and calibration images, so the late endpoints of round 9 are not rechecked.
- The full readout core synthesized with the depth mapping, and more than one placement per seed.

## Full stored list at a pad gap (84dcb59)

A pad after a gap or a row change waited until the stored list held at most
256 entries, but only that pad's own step handed the unvisited stored
clusters and the pad before's entries to the flush, so a list of 257 or more
entries with no flush backlog never drained and the finder stopped. A gap
step now makes the hand-over alone when such a pad meets a full list and an
empty flush; the pad then waits for room as the flush drains. The condition
is registered and the step taken a cycle later, since nothing changes while
the pad is held. Without the register the pop logic went from five to six
levels in the default mapping.

| One finder, 3 seeds | Before | After |
|---|---|---|
| Default mapping (`tb/finder/ooc.sh`) | 104.35 / 106.12 / 105.80 MHz | 105.02 / 105.57 / 107.34 MHz |
| Logic cells, default | 5,388 | 5,381 |
| Depth mapping (`SYNTH_LUT_DEPTH=1`) | 106.11 / 107.18 / 107.82 MHz | 108.67 / 108.37 / 108.13 MHz |
| Logic cells, depth | 5,546 | 5,560 |
| Flip-flops | 4,095 | 4,096 |

`full_list_pad_gap` and `full_list_row_change` (tests/cases) time out in
every mode of `tb/finder/run.sh` before the change and pass with 261
clusters after it. The 23 short cases, the seven full-length ones and
`run_pace.sh --pacing` and `--queue-full` give output identical to the tree
before. Cycle-by-cycle traces were not compared.

## Finder area: entry sums in place, one emit register, shared pointers (0090b4a to cd71246)

The calibration image packs to 96% of the device's logic cells and has not
routed, and the physics image packs to 92%. The eight finders are half of
either image, so four changes take cells and flip-flops out of each finder
without changing its records:

- The time split's emit register takes the piece at a split and the run
  otherwise (`e_sums`), where it kept both and picked one a stage later
  (0090b4a).
- T1, T2, the saturated count and the time cap of a token no longer pass the
  sums FIFO's head slots and the action register. They sit in a 512-word
  block RAM beside the FIFO, written at its write address and read in place
  at the walk's head, and reach `b` with the stored list's body. The sums
  FIFO keeps q and f*q in 36 bits (one EBR), so the finder still has 13. A
  word must stay until the cycle after its token is taken, so the FIFO's
  memory now stops at 509 words (`CAPACITY` of `finder_fifo`), which the
  specification's "Finder output" derives (d65786d).
- The sums and probe FIFOs and the entry-sums memory are written at one
  pointer, and the stored list and its body memory at another, each kept by
  its writer. The moments memory takes the list's address a cycle late
  instead of counting its own pushes (13c92fa).
- f*q is 20 bits in the candidate and in the stored head's `fq_max_pad`,
  which the core registers' refusal of split fractions above 16 allows. The
  stored head is 100 bits and one DPR16X4 smaller (cd71246).

The entry-sums change was first built outside the tree. That version also
zeroed the candidate fields in token bits 40 to 47 at the walk's head, where
a marker keeps the top of its payload, so an event end lost the top byte of
its overflow charge. No committed case had 2^24 of overflow charge in one
fragment. The new case `overflow_charge_wide` (100 zigzag pads of 512
candidates, 19,307,423 of overflow charge) failed in every mode of
`tb/finder/run.sh`:

```
tb_finder: mismatch at build/finder/cases/overflow_charge_wide/expected/sums0.txt line 25602
  expected X 10 0 19307423
  received X 10 0 2530207
```

A marker's bits 40 to 47 now ride in the low bits of q through the sums FIFO,
and the case passes on main and on cd71246. Against that first version,
synthesized here the same way, the fix costs 36 flip-flops (3,807 against
3,771) and no LUTs (2,826 LUT4 against 2,832).

The figures are of one finder out of context with the default mapping
(`SEEDS="1 2 3" tb/finder/ooc.sh`, static placer, 100 MHz), with the cells
from `nextpnr-ecp5 --out-of-context --pack-only` on the same netlist.
b16409f gave the figures of "Full stored list at a pad gap" to the last
digit.

| One finder | b16409f | 0090b4a emit | d65786d entry sums | 13c92fa pointers | cd71246 20-bit f*q |
|---|---|---|---|---|---|
| LUT4 / CCU2C / DPR16X4 | 2,915 / 743 / 87 | 2,903 / 743 / 87 | 2,826 / 749 / 87 | 2,843 / 734 / 87 | 2,827 / 734 / 86 |
| Logic cells (TRELLIS_COMB) | 5,381 | 5,369 | 5,308 | 5,283 | 5,261 |
| Flip-flops | 4,096 | 4,010 | 3,807 | 3,788 | 3,781 |
| DP16KD / MULT18X18D | 13 / 7 | 13 / 7 | 13 / 7 | 13 / 7 | 13 / 7 |
| Seeds 1 / 2 / 3 (MHz) | 105.02 / 105.57 / 107.34 | 107.52 / 109.53 / 108.26 | 108.15 / 107.30 / 107.72 | 105.24 / 105.81 / 107.71 | 103.19 / 107.35 / 105.86 |

The four changes save 120 logic cells (2.2%) and 315 flip-flops (7.7%) per
finder, about 960 cells and 2,520 flip-flops for the eight finders of an
image. With the depth mapping (`SYNTH_LUT_DEPTH=1`, synthesis and packing
only) the finder has 5,414 logic cells against 5,560. Every seed of every
column is limited by the path that limits main, a block-RAM read of the probe
FIFO or the peak test's extent FIFO through the next-head select into a
compare flag, which none of the changes touches:

```
cd71246 seed 1   probe_queue memory -> peak_test.starts_after      9.69 ns, 6.31 ns logic, 3.38 ns routing
b16409f seed 1   peak_test.list memory -> peak_test.starts_after   9.52 ns, 6.31 ns logic, 3.21 ns routing
```

`tb/finder/ooc.sh` passes its level limit of 8 and all seven multipliers on
every column. In the default mapping the last change moved
`merge_walk.list.head_key` from 6 to 7 levels, `list.slot_read` and
`body_read` from 5 to 6, and `merge_walk.a` from 7 back to 8. In the
depth mapping the named loop registers end at their levels on main or one
below (`walk_queue.head_key` 5 against 6, `walk_queue.read_ptr` 4 against 5).

In `tb/finder/finder_assertions.sv` the FIFO checks take `CAPACITY`, and new
checks hold the tokens in flight to 512, the entry-sums addresses to that
count, a push off the head token's word, each writer's pointer to its pushes
and split_fraction to 16 or less. Each new check failed on a fault planted in
a copy: the sums FIFO at 512 words (the push onto the head's word, and with
that check removed the tokens in flight), the read pointer one ahead, a
pointer that skipped markers or a push beside a pop, and a split fraction of
17. `tb/finder/run_formal.sh` also proves the flags for a capacity of 509 and
failed with the flags left at the memory's depth. With its old stop level of
512, `run_pace.sh --queue-full` fails on link 1 of `row_end_burst`, and it
passes at 509.

On cd71246 and on b16409f, each in its own build folder, the following pass:
`tb/finder/run.sh` on the fourteen short cases of `tb/run_units.sh`,
`zigzag_short_late`, `full_list_pad_gap`, `full_list_row_change`,
`overflow_charge_wide` and `physics_full`, `run_pace.sh --pacing` and
`--queue-full`, `run_formal.sh`, `make lint`, `tb/core/run.sh
basic_clusters` and `tb/top/regress.sh ci`. `run_formal.sh` now prints a
line for each of its two proofs. The other logs are identical line for line,
the top-level ones once wall times and folder names are set aside, except in
the runs that hold the output until the candidate queue fills. There the
sums memory stops three tokens earlier, the run takes 6 to 25 more cycles
and every cluster and drop count is unchanged:

- `tb/finder/run.sh`, the held mode: `row_end_capacity` and `row_end_burst`
  on both links, `zigzag_short_late`, and the eight links of `physics_full`
  (for example 213,099 against 213,123 cycles, 2,497 dropped in both).
- `run_pace.sh --pacing` and `--queue-full`, the same five runs in each:
  `peak_fill 509` against 512 and 12 to 25 more cycles.

Not run:

- The routed physics and calibration images, so the saving in the packed
  images and the routed core clock are not known.
- Placement and routing with the depth mapping, and more than one placement
  per seed.
- The other six full-length cases, `tb/core/run.sh` beyond `basic_clusters`,
  `make test`, and the four-state, gate-level and coverage runs.
