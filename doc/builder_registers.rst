Event builder registers
=======================

.. register-table

The event builder answers its own window, 0x001800 to 0x0018FF, in the core
clock domain. The control unit reaches it through the same register crossing
as the core window and picks the builder by address. The builder registers
every request on entry and acknowledges it three core cycles after the request.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 14 10 32

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x001800
     - RECORD_LIMIT
     - rw
     - 14:0
     - 1,024
     - records a fragment may write (L). A write of 0 stores 1 and a write
       above 16,320 stores 16,320.
   * - 0x001801
     - EVENT_TIMEOUT
     - rw
     - 15:0
     - 20,000
     - microseconds from the event's entry in the builder after which a link
       that has not closed the event is closed as timed out
   * - 0x001802
     - REJOIN_TIME
     - rw
     - 15:0
     - 100
     - microseconds a link must stay included before it rejoins
   * - 0x001803
     - BUSY_RESERVE
     - rw
     - 7:0
     - 2
     - k, triggers that can arrive within the busy latency
   * - 0x001804
     - EVENT_STATUS
     - r
     - 9:3
     - 0x8
     - 9:4 event slots in use (open events, a summary being written and a
       trigger being entered), 3 reserve busy
   * - 0x001805
     - RESERVE_WORDS
     - r
     - 28:0
     - all ones
     - ring words the builder needs free, ``(n + 1 + k) S + 9,216``.
       With the defaults and no open event it reads 83,742.
   * - 0x001806
     - OLDEST_EVENT
     - r
     - 23:0
     - 0
     - oldest event not yet summarized
   * - 0x001807
     - BUILDER_NEXT_EVENT
     - r
     - 23:0
     - 0
     - number after the newest open event. The builder is idle when it equals
       OLDEST_EVENT.
   * - 0x001808 + k
     - LINK_STATE k
     - r
     - 31:0
     - 0
     - 31:28 consecutive timeouts (0 again once the eighth excludes the
       link), 25:24 mode (0 included, 1 excluded by the link monitor, 2
       excluded by timeouts or an event number mismatch), 23:0 event number
       expected next
   * - 0x001810
     - RECORDS_WRITTEN
     - r
     - 31:0
     - 0
     - records queued for the ring
   * - 0x001811
     - RECORDS_OVER_LIMIT
     - r
     - 31:0
     - 0
     - records dropped past the record limit
   * - 0x001812
     - BLOCKS_WRITTEN
     - r
     - 31:0
     - 0
     - record blocks queued for the ring
   * - 0x001813
     - SUMMARIES_WRITTEN
     - r
     - 31:0
     - 0
     - event summaries queued for the ring
   * - 0x001814
     - FRAGMENTS_DISCARDED
     - r
     - 31:0
     - 0
     - fragment starts that were not booked (below the expected number, link
       excluded, no open event, or a start inside an open fragment)
   * - 0x001815
     - MISMATCHES
     - r
     - 31:0
     - 0
     - fragments whose event number was above the expected one
   * - 0x001816
     - TIMEOUTS
     - r
     - 31:0
     - 0
     - link fragments closed by the event timeout
   * - 0x001817
     - BUILDER_EXCLUSIONS
     - r
     - 31:0
     - 0
     - exclusions by the link monitor, by 8 consecutive timeouts and by
       mismatches, all links together. When the core leaves reset, each link
       that the monitor does not include is excluded and counted once, so
       after power-up it reads up to 8.
   * - 0x001818
     - TRIGGER_ERRORS
     - r
     - 31:0
     - 0
     - trigger records dropped because the trigger queue was full, the event
       table was full, or the number did not follow the open events

Access rules:

* An offset above 0x18 and a write to a read-only register answer with
  ``reg_error`` and change nothing.
* Writes are not range-checked apart from RECORD_LIMIT. Bits above a
  register's width are ignored.
* The counters wrap at 2^32 and clear only at a core reset. Every
  register returns to its reset value at a core reset.
* RESERVE_WORDS is recomputed every 11 core cycles and reserve busy is
  compared every cycle. Reserve busy is set when ``free_words`` is below
  RESERVE_WORDS or when the slots in use plus 1 + k exceed 32.
* After a reset RESERVE_WORDS reads all ones for 11 cycles and then 9,216
  for 11 more, because the first round starts with a factor of zero.

When a write takes effect:

* RECORD_LIMIT is copied into each link at its next fragment start. A fragment
  already open keeps the limit it started with, but RESERVE_WORDS uses the new
  value from its next computation.
* EVENT_TIMEOUT is compared with the age of each link's expected event by a
  scan that visits one link per core cycle, so a lower value can time out
  open events a few cycles after the write.
* REJOIN_TIME is loaded into a link's rejoin count while the link is
  excluded. A link that is already counting down keeps its count.
* BUSY_RESERVE enters the next reserve computation.
