# Split and merge fractions from the model

We measured how often the finder splits, merges and drops clusters on the
full-length physics sample `tests/cases/physics_full.case` (seed 2024). It has
eight links of 16 events each. Every link has 512 pads (4 rows of 128) and
1,024 time bins, 120 Gaussian clusters per event with a quarter of them piled
onto the previous one, amplitudes 40 to 900 counts, widths of 0.5 to 1.2 pads
and 0.6 to 2.0 time bins, inclinations up to two time bins per pad, 1.2 counts
of noise, a front-end threshold of 4 counts over pedestal and 40 isolated noise
samples per event. The finder ran with the default parameters
(peak_threshold 20, split_fraction 8/16).

```
make -C model
build/model/tpcgen tests/cases/physics_full.case build/cases/physics_full
build/model/tpcmodel build/cases/physics_full build/cases/physics_full/expected --stats
```

The figures are those of the model at c1232e6, which holds the charge rule
of the specification (peakless records and provisional peaks), and at
d7d29c7 before it, run on the same case folders.

```
fragments                128
link words            600572
sample charge       48817848
candidates             73436
clusters out           15666       (15119 at d7d29c7)
link words/cluster     38.34       (39.72)
```

## Results

Counts are given per output cluster and charges as a fraction of the corrected
sample charge. Link words include idles and framing.

| Event | d7d29c7 count | d7d29c7 charge | c1232e6 count | c1232e6 charge |
|---|---|---|---|---|
| clusters out | 15,119 | 0.985 | 15,666 | 0.999 |
| of them peakless records | | | 689 | 0.021 |
| time splits (valley cuts) | 1,914 | 0.036 | 1,914 | 0.036 |
| time caps (64-sample candidates) | 0 | 0 | 0 | 0 |
| pad splits | 110 | 0.003 | 110 | 0.003 |
| cap splits (8 pads or 64 bins) | 182 | 0.001 | 186 | 0.001 |
| peakless merges | 733 | 0.010 | 758 | 0.011 |
| noise drops | 5,811 | 0.015 | 5,243 | 0.001 |
| noise drops with a maximum above the threshold | 571 | 0.014 | 0 | 0 |
| provisional peaks withdrawn | | | 126 | |
| late cancels (peak kept though a later candidate cancelled it) | | | 1 | |
| candidate overflow | 0 | 0 | 0 | 0 |

The charge of a split is the charge of the candidates that the split starts
(after a valley cut, or that begin a new cluster by the pad split or the cap).
A peakless merge counts the peakless cluster and its own charge. The
charge-conservation check passed on all 128 fragments at both commits.

## Charge above the threshold lost as noise

Before the charge rule, 571 clusters with a maximum above the peak threshold
were dropped as noise, 1.4% of the charge. A candidate whose maximum is below
that of an overlapping cluster on the previous pad fails the backward test,
and if that cluster was already continued by an earlier candidate of the pad,
it has no target and starts a peakless cluster of its own. A candidate that
overlaps a neighbouring, larger cluster by one time bin also fails the
backward test, so the true peak of its own cluster is never confirmed. Such a
cluster was merged only when a candidate on the next pad overlapped it, and at
a row end, a pad gap, a short next pad or the event end it was dropped.

With the rule, such a cluster leaves as a peakless record (peak charge zero)
when its maximum is above the threshold, so no noise drop above the threshold
is left. The 689 peakless records began as follows:

| Beginning of the peakless cluster | Records |
|---|---|
| a candidate beside a cluster already continued on its pad | 413 |
| a candidate that the pad or time cap split off | 80 |
| a continuation whose provisional peak was withdrawn | 93 |
| a candidate with no overlap on the previous pad, or a pad split | 103 |

Most of the first group are the second piece of a pad whose first piece took
the continuation of the cluster both overlap, so the cluster of one peak then
gives a record with the peak and a peakless record beside it. Joining such a
piece to the entry of the piece before it would fold them into one record, at
the cost of a second operand path into the entry adder, and is not part of
the rule.

## Peaks that the forward test denies

Before the rule, 142 records kept a peak that a later, higher candidate of
the next pad had cancelled. The peak of the continued cluster was confirmed
by the candidate that continued it alone. With the rule, the continuation's
peak is provisional and is withdrawn when the cluster was cancelled before the
continuation or by the candidate right after it. The records with a peak fell
from 15,119 to 14,977. One late cancel is left, where another candidate of the
pad came between the continuation and the cancelling candidate.

In link 1, row 6, pads 20 to 22 held a cluster whose pad 22 piece (t117-124)
continued it while the next piece (t125-133, 415) cancelled its pad 21 peak
(377). At d7d29c7 the pads 20 to 22 cluster was a record of 2,934 beside the
cluster of the 415 peak. At c1232e6 the peak is withdrawn and the cluster is
merged into the pad 23 cluster of that peak, so one peak gives one record.
That cluster then reaches the 8-pad cap at pad 28, which accounts for one of
the four added cap splits.

## Stress patterns

| Case | Clusters out | Link words per cluster | Time splits per cluster | Pad splits per cluster | Noise charge | Peakless record charge |
|---|---|---|---|---|---|---|
| physics_full | 15,119 / 15,666 | 39.7 / 38.3 | 0.13 / 0.12 | 0.007 / 0.007 | 1.5% / 0.10% | 0 / 2.1% |
| dense_full | 521,267 | 9.5 | 0 | 0.69 | 0 | 0 |
| long_short_full | 13,480 | 42.8 | 0.96 | 0.03 | 0 | 0 |
| pads_1000_1000_1_1_full | 6,656 / 7,865 | 84.6 / 71.6 | 1.93 / 1.63 | 0 | 8.8% / 0 | 0 / 9.0% |
| zigzag_full | 129,024 | 2.2 | 1.00 | 0 | 0 | 0 |

Where two figures are given they are d7d29c7 / c1232e6. The other three cases
did not change. In `pads_1000_1000_1_1_full` two adjacent long pads carry
peaks of different periods, so the second pad has more candidates than the
first, and the extra ones become peakless clusters that the following
one-sample pad does not reach. Before the rule their 1,209 clusters were
noise. Now they are 1,238 peakless records: 713 split off by the caps, 67
beside a continued cluster and 458 others. The 29 more are continuations that
took a peak from a cluster already cancelled by an earlier candidate, which
the rule no longer allows.

## Not covered

These are the model's figures on one seed of each case. Agreement of the RTL
with the model is shown by the testbenches, not here. A second seed of the
physics sample was not run. The split of peakless records by their beginning
is the model's own bookkeeping, and whether a peakless record is a cluster of
its own or a piece of a neighbour was not checked against the generator's
clusters, which `tpcgen` does not write out.
