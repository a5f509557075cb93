TPC cluster-finder readout: specification
=========================================

The board takes zero-suppressed pad-time data from eight front-end cards, finds
clusters on each link and ships only cluster records to a readout PC over
gigabit Ethernet. One SystemVerilog source builds two images for the
LFE5U-85F (speed grade 7, CABGA554). The physics image finds clusters. The
calibration image also fills per-pad cluster-charge histograms. Both share a
shell of link receivers, event builder, buffer, Ethernet and control whose
placement and register map are the same in both.

This document is the reference for the RTL, the bit-exact model and the
testbenches. Where it differs from the architecture plan, this document
holds, and the reason is given in the section concerned.

Data path
---------

Each link is an independent stream from its pins to the buffer::

  pins -> link receiver (link clock) -> elastic FIFO -> decoder (core)
       -> finder (core) -> normalizer (core, shared by links 2i and 2i+1)
       -> formatter (core) -> event builder (core) -> SDRAM ring (sdram)
       -> record sender (eth_tx) -> UDP

A slow or dead link never stalls another one. The only places where data
can be lost are the elastic FIFO's high-water truncation and the finder
output. Both are counted and flag the fragment.

Front-end link
--------------

Physical layer
~~~~~~~~~~~~~~

A link has three LVDS data pairs and a forwarded 120 MHz clock. Each pair
carries two bits per link clock (rising edge first), so a 12-bit word takes
two link clocks and a link delivers 60 M words/s. The first link clock of a
word carries bits 11:6 and the second bits 5:0. Within a 6-bit half, pair 0
carries bits 5 and 4, pair 1 bits 3 and 2, pair 2 bits 1 and 0, the higher
bit on the rising edge.

Words
~~~~~

A word is ``{type[1:0], payload[9:0]}`` (``type`` is bits 11:10).

.. list-table::
   :header-rows: 1

   * - Type
     - payload[9:8]
     - payload[7:0]
     - Meaning
   * - 00
     - 00
     - 0xBC
     - Idle (word 0x0BC). Sent between frames only.
   * - 00
     - 01
     - 0x5A
     - Start of frame (word 0x15A)
   * - 00
     - 10
     - CRC-8
     - End of frame
   * - 00
     - 11
     - any
     - Reserved, a framing error
   * - 01
     - sample
     - sample
     - ADC sample, 10 bits, 1023 means saturated
   * - 10
     - 00
     - byte
     - Event header, three words in a row carrying event number bits
       23:16, 15:8 and 7:0
   * - 10
     - 01
     - status
     - Event trailer, front-end status (bit 0 front-end buffer overflow)
   * - 10
     - 1x
     - channel
     - Pad header, payload[8:0] is the front-end channel (0 to 511)
   * - 11
     - time
     - time
     - Sequence header, payload is the time bin of the first sample (0 to 1023)

A type-00 word other than end of frame inside a frame, or any word other
than idle and start of frame outside one, is a framing error.

The idle word was chosen so that a word taken half a word late out of a run
of idles (0xF02) is not an idle, so the word phase is unique.

Frames
~~~~~~

A frame is a start-of-frame word, 1 to 62 data words (types 01, 10, 11) and
an end-of-frame word, 64 words at most. Frames may follow each other without
idles. Headers, sequences and events may span frames. The end-of-frame
payload[7:0] is a CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), initial
value 0xFF, no reflection and no final inversion, over the 12-bit words from
the start of frame to the last data word, each word shifted in from bit 11
down to bit 0. The model's unit tests carry worked values.

The 64-word limit bounds how long a lost word phase can go unseen. A receiver
that slips by half a word inside a long sequence may see only type-01 words
(a flat baseline near 0x110 to 0x11F shifted by six bits stays type 01), but
within 64 words it expects an end or start of frame and finds none.

Fragment
~~~~~~~~

One event on one link is a fragment: the event header (three words), then
pads, then the event trailer. A pad is its pad header followed by one or more
sequences. A sequence is its sequence header followed by one or more samples
at consecutive time bins. Within a fragment, pad headers come in ascending
order of the pad's (row, pad) address from the decoder table, and within a
pad the sequences ascend in time and do not overlap.

Link receiver
~~~~~~~~~~~~~

* Word phase. Out of lock, the receiver assembles words at both phases and
  locks on the phase that sees four idles in a row.
* In lock, outside a frame, idles are dropped and a start of frame opens a
  frame. Inside a frame, data words are collected and the end-of-frame word
  closes it. Lock is lost on a framing error, on a 64th word that is not an
  end of frame, and on four consecutive CRC failures. Loss of framing is
  therefore seen within 64 words (128 link clocks, 1.07 us).
* A frame is committed to the elastic FIFO only when its CRC is good. A frame
  that fails is replaced by a frame-dropped marker. The reader never sees the
  words of a bad frame.
* Elastic FIFO: 1,024 entries of 16 bits, written in the link domain and read
  in the core domain. High-water mark at 896 entries. A frame that starts
  while the fill is at or above the mark is not written, except its event
  header and event trailer words. The first such frame writes a truncation
  marker. Truncation ends at the event trailer. The 128 entries above the
  mark hold the markers and event words, so the FIFO never overflows.
* A marker that finds the FIFO full waits in the receiver until there is
  room, and markers leave in the order frame dropped, lock lost, lock
  acquired. A start of frame while a marker waits loses lock, and lock is
  taken again only after the lock-lost marker has been written, so the
  reader sees lock lost and lock acquired in the order they happened.

Elastic FIFO entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - 15:14
     - 00 data word, 01 marker, 10 and 11 unused
   * - 11:0
     - data word as received, or marker code: 1 frame dropped (CRC),
       2 lock lost, 3 high-water truncation, 4 lock acquired

Decoder
-------

The decoder reads at most one FIFO entry per core cycle and turns words into
items for the finder. Per channel it holds a 36-bit table entry in one EBR
(512 x 36), loaded over the register bus:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 35:26
     - pedestal, 10 bits
   * - 25:14
     - gain, unsigned 2.10 (1.0 is 0x400)
   * - 13:8
     - row, 0 to 63
   * - 7:0
     - pad in row, 0 to 255

Correction of a sample with raw value ``a`` on channel ``ch``::

  d = a - pedestal[ch]                     (signed)
  if d <= 0: no sample (breaks the run)
  q = min(1023, (d * gain[ch]) >> 10)      (truncating)
  if q == 0: no sample (breaks the run)

