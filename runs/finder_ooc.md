# Cluster finder out of context

The finder of one link is four stages in a row, all on the core clock:

| Stage | Module | Work per item | Storage |
|---|---|---|---|
| Time split | `finder_split` | one item per cycle, products in two register stages | run state in registers |
| Peak test | `finder_peak` | walk of each candidate against the previous pad's extents | 512 x 30 extent list (1 EBR) |
| Merge walk | `finder_merge` | one walk step per cycle, entry update two cycles behind | 512 x 281 stored list (8 EBRs) |
| Output | `finder_merge` | one queue write per cycle, drop point, histogram tap | 16 entries plus one place for the event end |

The stored list is a single circular list of 512 entries. The previous pad's 256 clusters are read at its head while the current pad's 256 entries are written behind them, which is the double buffer of the specification without a fixed swap point. Candidates reach the two walks through two queues of 32 tokens in distributed RAM, a narrow one for the peak test and a wide one with the sums for the merge walk. The peak test decides `cp(c)` for every candidate before the merge walk sees it, so the merge walk can place a candidate on the first overlapping stored cluster it meets and finish stored clusters in time order without looking ahead.

## Rates

We count cycles at 75 MHz against link words at 60 M words/s, so a stage keeps up when it needs at most 1.25 cycles per link word on every pattern.

- The time split takes one item per cycle. A pad or event-end item that closes an open run costs one more cycle, which the pad's sequence-header word pays for. It stalls only when a candidate queue has fewer than two free places, and the check is registered.
- The peak test and the merge walk advance at least one pointer per step. A pad costs one step for its pad token plus one step per candidate and one per stored cluster that a candidate reaches. Stored clusters that no candidate can reach any more (the tail behind the last candidate, a whole list at a pad gap or row change, everything at an event end) are finished beside the walk at one per cycle, in parallel with candidates that have no stored cluster to compare. So a pad costs at most `1 + |C| + |S|` steps, and usually `1 + |C| + |S reached|`.
- An entry is readable by the merge walk three cycles after the step that placed it. A pad whose first candidate needs the previous pad's last entry, placed in the step before the pad token, waits one cycle for it. This is the per-pad overhead beyond the pad token.
- Event markers wait behind the flush in a two-entry holding register and do not stop the walk, so the next fragment's candidates go ahead while the last pad of the previous one is still being finished.

Measured with `tb/finder/run.sh` on the committed cases, which also fails a paced run whose backlog passes the elastic FIFO's high-water mark of 896 words. "Back-to-back" offers items whenever the finder is ready and gives the cycles until the last item was taken. "Paced" offers item i only after `1.25 x` the link words up to it have arrived, and gives the largest number of words that had arrived but were not yet taken. The word count assumes one pad-header word per pad, one sequence-header word per time gap and three event-header words, and ignores framing and idles, so it is smaller than the real stream and the figures are on the safe side.

| Case | Link words | Back-to-back, cycles per word | Paced, largest backlog (words) |
|---|---|---|---|
| long_short_pads (1,024-sample pads alternating with one-sample pads) | 6,182 | 0.999 | 4 |
| pads_1000_1000_1_1 | 8,048 | 0.999 | 4 |
| zigzag_samples (0.5 clusters per word) | 1,624 | 0.998 | 3 |
| dense_clusters (about one cluster per 10 words) | 3,466 | 0.726 | 3 |
| candidate_overflow (600-sample zigzag pads) | 2,416 | 0.998 | 3 |
| long_short_full | 526,856 | 1.000 | 4 |
| pads_1000_1000_1_1_full | 514,568 | 1.000 | 4 |
| zigzag_full (2 links) | 129,544 per link | 1.000 | 3 |
| dense_full (8 links) | 567,538 on the largest link | 0.699 | 3 |
| physics_full (8 links) | 69,234 on the largest link | 0.948 | 4 |

