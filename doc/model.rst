Bit-exact model
===============

The model in ``model/`` is the reference for the cluster records and
histograms. It takes the words that one front-end link puts on its pairs and
runs them through the link receiver, the sequence decoder, the cluster finder,
the normalizer, the record formatter with the per-link record limit and the
histogrammer, exactly as the specification defines them. Every stage writes
its own output file, so a testbench can compare the RTL at the decoder, the
finder output or the records. Links are independent, and the model runs them
one after the other.

All arithmetic is in exact integers. The finder follows the specification's
pseudo-code step by step, including the order in which stored clusters are
finished, so the records come out in the order the RTL must send them.

Building and running
--------------------

We build with a plain Makefile (g++ 12, C++17, no machine-specific flags)::

  make -C model
  build/model/tpcgen tests/cases/basic_clusters.case build/cases/basic_clusters
  build/model/tpcmodel build/cases/basic_clusters build/cases/basic_clusters/expected

``tpcgen`` writes the case folder from a committed case file. ``tpcmodel``
reads the case folder and writes the expected files. Both tools stop with a
message and a non-zero exit status on any line they cannot parse, a missing
file or a value out of range. ``make -C model cases`` builds the folder and
expected files of every short case under ``build/cases/``, and
``make -C model full-cases`` those of the ``*_full`` cases.

With ``--stats``, ``tpcmodel`` also prints the split and merge fractions of
the whole case on standard output:

.. list-table::
   :header-rows: 1

   * - Line
     - Counts
   * - time splits
     - valley cuts, with the charge of the candidates that start after them
   * - time caps
     - candidates closed at 64 samples
   * - pad splits, cap splits
     - candidates that start a new cluster by the pad split or the
       bounding-box cap
   * - peakless merges
     - peakless clusters merged into the next pad's entry, with their charge
   * - noise drops
     - peakless clusters dropped, and those among them whose maximum is above
       the peak threshold
   * - overflow
     - candidates past 256 on a pad

Counts are also given per output cluster and charges per corrected sample
charge. Link words include idles and framing.

With ``--trace``, ``tpcmodel`` writes ``trace<k>.txt`` beside the expected
files: every candidate, how it was placed and why, and how every stored
cluster was finished (output, merged or dropped as noise). It is meant for
finding the first decision on which the RTL and the model part.

Charge conservation
~~~~~~~~~~~~~~~~~~~

At every event end the finder checks that the output cluster charge plus the
noise charge plus the candidate-overflow charge equals the corrected sample
charge of the fragment. A violation aborts ``tpcmodel`` with a message, so
no expected file is produced from a model that loses charge. The finder also
aborts when a cluster sum exceeds the width given in the specification.

Case files
----------

A case file in ``tests/cases/`` holds ``key = value`` lines, with ``#``
comments. ``seed``, ``events`` and ``links`` are required. Every link draws
from its own xoshiro256** stream seeded from ``seed`` and the link number, and
the generator computes its Gaussian shapes with its own exponential, so a case
folder does not depend on the C++ library.

.. list-table::
   :header-rows: 1

   * - Key
     - Default
     - Meaning
   * - ``peak_threshold``, ``split_fraction``, ``record_limit``, ``hist_shift``
     - 20, 8, 1024, 6
     - copied to ``config.txt``
   * - ``first_event``
     - 0
     - event number of the first fragment (the trigger unit counts from 0
       after reset, so a case for the top level keeps 0)
   * - ``rows``, ``pads``, ``time_bins``
     - 2, 32, 128
     - pad plane of one link, at most 512 pads and 1,024 time bins
   * - ``pad_gaps``
     - 0
     - probability that a pad position has no channel in the table
   * - ``shuffle_channels``
     - 1
     - map channels to pads in a random order
   * - ``pedestal``, ``gain``
     - 40 80, 0.9 1.1
     - ranges of the per-channel pedestal and gain
   * - ``noise``, ``noise_hits``
     - 1.0, 0
     - noise sigma in ADC counts, isolated noise samples per event
   * - ``fe_threshold``
     - 4
     - the front-end sends samples above pedestal plus this value
   * - ``max_sequence``
     - 0
     - longer sequences are sent as adjacent sequences (0 for no limit)
   * - ``empty_pads``
     - 0
     - probability that a silent pad sends samples at or below its pedestal
   * - ``fe_status``
     - 0
     - probability of a non-zero front-end trailer status
   * - ``pattern``
     - random
     - ``random``, ``none``, ``dense``, ``long_short``,
       ``pads_1000_1000_1_1``, ``zigzag`` or ``lost_last_sample``
   * - ``clusters``, ``overlap``
     - 4, 0.2
     - random clusters per link and event, probability of piling onto the
       previous one
   * - ``amplitude``, ``sigma_pad``, ``sigma_time``, ``slope``
     - 50 400, 0.5 1.2, 0.6 1.8, 2
     - cluster ranges, slope in time bins per pad (at most 2)
   * - ``long_samples``, ``pad_step``, ``time_step``
     - 1000, 3, 5
     - pattern sizes
   * - ``frame_length``, ``idle_gap``, ``fragment_gap``
     - 1 62, 0 2, 8
     - data words per frame, idles between frames and after a fragment
   * - ``crc_errors``, ``lock_losses``
     - 0, 0
     - probability per frame of a corrupted frame or of a lock loss (framing
       error, overlong frame or four corrupted frames in turn)
   * - ``format_errors``
     - 0
     - injected format errors per link
   * - ``cluster``
     -
     - ``link event row pad time amplitude sigma_pad sigma_time slope``
   * - ``signal``
     -
     - ``link event row pad time value...``, charge added at consecutive
       time bins (row is the row index of the link)