A sample with ``a == 1023`` is marked saturated. Samples past time bin 1023,
a sequence that starts at or before the previous sequence's last bin, a pad
whose (row, pad) is not above the previous one, a sample outside a sequence,
or a header word in the wrong place are format errors. An empty sequence at
time bin t counts as ending at t - 1, so the next sequence may start at t.
The decoder drops what it cannot place, sets the fragment's format-error flag
and resynchronises at the next pad header. An event-header word inside a
fragment closes it with the format-error flag, and words up to the next whole
event header are dropped. After a frame-dropped marker the decoder
resynchronises in the same way and sets the CRC-error flag, and after a
lock-lost or lock-acquired marker it does so with the lock-lost flag.

Decoder to finder items (valid and ready, 30 bits):

.. list-table::
   :header-rows: 1

   * - kind[2:0]
     - Fields
   * - 0 SAMPLE
     - time[9:0], charge[9:0] (1 to 1023), saturated
   * - 1 PAD
     - row[5:0], pad[7:0], channel[8:0]
   * - 2 EVENT_START
     - event[23:0]
   * - 3 EVENT_END
     - flags[15:0] (fragment flags, see Fragment flags)

A run is a maximal set of samples on one pad at consecutive time bins. Gaps,
sequence starts and dropped samples all end runs, because the finder sees
only the time bin of each sample.

Cluster finder
--------------

The finder works on one link's items in two stages. The time-split stage
turns each pad's runs into candidates at one sample per cycle. The merge stage
walks the candidates of the current pad against the stored clusters of the
previous pad in one forward pass. Peaks are decided on candidates, not on
single samples, so neither stage reads back an earlier pad's samples and no
pad buffer is needed (see Design notes).

Parameters (core registers, per image, same for all links):

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Default
     - Meaning
   * - peak_threshold
     - 10
     - 20
     - a candidate maximum must exceed it to count as a peak
   * - split_fraction
     - 5
     - 8
     - f in sixteenths, 0 to 16 (0 disables splitting)

Caps, fixed in the RTL:

.. list-table::
   :header-rows: 1

   * - Cap
     - Value
   * - samples in one candidate
     - 64
   * - candidates kept per pad
     - 256
   * - cluster bounding box
     - 8 pads by 64 time bins

Time split
~~~~~~~~~~

Along one run, a candidate is cut at the minimum between two maxima when that
minimum is below f/16 of the smaller maximum. The decision is taken as soon
as the rising side is high enough, so it needs no look-ahead. State per run:
the open piece A, a tail R (samples after the valley), the piece maximum M,
whether a valley is open, the valley value m and its time c, and the tail
maximum M2. For each sample (t, q) of the run, in time order::

  first sample of a run:  A = {q}; R = {}; M = q; valley = false
  if t - first(A) == 64:  emit A + R flagged time_cap; restart the run at (t, q)
  elif not valley:
      A += q
      if q > M:  M = q
      elif q < M:  valley = true; m = q; c = t; M2 = 0
  elif q < m:  A += R + q; R = {}; m = q; c = t; M2 = 0
  else:
      R += q; M2 = max(M2, q)
      if 16 * m < f * min(M, M2):  emit A (ends at c); A = R; R = {}; M = M2; valley = false
      elif M2 >= M:  A += R; R = {}; M = M2; valley = false
  end of run:  emit A + R

The valley sample stays with the earlier piece. A plateau never opens a
valley. ``first(A)`` is the time bin of A's first sample.

A candidate carries: lo and hi (first and last time bin), Q = sum q,
T1 = sum q*t, T2 = sum q*t*t, qmax (largest q), the saturated-sample count,
the pad's row, pad and channel, and the time_cap flag. Sums are exact
integers in absolute time bins. The 257th and later candidates of a pad are
dropped, their charge is added to the dropped-charge counter and the
fragment's candidate-overflow flag is set.

Merge walk
~~~~~~~~~~

A stored cluster carries the sums Q, T1, T2, P1 = sum Qc*pad and P2 = sum
Qc*pad*pad over its candidates c, the bounding box (first pad, pad count,
tmin, tmax), qpeak and the channel of the candidate that first reached it,
the saturated count, flags, and for its last pad: the extent lo and hi of the
candidate there, that candidate's charge Qlast and maximum qlast, the largest
pad charge so far Qmaxpad, and ``cp``, whether that candidate passed the
backward peak test. It also carries ``peaked``, whether an earlier candidate
is a confirmed peak or holds a provisional one (below).

Two extents overlap when ``a.lo <= b.hi and b.lo <= a.hi``. The previous pad
is adjacent when it is in the same row and its pad number is one less. If it
is not, every stored cluster is finished first and the walk starts with an
empty stored list. The event end finishes every stored cluster.

The walk keeps one pointer into the stored list S (previous pad) and one into
the candidate list C (current pad), both in time order, and at each step
advances at least one of them, so a pad costs at most ``|S| + |C|`` steps.
For each candidate c the walk visits every stored cluster that overlaps it:

* Backward test: ``cp(c)`` is true when ``c.qmax > peak_threshold`` and
  ``c.qmax > Y.qlast`` for every overlapping stored Y.
* Forward test: every overlapping Y with ``c.qmax > Y.qlast`` is marked
  cancelled.
* Target: the first overlapping Y, in time order, that has not been continued
  by an earlier candidate of this pad.

When all overlaps of c are seen, c is placed:

* c starts a new cluster if there is no target, or if continuing would give
  more than 8 pads or a time extent over 64 bins (the target then gets the
  pad_cap or time_cap flag), or if the pad split applies:
  ``cp(c) and 16 * Y.Qlast < f * min(Y.Qmaxpad, c.Q)``.
* Otherwise c continues Y. The new entry has Y's sums plus c's, with
  ``P1 += c.Q * pad`` and ``P2 += c.Q * pad * pad``,
  ``peaked = Y.peaked or (Y.cp and Y is not cancelled)``,
  ``cp = cp(c)``, ``Qlast = c.Q``, ``qlast = c.qmax``,
  ``Qmaxpad = max(Y.Qmaxpad, c.Q)``, and Y is marked continued. Y's
  cancellation here includes the forward test of c and of every earlier
  candidate of the pad.
* A new cluster from c has ``peaked = false``, ``cp = cp(c)`` and
  ``Qmaxpad = Qlast = c.Q``.

qpeak and the peak channel move to c only when ``c.qmax > qpeak``.