Both review patterns sit at one cycle per word, inside the 25% margin with about 20% to spare. The worst case we can construct on paper, which no committed case contains, is a zigzag pad of 1,024 samples (256 candidates) followed by a one-sample pad in the same row. The short pad's walk reaches up to 256 stored clusters while the split stage produces the next long pad, the 32-token queue fills after about 64 cycles and the split stage stalls for up to about 190 cycles. Per pair of pads that is 1,029 + 190 = 1,219 cycles against 1.25 x 1,029 = 1,286 available, so it still fits, with 5% to spare.

## Timing runs

All runs use the project script with two seeds side by side:

```
tb/finder/ooc.sh
# which runs
flow/ooc.sh cluster_finder 100 "1 2" build/finder/ooc_cluster_finder \
  rtl/common/tpc_pkg.sv rtl/finder/finder_pkg.sv rtl/common/ram_sdp.sv rtl/common/sync_fifo.sv \
  rtl/finder/finder_list.sv rtl/finder/finder_queue.sv rtl/finder/finder_split.sv \
  rtl/finder/finder_peak.sv rtl/finder/finder_merge.sv rtl/finder/cluster_finder.sv
```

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

Two remarks on the changes. The heads of the stored list and of the candidate queue keep a registered copy of the extent (`lo`, `hi`), and both possible next values are prepared beside the walk, so the walk compares flip-flops with flip-flops and the pop only selects. The merge cap of a peakless merge needs the time box of the open entry, which the entry update tracks one stage ahead of the sums, so the cap decision reaches the 280-bit entry registers from a flip-flop.

The committed RTL is the one of run 17, at 98.3 and 97.4 MHz. Over the last four netlists the seeds gave 89.4 to 105.1 MHz, so the finder sits at about 100 MHz with a spread of about 15% from placement alone. Both paths of run 17 are mostly routing:

```
seed 1  clk-to-q 0.46  token_queue.read_ptr -> token_queue.mem (DPRAM) -> walk decision
        -> token_queue.pop -> token_queue.head_key enable        10.17 ns, 1.92 ns logic, 8.25 ns routing
seed 2  clk-to-q 0.46  time_split.fmax_r -> split compare -> split_now -> emit_with_r
        -> first_time -> piece_a reset                          10.27 ns, 3.37 ns logic, 6.90 ns routing
```

The next steps would be to keep the candidate queue's kind and valid bits in the registered head key too, and to compare the valley with the next sample against each possible next valley in the stage before, as was done for the run and cap tests.

## Resources

From nextpnr, run 17, one finder:

| Resource | Used |
|---|---|
| LUTs (TRELLIS_COMB, including carry and RAM logic) | 7,498 |
| Flip-flops | 4,300 |
| Distributed RAM write ports (TRELLIS_RAMW) | 256 |
| EBRs (DP16KD) | 9 |
| MULT18X18D | 8 |

Yosys alone counts 4,138 LUT4, 711 CCU2C and 256 TRELLIS_DPR16X4. The merge walk takes about 4,000 of the LUTs, mostly 280-bit muxes around the open entries, and the time split about 1,200.

The requirements estimate 3,000 LUTs and 6 EBRs per finder. Eight finders at this size take about 60,000 LUTs and 72 EBRs. With the other units at their estimates the physics image would need about 86,000 LUTs, which is more than the 83,640 of the device. The EBR count follows from the specification's widths: a stored cluster with absolute sums is 281 bits, so 512 of them need 8 EBRs, and the extent list needs one more.

## Not checked

- Timing is out of context only, at 100 MHz, with the static placer. Both seeds of the committed RTL miss 100 MHz by less than 3%.
- No committed case makes a peakless merge break the time cap. A copy of the RTL with that test removed passed every short case.
- The worst rate pattern above (zigzag long pads alternating with one-sample pads) is derived, not run. A long stream of adjacent one-sample pads is not among the cases either.
- The unit testbench does not apply a reset in mid-traffic.
