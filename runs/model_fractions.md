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

```
fragments                128
link words            600572
sample charge       48817848
candidates             73436
clusters out           15119
link words/cluster     39.72
```

## Results

Counts are given per output cluster and charges as a fraction of the corrected
sample charge. Link words include idles and framing.

| Event | Count | Per cluster | Charge | Per charge |
|---|---|---|---|---|
| clusters out | 15,119 | 1 | 48,081,594 | 0.985 |
| time splits (valley cuts) | 1,914 | 0.127 | 1,741,483 | 0.036 |
| time caps (64-sample candidates) | 0 | 0 | 0 | 0 |
| pad splits | 110 | 0.007 | 163,310 | 0.003 |
| cap splits (8 pads or 64 bins) | 182 | 0.012 | 55,450 | 0.001 |
| peakless merges | 733 | 0.048 | 468,272 | 0.010 |
| noise drops | 5,811 | 0.384 | 736,254 | 0.015 |
| noise drops with a maximum above the threshold | 571 | 0.038 | 685,992 | 0.014 |
| candidate overflow | 0 | 0 | 0 | 0 |

The charge of a split is the charge of the candidates that the split starts
(after a valley cut, or that begin a new cluster by the pad split or the cap).
A peakless merge counts the peakless cluster and its own charge. The
charge-conservation check passed on all 128 fragments.

## Peakless clusters lost as noise

Most noise drops are the isolated noise samples, but 571 dropped clusters have
a maximum above the peak threshold and carry 1.4% of the charge. They come from
two steps of the merge walk. A candidate whose maximum is below that of an
overlapping cluster on the previous pad fails the backward test, and if that
cluster was already continued by an earlier candidate of the pad, it has no
target and starts a peakless cluster of its own. A candidate that overlaps a
neighbouring, larger cluster by one time bin also fails the backward test, so
the true peak of its own cluster is never confirmed. Such a cluster is merged
only when a candidate on the next pad overlaps it. At a row end, a pad gap, a
short next pad or the event end it is dropped as noise.

The stress patterns show the same effect more strongly:

| Case | Clusters out | Link words per cluster | Time splits per cluster | Pad splits per cluster | Noise charge |
|---|---|---|---|---|---|
| physics_full | 15,119 | 39.7 | 0.13 | 0.007 | 1.5% |
| dense_full | 521,267 | 9.5 | 0 | 0.69 | 0 |
| long_short_full | 13,480 | 42.8 | 0.96 | 0.03 | 0 |
| pads_1000_1000_1_1_full | 6,656 | 84.6 | 1.93 | 0 | 8.8% |
| zigzag_full | 129,024 | 2.2 | 1.00 | 0 | 0 |

In `pads_1000_1000_1_1_full` two adjacent long pads carry peaks of different
periods, so the second pad has more candidates than the first, and the extra
ones become peakless clusters that the following one-sample pad does not reach.

## Not covered

These are the model's figures on one seed of each case. Agreement of the RTL
with the model is shown by the testbenches, not here. A second seed of the
physics sample was not run.