A continuation that takes its peak from ``Y.cp`` holds it provisionally,
because a later candidate of the pad can still cancel Y. When the candidate
that directly follows the continuation on the pad cancels Y, the peak is
withdrawn and the continuation keeps only ``Y.peaked``. A cancel by any later
candidate comes too late and leaves the peak in place. The model counts these
late cancels.

A stored cluster Y is finished when the walk passes it (no later candidate
can overlap it). If it was continued, nothing more is done. Otherwise:

* It is peaked when ``Y.peaked or (Y.cp and not cancelled)``. A peaked
  cluster goes to the output.
* A peakless cluster that overlapped a candidate is merged into the entry of
  the last candidate it overlapped: sums added, bounding box widened, qpeak
  and peak channel taken if larger, flags and saturated count ORed and
  added, and the merged flag set. Pad-charge fields and peak state of the
  entry do not change. If the merge would break the bounding-box cap, the
  cluster is left over instead.
* A peakless cluster that overlapped no candidate is left over.

A left-over cluster whose qpeak exceeds ``peak_threshold`` goes to the output
as a peakless record, with its sums, flags and peak channel as they are and
qpeak set to zero. Any other left-over cluster is dropped as noise, and its
charge goes to the noise-charge counter. Clusters finished at a pad gap, a
row change or the event end follow the same rules with no candidate to
overlap. So the charge of a candidate above the threshold always leaves in a
record or in a counted output drop, and a record's peak charge is zero
exactly when no candidate of it is a confirmed peak.

An entry is written to the new stored list once no unfinished stored cluster
overlaps its candidate. In the walk order that is never more than one entry
behind the current candidate, so one pending entry covers every merge.

The walk finishes stored clusters in time order within a pad, and the outputs
leave the finder in that order. Charge is conserved: the sum of output
cluster charge, noise charge and dropped charge equals the sum of corrected
sample charge of the fragment. The model checks this on every case.

Finder output
~~~~~~~~~~~~~

A finished peaked cluster or a peakless record leaves the finder as a sums
item (row, first pad, tmin, Q, T1, T2, P1, P2, qpeak, peak channel, saturated
count, flags). The finder output queue holds 16 items and one reserved place
for the event end. The time split hands its candidates to the merge walk
through a candidate queue of 512 tokens, one for each candidate, pad and
event marker.

