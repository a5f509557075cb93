Design review
=============

The plan was reviewed before design work by reading concrete cases through
it: rates, buffer depths, clock crossings, resources and pins. A second
reading of the plan and the requirements added five cases, and specifying the
units, the bit-exact model and the protocol models found more. Each row gives
the failing case, its severity, the fix or the reason for none, and what
covers it. A row whose cover is "not yet" is open and is listed in the
README's known issues.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - A 3-count dip at t11 on pad 10 of a cluster centred on pad 11 cut pad 10
       in two, the second piece was unmatched and dropped: 57 of 819 counts
       lost and the pad centroid moved from 10.940 to 11.010. A dip on the
       peak pad gave two records.
     - high
     - Time split only at a minimum below f/16 of the smaller maximum, match
       by overlap of time extents, merge a peakless piece into the cluster it
       overlaps.
     - Model charge-conservation check on every fragment of every case;
       model unit tests (inclined tracks, shallow and deep dips on the peak
       pad); case ``peak_pad_dip`` through the finder and top-level
       testbenches.
   * - A stale sample from event N at pad 37, t606 survives about 340 pads in
       a tagged pad buffer and is read as valid in event N+1.
     - high
     - No pad buffers at all: peaks are decided on candidates (see the
       specification's design notes), so nothing stale can be read.
     - Case ``lost_last_sample`` (a pad losing its last sample between
       events) in the finder testbench against the model.
   * - Records of a 3-pad by 5-bin cluster arrive at 1.7 to 2.2 Gb/s during
       readout, twice the Ethernet average.
     - medium
     - Budget from the peak rate: writes first as whole bank-interleaved
       blocks, whole-datagram prefetch, capacity stated as one record per
       20.6 link words.
     - SDRAM buffer testbench write rate (runs/builder_ooc.md); case
       ``dense_clusters`` in the top-level testbench; the full-length rate
       runs ``capacity_full`` and ``gigabit_full`` (runs/release_rates.md).
   * - Replay keyed on the sequence number alone answers run control's
       "start run" (seq 1) with a monitor's stored read reply (seq 1).
     - low to medium
     - Key on source address, source port and sequence number; cleared at
       reset.
     - Ethernet unit testbench, the top-level ``two_hosts`` scenario and
       ``basic_clusters:requests_in_flight`` (a repeat sent before the first
       reply is answered from the store and not run).
   * - With three pad buffers, pads alternating 1,024 and one sample need
       about 2,050 cycles per pair for 1,029 words and the elastic FIFO
       overflows in the second pair.
     - high
     - Superseded: no pad buffers, each pad costs its own words in the
       time-split stage.
     - Cases ``long_short_pads`` and ``long_short_full`` at the link word rate
       in the finder testbench.
   * - A dense event at one cluster per 10 words fills the block buffers in
       about 110 us, the finder stalls and the elastic FIFO overflows 33 us
       later, costing a healthy link its framing.
     - high
     - The finder's input never waits on its output. A merge walk step that
       may finish a cluster waits for output room only while the candidate
       queue is under half full, and beyond that clusters that find the path
       full are dropped, counted and flagged. High-water truncation at 896
       entries is the last resort.
     - Link receiver testbench (truncation with a stalled reader); case
       ``dense_clusters`` in the core and top-level testbenches.
   * - With n = 5 open events and F = 5S + 1 kB, busy stays low and a sixth
       event at the record limit overruns unacknowledged data.
     - high
     - Busy when F < (n + 1 + k) S; a trigger during busy is refused and
       counted.
     - Record-transport Murphi model (seeded fault with n instead of n + 1 is
       caught); event builder testbench with acknowledges held off;
       top-level ``busy`` run on ``busy_fill`` (acknowledges held until the
       usable ring is full, triggers during busy refused and counted, every
       record delivered); ``limit_change:limit_write`` (RESERVE_WORDS follows
       a record limit written while fragments are open).
   * - Link 3 drops during event 100, its front-end queues 101 to 140, and
       after rejoin at 141 its fragment 101 is booked as 141 for the rest of
       the run.
     - high
     - The front-end's event number is compared on every fragment, older
       fragments are discarded at rejoin, a mismatch excludes the link.
     - Event-builder Murphi model (seeded fault caught); event builder
       testbench rejoin case; top-level ``basic_clusters:dead_clock`` and
       ``basic_clusters:slip`` (excluded within 10 us, rejoin at an event
       boundary, with no fragments queued at the front-end).
   * - ecpmulti chains boot addresses in list order, so a reload can load the
       golden image, and a retried reload moves one image further.
     - medium
     - Physics and calibration point at each other, the request names the
       expected running variant, the reply goes out before PROGRAMN.
     - Flash controller testbench (reload refused on a wrong key, variant or
       image, during an erase or program and while one is pending; PROGRAMN
       timing per variant); top-level runs ``basic_clusters:reload_physics``
       (reply at the host before PROGRAMN), ``basic_clusters:reload_erase``
       and the reload chain (golden, physics, calibration, physics);
       ``make flash-image`` (outside CI), whose check reads each image's
       next boot address back and fails on the image that ecpmulti chains.
   * - A repeated acknowledge that does not advance the pointer restarted the
       resend timer, so a host repeating its acknowledge stalls the resend.
     - low
     - A non-advancing acknowledge does not restart the timer.
     - Ethernet unit testbench (repeated acknowledges).
   * - A link that is alive but silent holds every event for the timeout.
     - low
     - Excluded after 8 consecutive event timeouts until it sends a valid
       event header.
     - Event builder testbench; top-level ``silent`` scenario and
       ``twelve_events:silent_rejoin`` (a front-end silent in mid-run is
       excluded at its eighth timeout, the next event closes without it,
       and it rejoins at the event after its first header).
   * - Pads of alternating high and low samples give 0.5 clusters per word,
       30 M clusters/s per finder, against a normalizer taking one cluster
       every two cycles, and the FIFO filled in 45 us.
     - high
     - The finder's input never waits on its output, so the FIFO cannot fill.
       A normalizer rate above the ring's capacity (23.3 M records/s) is
       enough, and a burst above it backs up into the candidate queue and is
       dropped at the finder output once that queue is half full, counted and
       flagged.
     - Case ``zigzag_samples`` on both links of one pair in the core and
       top-level testbenches.
   * - Six EBRs per finder hold neither tagged buffers (a 10-bit sample plus a
       tag exceeds 18 bits) nor a 165 to 250-bit candidate store.
     - high
     - No pad buffers; a capped bounding box keeps the stored entry's sums
       within fixed widths; one EBR for the decoder table.
     - Per-unit utilization from synthesis (runs/).
   * - The top shell strip (rows 0 to 9, 7,872 LUTs) holds no EBR, while the
       SDRAM and Ethernet units need 16.
     - medium to high
     - Their EBRs in row 82 or at the ends of row 22, paths pipelined.
     - Not yet: no floorplan or locked shell.
   * - With two cycles per step, a merge walk over pads of 512 candidates
       alternating with one-sample pads needs 2,050 cycles per pair against
       1,291.
     - medium
     - The walk prefetches the next stored entries into registers and takes
       one step per cycle.
     - Finder out-of-context timing (runs/finder_ooc.md) and case
       ``long_short_pads``.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - Pads of 1,000, 1,000, 1 and 1 samples make every four-buffer step pair
       a long pad with a short one: about 4,000 cycles for about 2,010 words,
       and the FIFO passes its high-water mark on a legal stream.
     - high
     - Fixed by design: no pad buffers, each pad costs its own words.
     - Cases ``pads_1000_1000_1_1`` and ``pads_1000_1000_1_1_full`` at the
       link word rate in the finder testbench.
   * - After a reset or an image swap the board's offset restarts at 0, the
       host still acknowledges 100,000, and after 0.8 ms that acknowledge
       frees about 8,300 records the host never kept.
     - high
     - Sessions: the host opens each stream with a new, higher session
       number, datagrams and acknowledges carry it, others are ignored, and
       nothing is sent after a reset until a session is opened.
     - Record-transport Murphi model (seeded faults caught); Ethernet unit
       testbench reset case; top-level ``limit_change:ack_beyond``
       (acknowledges past the send offset, ring aliases and bit 48 included,
       dropped and counted without moving a pointer).
   * - Pad charges 400, 50, 120 with a flat third pad (40, 40, 40): the third
       pad starts a peakless cluster after the first has been sent, so its
       120 counts are lost or form a false record.
     - high
     - A pad split needs a rising candidate that passes the backward peak
       test, so the flat pad continues the cluster (one record of 570).
     - Model unit test and case ``pad_split_400_50_120``.
   * - A half-word slip inside a 1,024-sample sequence on a flat baseline
       (272 to 287) keeps every word at type 01 and goes unseen for 17 us.
     - high
     - Frames of at most 64 words with a counted end of frame; a slip is seen
       within 64 words (1.07 us).
     - Top-level run ``flat_baseline:slip`` (the slip 300 words into such a
       sequence, link excluded 0.45 us later, rejoin at an event boundary);
       link receiver testbench (12 slips, lock lost 6 to 130 link clocks
       later).
   * - An image that configures but has no working Ethernet is loaded at
       every power-up, and the host can no longer reach the board.
     - high
     - The golden image loads at every power-up and a variant starts only on
       the host's command.
     - Partly. Golden program and erase refused in the flash controller
       testbench and the top-level run ``basic_clusters:flash_golden``; the
       golden image at address 0 in ``make flash-image`` (outside CI). The
       power-up load of address 0 and the fall-back to it rest on ECP5
       multi-boot and are assumed, not simulated.

Found while specifying and testing
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - Scanning a pad against the previous pad only still needs a stale-proof
       validity check, and walking the previous pad's run list costs one cycle
       per run: a pad of 512 one-sample runs followed by a one-sample pad
       needs about 1,540 cycles for 1,028 words.
     - high
     - Peaks decided on candidates, no pad buffers.
     - Finder testbench on the stress cases at the link word rate.
   * - A builder that books by its own count books a late fragment of event 0
       into event 1 after a timeout.
     - high
     - Compare the front-end's number on every fragment and move the
       expected number past a timed-out event.
     - Event-builder Murphi model (seeded fault caught).
   * - A reused session number lets old datagrams be delivered twice; a
       delayed open after a transport reset reopens the old session at offset
       0; a lost open leaves the board and the host in different sessions.
     - high
     - Higher session numbers only, kept through a transport reset; the host
       repeats its open until data of its session arrives.
     - Record-transport Murphi model.
   * - A candidate whose maximum is above threshold fails the backward test
       when it overlaps a larger neighbouring cluster by one time bin, and is
       dropped as noise at a row end or a gap: 1.4% of real cluster charge on
       the physics sample, 8.8% on the 1,000/1,000/1/1 pattern.
     - medium
     - Open. A candidate that joins the entry being built for the current pad
       halved the loss on physics in a trial.
     - runs/model_fractions.md.
   * - Under a long stall on the finder output, an event marker waiting for
       room stopped the flush while pads without stored neighbours kept
       placing candidates, so the 512-entry stored list wrapped over unread
       clusters: about 15,000 clusters lost uncounted on zigzag_full and the
       fragment never ended.
     - high
     - A pad is taken only while the list can hold all its candidates.
     - Finder testbench run with a long stall on the output, with the drop
       counter accounting for every missing cluster.
   * - A one-sample pad after a 256-candidate pad left 257 entries, the room
       check refused the pad token that would flush them, and the walk
       waited forever.
     - high
     - A pad token next to the previous pad is taken even when the room check
       fails; its candidates place nothing until the flush has drained.
     - Case ``zigzag_short_late`` in the finder testbench.
   * - Zigzag pads of 256 candidates alternating with one-sample pads late in
       time take 1.358 core cycles per link word against 1.25, because the
       short pad's walk passes every stored cluster while the split stage
       waits on the full token queue.
     - medium
     - Fixed: the token sums and probes sit in 512-deep block-RAM FIFOs, so
       the split stage runs ahead through the long pad while the walk passes
       the stored clusters. 0.999 cycles per word, paced backlog 4 words.
     - Case ``zigzag_short_late`` in the finder testbench, all modes.
   * - With WINDOW at 1,456 bytes and acknowledges held, the record sender
       measured 140 words of room, fetched them, found no whole block and
       waited for the acknowledge or write pointer to change. The
       acknowledge taken during the fetch was already in its snapshot, so
       the sender waited for good with 1,668 bytes of the last event in the
       ring and nothing outstanding to time out.
     - high
     - Fixed: the snapshot (``waiting_ack`` and ``waiting_wr_ptr`` in
       ``eth_record_sender.sv``) is taken when the room is measured, from
       the acknowledge that the outstanding count used, so an acknowledge or
       a write taken during the fetch wakes the sender. The shell placement
       was made again for it.
     - ``limit_change:ack_beyond`` and ``limit_change:ack_repeat``, which
       meets it with repeats of the acknowledged offset only; both pass at
       713219f.