The patterns are the stress streams of the design review: pads of ``long_samples``
alternating with one-sample pads, pads of 1,000, 1,000, 1 and 1 samples,
alternating high and low samples on every other pad, event pairs where pads
lose their last sample, and a grid of small clusters at about one cluster per
ten link words.

Case folder
-----------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``config.txt``
     - ``key value`` lines: peak_threshold, split_fraction, record_limit,
       hist_shift, events, links
   * - ``table<k>.hex``
     - 512 lines of 9 hex digits, the decoder table entry of each channel
   * - ``link<k>.txt``
     - one 12-bit link word per line in 3 hex digits, idles and framing
       included, and a line ``E <event, 6 hex digits>`` before the words that
       the front-end sends after it has received that trigger

Each link file starts with eight idles and ends every fragment with
``fragment_gap`` idles. A fragment is never framed together with the next one,
so the words after an ``E`` line can wait for their trigger.

Expected files
--------------

Numbers are decimal unless stated. Hex fields are lower case and zero-padded
(flags 4 digits, event 6, record words 8).

.. list-table::
   :header-rows: 1

   * - File
     - Lines
   * - ``items<k>.txt``
     - ``S time charge saturated``, ``P row pad channel``, ``B event``,
       ``X flags`` (hex)
   * - ``sums<k>.txt``
     - ``C row first_pad tmin q t1 t2 p1 p2 qpeak peak_channel saturated
       merged time_cap pad_cap``, ``B event``,
       ``X flags drop_count lost_charge`` (flags hex)
   * - ``records<k>.txt``
     - ``F event`` (hex), ``R w0 w1 w2`` (hex),
       ``X flags drop_count lost_charge`` (flags hex)
   * - ``histogram<k>.txt``
     - 512 lines of 16 counts, one line per channel
   * - ``counters.txt``
     - ``name link value`` for frames, crc_errors, lock_losses,
       format_errors, clusters_out, clusters_dropped, noise_clusters, records
       and records_over_limit

The histogram accumulates over the whole case and is written for both images. Counters are printed in full.
The committed cases stay far below the register widths, so whether a
register wraps or saturates is not modelled.

Decisions
---------

Where the specification leaves a choice open, the model takes the following
rules. The RTL must follow them too.

Link receiver:

* The files hold words at the true word phase, so the model locks after four
  idle words in a row and does not model the other phase.
* A lock-acquired marker is written at every lock, the first one after reset
  included. Inside a fragment the decoder sets the lock-lost flag and
  resynchronises at the next pad header, as for a lock-lost marker. The model
  skips it, because in its streams a lock-acquired marker inside a fragment
  always follows a lock-lost marker directly.
* A frame cut short by a lock loss writes only the lock-lost marker. The
  fourth CRC failure in a row writes the frame-dropped marker and then the
  lock-lost marker.
* The CRC-failure run is cleared by a good frame and by acquiring lock.
* ``frames`` counts every frame closed by an end-of-frame word, good or bad.
  ``crc_errors`` counts the bad ones. A frame with no data words is legal and
  writes nothing when its CRC is good.

Decoder:

* An event header is three event-header words in a row. A marker or any other
  word in between abandons the header, and the other word counts one format
  error.
* The first event-header word inside a fragment counts a format error and
  closes the fragment with the format-error flag. Words up to the next whole
  event header are dropped, so a broken header also drops the pads and the
  trailer after it.
* Outside a fragment every word other than an event header is dropped. The
  first of such a run counts one format error, and no flag is set because
  there is no fragment. Markers outside a fragment are ignored.
* A format error counts once when it is detected. While resynchronising, words
  are dropped without further counts. A pad header whose (row, pad) is not
  above the last accepted pad keeps the decoder resynchronising.
* The truncation marker is handled like the frame-dropped marker, with the
  high-water flag.
* A pad header with no sequence, and a sequence header with no samples, are
  legal. The empty pad gives a PAD item, so the finder sees a pad with no
  candidates.
* A sample that the correction drops still takes its time bin.
* A fragment whose event header is lost gives no items at all. A fragment
  whose trailer is lost is closed by the next event header, or stays open at
  the end of the file.

Finder:

* Runs follow the time bins only, so a sequence that starts right after the
  previous one ends continues the run.
* A candidate's time_cap flag is carried into its cluster, and flags are ORed
  when clusters continue or merge.
* The target gets the pad_cap or time_cap flag whenever continuing would break
  the cap, also when the pad split applies too. Only the first unconsumed
  overlapping cluster is tried as target.
* A peakless merge leaves the entry's last-pad extent unchanged. Merges into
  one entry are applied in the time order of the stored clusters, which
  decides ties of qpeak.
* The event end carries a drop count of zero and the noise plus overflow
  charge, saturating at 2^32 - 1.

Record, histogram and record limit:

* Word 1 bit 4 (charge saturated) is set when the cluster holds a saturated
  sample or its charge exceeds 65,535.
* The histogram bin uses the full 19-bit cluster charge.
* ``records<k>.txt`` is the formatter stream with the event builder's record
  limit applied: at most ``record_limit`` records per fragment, and the
  record-limit flag in the end line when records were cut.

What the model leaves out
-------------------------

The model has no timing. It assumes that no elastic FIFO reaches its
high-water mark and that no finder drops a cluster at its output, which
needs the finder's candidate queue half full, so it never truncates a
fragment or drops a cluster. The decoder's
flush, the event builder's exclusion, timeouts and event-number checks, the
block and summary layout, the SDRAM ring and the transport are not modelled.