The queue keeps each token's kind, extent and maximum in one block-RAM FIFO
of 512 words, read by the peak test, and its Q and f * Q in a second one,
read by the merge walk. The sums that only the entry update reads (T1, T2,
the saturated count and time_cap) sit in a third 512-word memory, written at
the second FIFO's write address and read in place at the walk's head. Such a
word must stay until the cycle after its token is taken, so at most 512
tokens may wait. The second FIFO holds three tokens outside its memory (the
block RAM's output register and two head slots), so its memory stops at 509
words.

The merge walk is paced by its output. While the candidate queue holds fewer
than 256 tokens, a walk step that may finish a stored cluster is taken only
when the output queue has room for the cluster, and the other steps on the
stored list wait with it. The walk sees the queue count of the cycle before,
with up to three steps on their way to the queue, so it takes such a step
only while that count is 12 or less. The stored list keeps the waiting
clusters and the candidate queue takes the items behind them, so the finder's
input is not held. At a row end the finder finishes the open clusters of the
last pads within a few dozen cycles, more than the output queue holds, and
they leave at the normalizer's pace.

Once the candidate queue holds 256 tokens or more, the walk runs at its own
pace and a cluster that finds the output queue full is dropped: the drop
counter and the dropped-charge counter are incremented and the fragment's
output-drop flag is set. A drop therefore needs the output to fall behind the
finder for long enough to back up half the candidate queue, either in a burst
above the normalizer's rate or in a stall behind it. This is the only place in
the core where records are lost. Event markers are never dropped: an event end
waits for its reserved place, and a pad is taken only while the stored list can
hold all its candidates. So a stall behind the finder that lasts longer than
its queues stops the finder's input, and the elastic FIFO's high-water
truncation then protects the link's framing.

Widths (exact, from the bounding-box cap): Q < 2^19, T1 < 2^29, T2 < 2^39,
P1 < 2^27, P2 < 2^35.

Normalizer
----------

One normalizer serves links 2i and 2i+1 and accepts one cluster every two
core cycles, alternating between its two finders when both have one. That is
37.5 M clusters/s per pair, above the 23.3 M records/s that the SDRAM takes
from all eight links together, so a normalizer never limits the sustained
record rate, even with one pair carrying all the traffic. When both finders
of a pair have clusters, each is served in one cycle of four. A burst above
that rate waits in the finder (see Finder output) and is dropped there,
counted and flagged, only when it backs up half of the finder's candidate
queue, as both links of a pair at the alternating high and low pattern (0.8
clusters per core cycle) do when they last long enough. The pacing never
holds the finder's input, so such a burst does not put the link's framing at
risk. The plan's rate of one cluster per cycle was set when the finder
stalled behind the normalizer. With the
references ``rt = tmin`` and ``rp = first pad``, in exact integers::

  S1t = T1 - rt*Q                 S2t = T2 - 2*rt*T1 + rt*rt*Q
  S1p = P1 - rp*Q                 S2p = P2 - 2*rp*P1 + rp*rp*Q
  mt  = floor(64 * S1t / Q)       mp  = floor(64 * S1p / Q)
  vt  = floor(4096 * S2t / Q) - mt*mt,  0 if negative
  vp  = floor(4096 * S2p / Q) - mp*mp,  0 if negative
  time centroid = 64*rt + mt      (unsigned 10.6)
  pad centroid  = 64*rp + mp      (unsigned 8.6)
  time width    = min(isqrt(vt), 2047)   (unsigned 5.6)
  pad width     = min(isqrt(vp), 511)    (unsigned 3.6)
  total charge  = min(Q, 65535)

``isqrt`` is the integer square root (floor). The centroids follow the
center-of-gravity method of Benchmarks and Implementation of the ALICE High
Level Trigger (section on the TPC cluster finder).

Cluster record
--------------

Three 32-bit words, sent in this order, each most significant byte first.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:16
     - time centroid, unsigned 10.6
   * - 0
     - 15:2
     - pad centroid, unsigned 8.6
   * - 0
     - 1:0
     - zero
   * - 1
     - 31:21
     - time width, unsigned 5.6
   * - 1
     - 20:12
     - pad width, unsigned 3.6
   * - 1
     - 11:6
     - row
   * - 1
     - 5:2
     - flags: 5 merged, 4 charge saturated, 3 time_cap, 2 pad_cap
   * - 1
     - 1:0
     - zero (reserved: 1 split flag, 0 row-edge flag)
   * - 2
     - 31:16
     - total charge, saturating
   * - 2
     - 15:6
     - peak charge, zero in a peakless record
   * - 2
     - 5:0
     - zero (reserved: saturated-sample count, saturating at 63)

Ten bits are zero. The later quality field takes word 1 bits 1:0 and word 2
bits 5:0. Word 0 bits 1:0 stay zero.

Formatter to event builder
--------------------------

The formatter turns normalizer output into one stream per link (valid and
ready, kind[1:0] and data[95:0]). The event builder treats a record as three
opaque words.

.. list-table::
   :header-rows: 1

   * - kind
     - data
   * - 0 RECORD
     - word 0 in 95:64, word 1 in 63:32, word 2 in 31:0
   * - 1 FRAGMENT_START
     - 23:0 front-end event number
   * - 2 FRAGMENT_END
     - 15:0 fragment flags, 47:16 dropped cluster count,
       79:48 noise and dropped charge (saturating)

Fragment flags
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Set by
     - Meaning
   * - 0
     - decoder
     - CRC error, a frame was dropped
   * - 1
     - decoder
     - lock lost during the fragment
   * - 2
     - decoder
     - elastic FIFO high-water truncation
   * - 3
     - decoder
     - format error
   * - 4
     - finder
     - candidate overflow (more than 256 candidates on a pad)
   * - 5
     - finder
     - output drop (path full)
   * - 6
     - event builder
     - record limit reached, records dropped
   * - 7
     - event builder
     - fragment closed as lost (link excluded or event timed out)
   * - 8
     - event builder
     - event number mismatch
   * - 9
     - decoder
     - front-end trailer status not zero

Event builder
-------------

Blocks
~~~~~~

Records of one link and one event are grouped into blocks of up to 64
records. A block is a two-word header followed by its records.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - H0
     - 31:28
     - 0x1 record block
   * - H0
     - 27:24
     - link
   * - H0
     - 23:0
     - event number (the event builder's, see below)
   * - H1
     - 31:16
     - fragment flags known when the block was closed
   * - H1
     - 15
     - last block of the fragment
   * - H1
     - 14:7
     - block index in the fragment
   * - H1
     - 6:0
     - record count, 0 to 64

A fragment with no records still writes one block with count 0 and the last
bit set. A link that times out or is excluded before its fragment starts
writes no block. Each link has a block buffer of two EBRs. A block is queued
for the ring only when it is complete, and queued blocks are written in the
order they complete, so no link waits for another.

Event summary
~~~~~~~~~~~~~

When every link included for event N has closed it, been excluded or timed
out, the builder queues a summary block after all blocks of event N.
Summaries are written in trigger order.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - S0
     - 31:28
     - 0x2 event summary
   * - S0
     - 23:0
     - event number
   * - S1
     - 31:0
     - trigger time stamp, control clock cycles
   * - S2 to S9
     - 31:28
     - link state: 0 closed, 1 timed out, 2 excluded, 3 lost during the
       fragment, 4 event number mismatch
   * - S2 to S9
     - 27:24
     - link
   * - S2 to S9
     - 23:16
     - blocks written
   * - S2 to S9
     - 15:0
     - records written

Event numbers, exclusion and rejoin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trigger unit numbers accepted triggers with a 24-bit counter. Every
fragment's event header carries the front-end's event number, and the builder
compares it with the number it expects from that link:

* equal: the fragment is booked against that event;
* lower: the fragment is discarded and counted;
* higher: event number mismatch. The fragment is closed as lost and the
  link is excluded.

An excluded link's open fragment is closed as lost, open events close without
it and its core pipeline is flushed. A link excluded by the link monitor
rejoins when its clock and framing have been stable for the rejoin time
(register, default 100 us): its expected event number becomes the next
trigger number to be issued, and fragments below it are discarded. An event
times out after the event timeout (register in microseconds, default 20 ms,
which covers the longest legal fragment of about 8.7 ms at 60 M words/s).
After 8 consecutive timeouts the link is excluded.
A link excluded by timeouts or a mismatch returns when it sends an event
header at or above its expected number. That fragment is discarded, and the
link is booked from the next trigger.

At most 32 events are open at once, because busy rises before a trigger could
open a 33rd (see the builder's registers). Every active or waiting link
therefore expects an event between the oldest open event and the next trigger
number, and the builder compares event numbers within that window on their
low six bits. Accepted triggers reach the builder at least one trigger message
(26 control clocks) apart, so it holds one trigger at a time.

Per-link record limit
~~~~~~~~~~~~~~~~~~~~~

Each fragment may write at most L records (register, default 1,024, at most
16,320). Records past L are counted and the fragment gets the record-limit
flag. The largest event is then, in 32-bit words::

  S = 8 * (3 * L + 2 * ceil(L / 64)) + 10

which is 24,842 words (99,368 bytes) at the default L.

Buffer and busy
---------------

The buffer manager keeps the ring of 8 M words (32 MB) with a write pointer,
a send pointer and an acknowledge pointer. Space is freed only by
acknowledges. Writes are whole blocks in bank-interleaved bursts and have
priority over reads. The free space is ``F = 2^23 - (write - acknowledge)``
words.

Busy is asserted when ``F < (n + 1 + k) * S``, where n is the number of
events triggered and not yet closed and k covers triggers that can arrive
within the busy latency (register, default 2). Busy also follows the host's
run control. A trigger that arrives while busy is refused, counted, not
numbered and not sent to the front-ends.

Capacity: at the 70% efficiency figure the SDRAM moves 2.24 Gb/s, which is
23.3 M records/s, or one record per 20.6 link words with all eight links at
60 M words/s. A denser stream backs up into the finder output queues and is
dropped there, counted and flagged.

Record transport
----------------

Records leave in UDP datagrams to the host's record port. Each datagram
carries whole blocks of the ring, at most 1,456 bytes of blocks after a
16-byte header, so it fits a 1,472-byte UDP payload.

Datagram header (bytes, network order):

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - magic 0x5450
   * - 2
     - type: 0x01 records
   * - 3
     - flags: bit 0 resend
   * - 4 to 7
     - session number
   * - 8 to 15
     - stream offset of the first byte, in bytes since the session opened

The host acknowledges with a 16-byte message to the board's record port in
the same layout, type 0x02, carrying the session number and an offset. The
host opens a session with type 0x03 and a session number higher than any it
used before, and repeats the open until the first datagram of that session
arrives. The board accepts an open only when its number is higher than the
last one it accepted, which a transport reset keeps and only power-up clears.
The board then takes that number, restarts its stream offset at 0 at the
current acknowledge pointer, sets the send pointer to it and starts sending.
It sends no records after a reset until a session is opened.

An acknowledge is taken when its session matches and its offset lies between
the acknowledge offset and the highest offset sent in the session, both
included. The highest offset sent is the end of the highest datagram that has
started on the wire, or that has been prepared since the session opened or
since the last go-back. Other acknowledges are dropped and counted. One equal
to the acknowledge offset is counted in ACKS_TAKEN but does not restart the
resend timer. One above the send offset (the end of the last prepared
datagram), which can arrive while the sender resends after a go-back, moves
the acknowledge pointer at once like any other. The send offset then moves up
to it, and the datagrams prepared below it are dropped.

The resend timer runs while data is outstanding. It restarts when an
acknowledge advances the acknowledge offset and at each go-back. When it
reaches the resend timeout (register, default 2 ms), the sender goes back to
the acknowledge pointer (go-back-N). The sender keeps at most the window
(register, default 256 KB) outstanding, and it reads a whole datagram from the
ring before it starts the frame, so write priority never underruns a frame.

The host must follow two rules for the stream to move on:

* Acknowledge cumulatively, with the end of the contiguous bytes it holds.
  That offset is always the end of a received datagram, also after a go-back,
  so a resend that starts there finds a block header. Any such offset is
  taken, since it cannot exceed the highest offset sent.
* Keep RESEND_TIMEOUT above the time from a go-back to the arrival of the
  acknowledge of its first datagram. The timer does not run while the
  go-back waits for the frame on the wire, so with a shorter timeout every
  go-back can time out again before its first datagram is acknowledged, and
  the stream stops.

That time is the ring read of the first datagram (about 5 us), the datagram
itself at the line rate (a frame of 1,518 bytes takes 1,538 byte times with
preamble and inter-frame gap, 12.3 us at 1 Gb/s), the host's turnaround, the
acknowledge frame (84 byte times, 0.7 us) and up to 13 us for an acknowledge
queued behind a full register request, about 31 us besides the turnaround. The lowest
RESEND_TIMEOUT with which the stream always moves on is therefore 40 us plus
the host's turnaround, and the default of 2 ms leaves the host about 1.96 ms.

Register access
---------------

Register requests arrive on the register port (UDP). A request is an 8-byte
header and up to 32 operations of 8 bytes:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - magic 0x5450
   * - 2
     - type: 0x10 request, 0x11 reply
   * - 3
     - operation count, 1 to 32
   * - 4 to 7
     - sequence number
   * - 8 + 8i
     - operation: 0x01 read, 0x02 write; in a reply bit 7 set on error
   * - 9 + 8i to 11 + 8i
     - register address (word address, 24 bits)
   * - 12 + 8i to 15 + 8i
     - write data, or read data in the reply

Operations run in order. A request from the same source address and port with
the same sequence number as a stored one is answered from the stored reply
and not run again. The board stores the last reply of four sources and
clears them at reset.

Register map
------------

The shell map is identical in both images.

.. list-table::
   :header-rows: 1

   * - Addresses
     - Unit
     - Domain
   * - 0x000000 to 0x0000FF
     - identification, run control, resets
     - control
   * - 0x000100 to 0x0001FF
     - trigger, busy, link monitor
     - control
   * - 0x000200 to 0x0002FF
     - buffer manager
     - memory
   * - 0x000300 to 0x0003FF
     - Ethernet and transport
     - eth_tx
   * - 0x000400 to 0x0004FF
     - flash
     - control
   * - 0x001000 to 0x0017FF
     - core window: decoder tables, finder parameters, counters
     - core
   * - 0x001800 to 0x0018FF
     - event builder: record limit, timeouts, rejoin, busy reserve, counters
     - core
   * - 0x008000 to 0x00FFFF
     - histogram window (calibration), absent-unit error in physics
     - core

Register 0x000000 reads ``{16'h7C50, version[7:0], variant[7:0]}`` with
variant 0 for physics, 1 for calibration and 2 for the golden image. The
variant is a constant of the readout core, so the shell netlist is the same
in every image. The full list is in the interface document.

Flash and reload
----------------

The configuration flash holds three images: a golden image at address 0,
the physics image and the calibration image. The golden image is a physics
build (no histogrammers, histogram window answers an error) that reports
variant 2. A variant is started only by the host. A reload request names the
image to load and the variant the host expects to be running, the reply is
sent first, and then PROGRAMN is pulsed through the board connection from
bank 4. A request that names the wrong running variant is refused, so a
retried request that reaches the new image does nothing, and the host
confirms the variant from the identification register.

We assume a 128 Mbit SPI NOR flash of the Winbond W25Q128JV class (JEDEC
identification 0xEF4018) with 256-byte pages and 4 KB sectors. The flash
controller uses its single-bit commands only: identification (0x9F), read
status (0x05), read (0x03), write enable (0x06), page program (0x02) and
4 KB sector erase (0x20), each with a 24-bit address where one is needed.
The flash is divided into four 4 MB slots:

.. list-table::
   :header-rows: 1

   * - Byte addresses
     - Contents
     - Boot address packed into the image
   * - 0x000000 to 0x3FFFFF
     - golden image
     - 0x400000 (physics)
   * - 0x400000 to 0x7FFFFF
     - physics image
     - 0x800000 (calibration)
   * - 0x800000 to 0xBFFFFF
     - calibration image
     - 0x400000 (physics)
   * - 0xC00000 to 0xFFFFFF
     - unused
     -

A packed LFE5U-85F image is about 1.8 MB (1,799,438 bytes for a routed
physics image, from a run whose commit is not recorded in runs/), so each
slot holds one image with room to spare. The boot address is set with
``ecppack --bootaddr``.

The scheme rests on the ECP5 multi-boot behaviour, which we assume from the
device family and have not shown on a board:

* At power-up the device configures from flash address 0, the golden image.
* A falling PROGRAMN starts a new configuration from the boot address held
  in the running image, so a reload from the golden or the calibration image
  loads physics, and a reload from physics loads calibration.
* A configuration that fails (no image or a bad CRC at the boot address)
  falls back to the golden image.

An image that configures but cannot reach the host therefore stays only
until the next power cycle, which brings back the golden image.

The flash figures below are assumed from the data sheets of this class of
part and are not measured:

.. list-table::
   :header-rows: 1

   * - Figure (assumed)
     - Typical
     - Maximum
     - Controller time-out
   * - page program (256 bytes)
     - 0.7 ms
     - 3 ms
     - 2^19 control clocks (10.5 ms)
   * - 4 KB sector erase
     - 45 ms
     - 400 ms
     - 2^26 control clocks (1.34 s)

The controller refuses a program or erase whose address lies below 0x400000,
in logic and before anything is sent to the flash, and counts each refusal.
The flash's own protection bits are not used. A reload is accepted only with
the key 0x7C50, the running variant and the running image's boot target, and
never while a program or erase is in progress. An accepted reload is
answered at once, and PROGRAMN falls 10,000 control clocks (200 us) later for
50 control clocks (1 us), so the reply has left the board before the device
reconfigures. A new image is written by erasing its sectors, programming it
page by page and reading it back before a reload.

Histograms (calibration)
------------------------

Behind each finder a histogrammer counts every cluster the finder outputs,
before the output queue, so histograms stay complete when records are dropped.
The address is the channel of the cluster's peak charge and the bin is
``min(15, Q >> hist_shift)`` (register, default 6). Each channel has 16
counters of 13 bits that saturate at 8,191. Every counter is one RAM word.
The two counters of a row (channel and bin[3:1]) lie in different RAMs, and
the 8,192 counters of a link fit six EBRs. A cluster is counted by reading,
incrementing and writing its counter, at up to one cluster per cycle, and
a register read of a counter takes a RAM slot between the updates.

A clear writes zero to one row, two counters, per RAM slot. With no
clusters and no reads arriving, it therefore takes 4,096 core cycles
(54.6 us at 75 MHz). A core reset starts a clear of every link, and a write
to HIST_CLEAR starts one for each link whose bit is set. A write to a link
that is still clearing starts its clear again from the first row.
HIST_CLEAR reads the links whose clear has not finished.

Clusters that arrive during a clear wait in the update queue of the
histogrammer and are counted once the clear has finished. The queue holds
four entries, and an update takes the RAM slot ahead of the clear whenever
three are waiting, so under dense traffic some clusters are counted while
the clear runs. Such a cluster is kept if the clear has already passed its
row and is lost otherwise. A read during a clear returns the old count of a
counter whose row has not been cleared yet. The histograms are exact for
every cluster that arrives after HIST_CLEAR reads zero for its link, so a
run clears them before its first trigger.

Trigger and command lines
-------------------------

The experiment trigger is a pulse of at least two control clocks on the
trigger input. The trigger unit accepts a trigger when busy is low and the
dead time (register, default 1 us) since the last accepted trigger has
passed, numbers it, time-stamps it and sends its number to the front-ends.
Four output pairs serve two groups of four front-ends:

.. list-table::
   :header-rows: 1

   * - Output
     - Content
   * - fe_command[0]
     - trigger line, links 0 to 3
   * - fe_command[1]
     - command line, links 0 to 3
   * - fe_command[2]
     - trigger line, links 4 to 7
   * - fe_command[3]
     - command line, links 4 to 7

Both kinds of line are NRZ at one bit per control clock (50 Mb/s), low when
idle. A trigger message is a start bit (1), the 24-bit event number most
significant bit first and an odd parity bit over the number, 26 bits in all.
A command message is a start bit, an 8-bit command (0x01 front-end reset,
0x02 event counter reset), a 24-bit argument and odd parity, 34 bits in all.
A front-end sends the fragment of event N only after it has received trigger
N.


Clock crossings
---------------

Every crossing between the clocks is one of the cells below. After routing,
``flow/crossing_paths.py`` follows every routed path from a register or RAM
output in one clock to a register or RAM input in another, using the routed
delay of each arc and the slowest LUT and clock-to-output delays of the
speed 7 timing database. Each path must match a row of ``flow/crossings.tsv``
(by clocks and by the source files of its launch and capture cells) and stay
within its bound, every row must be found, and a path that matches no row
fails the check. The bounds are:

* a Gray-coded pointer bit, the smaller of the two clock periods, so the bits
  of one pointer arrive within one cycle of each other;
* the held data of a handshake (register requests and replies, the pointer
  and free-space values, trigger records) and a word of a FIFO's LUT RAM,
  two destination periods, because the data is written at least two
  destination cycles before the synchronized level that announces it;
* a single-bit level or toggle into ``sync_bits`` (lock, clock toggle,
  ``reserve_busy``, ``link_included``, handshake requests and acknowledges),
  the destination period;
* a reset request into ``reset_sync``, 20 ns (one control clock), because a
  request is held for 64 control clocks and only its release is timed, by
  the synchronizer;
* the SDRAM output and capture registers (memory and capture clocks from one
  PLL with a fixed phase), 8.96 ns from memory to capture and 6.04 ns from
  capture to the falling memory edge, less the register setup, as derived in
  the clock document.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Cell
   * - link k
     - core
     - elastic FIFO entries (write pointer)
     - async_fifo with frame commit, Gray pointers in sync_bits
   * - core
     - link k
     - elastic FIFO read pointer
     - async_fifo, Gray pointer in sync_bits
   * - link k
     - control
     - clock toggle, lock
     - sync_bits
   * - control
     - core
     - register request with held address and data
     - four-phase handshake (register_crossing)
   * - core
     - control
     - register acknowledge with held reply, reserve_busy
     - four-phase handshake, sync_bits
   * - control
     - core
     - trigger records, link_included
     - pulse_sync each way with the record held (a trigger is refused while
       the previous record is unacknowledged), sync_bits
   * - control
     - sdram
     - buffer register request with held address and data
     - four-phase handshake (register_crossing)
   * - sdram
     - control
     - buffer register acknowledge with held reply
     - four-phase handshake
   * - control
     - sdram
     - refused_reserve_toggle
     - sync_bits and edge detection
   * - core
     - sdram
     - block words, reserve_busy
     - async_fifo with frame commit, sync_bits
   * - eth_tx
     - sdram
     - read requests, acknowledge pointer with its ahead flag
     - async_fifo, value_handshake
   * - sdram
     - eth_tx
     - read data, write pointer, held acknowledge pointer
     - async_fifo, value_handshake
   * - sdram
     - core
     - free space
     - value_handshake
   * - eth_rx
     - eth_tx
     - received frame bytes, bad-frame and overflow events
     - async_fifo with frame commit (2048 x 9), pulse_sync
   * - eth_tx
     - control
     - register operations and window accesses, both ways
     - toggle handshake with held data (eth_handshake)
   * - control
     - every domain
     - domain resets, PLL lock
     - reset_sync
   * - trigger input pin
     - control
     - trigger
     - sync_bits and edge detection
   * - sdram
     - sdram capture
     - SDRAM data out and output enable
     - none: fixed phase from PLL A, timed as related clocks
   * - sdram capture
     - sdram
     - read data
     - none: fixed phase, timed on the falling edge

Pointers that move by whole blocks (the ring's write and acknowledge
pointers) cross by value handshake, not Gray code, because Gray code only
carries a change of one.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously. Power-up releases control first, then sdram, core and the two
Ethernet domains after PLL lock. The host can reset each domain except
control through a register, and the link monitor and the host reset a link.
Every crossing holds both sides in reset until both have seen the reset, so
no port accepts a transfer while the logic behind it is in reset. What a
reset of one domain alone does to traffic in flight:

.. list-table::
   :header-rows: 1

   * - Domain
     - Effect
   * - link k
     - The elastic FIFO empties and the receiver hunts for lock again. A
       lock-acquired marker inside the open fragment sets the lock-lost flag
       and the decoder resynchronises at the next pad header. The link
       monitor excludes the link until it rejoins, and the exclusion closes
       the fragment as lost.
   * - core
     - Decoders, finders, normalizers, formatter and event builder restart
       empty. Open fragments and records not yet in a complete block are lost.
       The builder restarts with no open event and every link rejoining at
       the next trigger. Blocks already in the ring are kept.
   * - sdram
     - The ring restarts empty: write, send and acknowledge pointers all
       return to zero together, the session is closed and the host must open
       a new one. Records in the ring are lost.
   * - eth_tx and eth_rx
     - The session is closed. The acknowledge pointer lives in the sdram
       domain and is kept, so a new session resends from it and never
       offers data that the host has acknowledged, nor data that was freed.
       Register requests in flight get no reply and the replay cache is
       empty.
   * - control
     - Resets every domain. The flash is deselected at once, so a program or
       erase command cut short is not carried out in full, while one already
       running inside the flash completes on its own.

Protocol models
---------------

The event builder's close, exclude and rejoin rules and the record
transport's pointer, session and resend rules are model-checked in Murphi
(``models/``, run by ``make model`` with Debian's rumur). Each model runs at
the smallest size where requests collide and finishes in well under five
minutes. ``models/mutants.txt`` seeds one fault per property, and the run
fails unless each is caught.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Properties
   * - event_builder.m
     - 2 links, 4 events, front-end queues of 4, one cable drop,
       exclusion after 2 timeouts
     - a booked fragment carries its event's number, a closed event waits
       for no link, an excluded link is pending in no event, every event
       can still close
   * - record_transport.m
     - 4 records of one-record events, ring of 2, window of 2, 2 messages in
       flight each way with loss, one duplicate and any order, one ring or
       transport reset, 3 session numbers
     - pointers stay ordered and never overwrite unacknowledged data, an
       accepted event always finds ring space, no record lost or reordered
       within a session, no record delivered twice unless the board had not
       taken its acknowledge when the host opened again, nothing
       acknowledged that the host does not hold, all records can still be
       acknowledged

What the models found and what was decided:

* Booking a fragment by the builder's own count books a late fragment into
  the next event. The trace is two triggers, a timeout of event 0 on link 1,
  then link 1's fragment of event 0, which lands in event 1. The builder
  therefore compares the front-end's number on every fragment and advances
  a link's expected number past a timed-out event.
* A session number that the host reuses lets old datagrams of that number be
  delivered twice. The host never reuses a number.
* A delayed or duplicated open that reaches the board after a transport reset
  reopened the old session at offset 0, so a record arrived at an offset the
  host had already seen. The board keeps the last session number it accepted
  through a transport reset (only power-up clears it) and accepts an open
  only with a higher number.
* When an open is lost while an older one is accepted, the board sends in the
  old session and the host waits in the new one. The host repeats its open
  until the first datagram of its session arrives.
* The busy rule with ``n + 1`` reserved events admits no event that can find
  the ring full, and with ``n`` it does (seeded fault).
* An acknowledge past the send offset is taken into the acknowledge pointer
  at once, and only the ring's free pointer waits for the go-back, because a
  fill started before the acknowledge may still read the words it frees. An
  open or a transport reset that restarts from the held pointer instead
  offers acknowledged records again, which the model reports as a record
  delivered twice (two seeded faults).

What the models leave out: records, blocks and summaries are reduced to
event numbers and record ids, the exclusion and the rejoin are atomic (their
10 us bound is a testbench check), the resend timer may fire at any time
while data is outstanding (so the rule that a non-advancing acknowledge does
not restart it is checked only in the testbench), the window and ring are
two records, k is zero, and a power-up with messages still in flight is not
modelled. A datagram is read from the ring as it is sent, so the fill under
way that keeps the free pointer back is not modelled either. The host opens
during traffic only once the board has taken an acknowledge of all it holds,
and a run has one reset of either kind.

Design notes
------------

Peaks on candidates. The plan's per-sample 3 x 3 window needed the previous
and next pads' samples. Scanning pad n against pads n-1 and n+1 makes every
step as long as the slower of two pads, and a pad pattern of 1,000, 1,000, 1
and 1 samples then takes about 4,000 core cycles for about 2,010 words, so the
elastic FIFO overflows on a legal stream. A single scan against the previous
pad only still needs a validity check of that pad's samples, and every
stale-proof check we found (walking the previous pad's run list) costs up to
one cycle per run of the previous pad, which exceeds the 25% margin for a
pad of many short runs followed by a short pad. Taking the peak test over
overlapping candidates removes the pad buffers altogether: each pad costs its
own words in the time-split stage and ``|S| + |C|`` steps in the merge stage.
A candidate is a peak when its maximum exceeds the threshold, is greater than
the maxima of the overlapping candidates on the previous pad and not less
than those on the next pad, which gives exactly one peak per plateau.

Peakless records. A candidate above the threshold can fail the backward test
beside a larger neighbour (for example one that overlaps it by a single time
bin), or find every overlapping cluster already continued, and then starts a
cluster that no peak confirms. Joining such a candidate to the entry of the
candidate before it would need a second operand path into the entry adder,
whose multiplexers alone took 138 logic cells per finder in a trial
synthesis, and at a row end or pad gap no open entry is left to take it at
all. Keeping the cluster as a record of its own costs one compare of qpeak
where it would have been dropped, and peak charge zero tells it apart from a
record with a peak. The fractions of such records are in the model run
record, and the area figures in the charge-rule run record.

Pad split needs a rising peak. A piece that follows a pad-charge minimum but
does not rise above the previous pad (for example 40, 40, 40 next to a single
50 after a 400-charge pad) has no backward peak, so it continues the cluster
instead of starting a peakless one that would have to be merged into a
cluster already sent.

Absolute sums. Candidate and cluster sums are kept in absolute time bins and
pad numbers, so continuing and merging are plain additions and the merge loop
needs no multiplier. The normalizer moves the sums to the bounding-box
reference before dividing.

Internal interfaces
-------------------

Streams use ``valid`` and ``ready`` and move a word when both are high.
Names below are the port names of the units' top modules.

.. list-table::
   :header-rows: 1

   * - From, to
     - Clock
     - Signals
   * - link receiver to decoder
     - core (FIFO read side)
     - ``fifo_valid``, ``fifo_ready``, ``fifo_data[15:0]`` (elastic FIFO entry)
   * - decoder to finder
     - core
     - ``item_valid``, ``item_ready``, ``item_kind[2:0]``, ``item_data[26:0]``
       (SAMPLE: time 26:17, charge 16:7, saturated 6; PAD: row 22:17,
       pad 16:9, channel 8:0; EVENT_START: event 23:0; EVENT_END: flags 15:0)
   * - finder to normalizer
     - core
     - ``sums_valid``, ``sums_ready``, ``sums_kind`` (0 cluster, 1 event
       start, 2 event end), ``sums_data`` (packed ``cluster_sums_t`` from
       ``rtl/common/tpc_pkg.sv``)
   * - formatter to event builder
     - core
     - ``rec_valid[7:0]``, ``rec_ready[7:0]``, ``rec_kind[7:0][1:0]``,
       ``rec_data[7:0][95:0]``
   * - event builder to buffer manager
     - core, crossed inside the buffer manager
     - ``blk_valid``, ``blk_ready``, ``blk_data[31:0]``, ``blk_last``
       (whole blocks only, the builder starts a block when all of it is
       in its buffer)
   * - buffer manager to record sender
     - eth_tx, crossed inside the buffer manager
     - ``rd_req_valid``, ``rd_req_ready``, ``rd_req_addr[22:0]``,
       ``rd_req_len[9:0]`` (words); ``rd_valid``, ``rd_ready`` (held
       high by the sender, which takes a word on every clock of a fetch and
       is offered words only for the fetch under way), ``rd_data[31:0]``; ``wr_ptr[23:0]`` (word pointer with a wrap bit)
       and ``ack_held[23:0]`` (the kept acknowledge pointer), both by value
       handshake; ``ring_ready`` (low from an sdram reset until the ring is
       empty again); ``ack_ptr[23:0]`` from the sender
   * - buffer manager to event builder
     - core
     - ``free_words[23:0]`` (snapshot by value handshake)
   * - register bus (master in control)
     - control
     - ``reg_req``, ``reg_addr[23:0]``, ``reg_write``, ``reg_wdata[31:0]``;
       ``reg_ack``, ``reg_rdata[31:0]``, ``reg_error``; one access at a time,
       a unit in another domain answers through a handshake crossing

Block RAM with output register
------------------------------

A block RAM read without its output register gives its word 5.03 ns after
the clock (speed 7, DP16KD ``CLKB`` to ``DOB`` with ``REGMODE_B = NOREG``),
against 0.81 ns with ``REGMODE_B = OUTREG``. Yosys never sets the output
register when it maps a memory, so the reads that sit on long paths use
``ram_sdp_outreg`` (``rtl/common``), which instantiates DP16KD blocks with it.
Port A of every block writes and port B reads, both at the same width.

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``WIDTH``, ``DEPTH``
     - word width and number of words (parameters)
   * - ``ONE_CLOCK``
     - parameter, 1 when ``wclk`` and ``rclk`` are one clock, which allows
       36-bit blocks (default 0)
   * - ``wclk``, ``wen``, ``waddr``, ``wdata``
     - write port, one word per ``wclk`` edge with ``wen`` high
   * - ``rclk``, ``ren``, ``raddr``
     - read port: an ``rclk`` edge with ``ren`` high loads the word at
       ``raddr`` into the block's read latch
   * - ``oce``
     - an ``rclk`` edge with ``oce`` high loads the read latch into ``rdata``
   * - ``rdata``
     - the output register

The word read on one edge is therefore in ``rdata`` after the next edge with
``oce`` high, two edges after the address at the earliest, and ``rdata``
holds while ``oce`` is low. A read and a write of the same word on the same
instant give an undefined word, and the DP16KD model in ``tb/primitives``
returns it unknown. The cell tiles the memory with the block shape (1, 2, 4,
9 or 18 bits wide, 16,384 to 1,024 words deep, and with ``ONE_CLOCK`` also
36 x 512) that needs the fewest blocks, and of equal counts the fewest banks
in depth. A 36-bit block gives the low half of its word on DOA. Lattice's
tools turn on the output register of both ports in that mode, and which
clock loads the DOA half is not documented, so the cell uses it only with
one clock and sets both registers, with both enables on ``oce``. With two
clocks a word of 19 to 36 bits takes two 18-bit blocks, where Yosys's mapping
takes one.

.. list-table::
   :header-rows: 1

   * - User
     - Size, blocks
     - Read stage added
   * - SDRAM buffer, block FIFO (``async_fifo`` with ``OUTPUT_REGISTER``)
     - 33 x 512, 2 (two clocks)
     - a third output slot keeps one word per memory clock, a word reaches
       the FIFO output one memory clock later
   * - decoder table, per link
     - 36 x 512, 1
     - a stage between fetch and parse, so items leave one core cycle later;
       the read address is picked between flip-flops, so
       ``table_read_data`` follows ``table_address`` four cycles later, and
       nothing reads the table while a word is written
   * - event builder, event table
     - 32 x 512, 1
     - the time stamp is read during ``SUMMARY_PUSH`` and each result one step
       earlier, so the summary keeps its ten cycles

The core registers take a register request into flip-flops on entry and wait
two cycles before they take a table word, so a core register access takes one
cycle longer and a table read two.
