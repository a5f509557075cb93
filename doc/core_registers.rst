Core registers
==============

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x001000
     - PEAK_THRESHOLD
     - rw
     - 9:0
     - 20
     - finder peak threshold, 0 to 1023
   * - 0x001001
     - SPLIT_FRACTION
     - rw
     - 4:0
     - 8
     - finder split fraction in sixteenths, 0 to 16
   * - 0x001002
     - HIST_SHIFT
     - rw
     - 4:0
     - 6
     - histogram bin is ``min(15, Q >> HIST_SHIFT)``, 0 to 18
   * - 0x001010
     - TABLE_ADDRESS
     - rw
     - 11:9 link, 8:0 channel
     - 0
     - decoder table entry for the two data registers
   * - 0x001011
     - TABLE_DATA_LOW
     - rw
     - 31:0
     - 0
     - entry bits 31:0. A write is held until TABLE_DATA_HIGH is written.
   * - 0x001012
     - TABLE_DATA_HIGH
     - rw
     - 3:0
     - 0
     - entry bits 35:32. A write stores the entry and steps the channel.
   * - 0x001100 + 4k
     - CLUSTERS_OUT k
     - r
     - 31:0
     - 0
     - clusters sent by finder k
   * - 0x001101 + 4k
     - CLUSTERS_DROPPED k
     - r
     - 31:0
     - 0
     - clusters dropped at the output queue of finder k
   * - 0x001102 + 4k
     - NOISE_CLUSTERS k
     - r
     - 31:0
     - 0
     - peakless clusters dropped as noise by finder k
   * - 0x001103 + 4k
     - FORMAT_ERRORS k
     - r
     - 15:0
     - 0
     - format errors seen by decoder k
   * - 0x008000
     - HIST_ADDRESS
     - rw
     - 15:13 link, 12:4 channel, 3:0 bin
     - 0
     - histogram counter for HIST_DATA (calibration)
   * - 0x008001
     - HIST_DATA
     - r
     - 12:0
     - 0
     - counter at HIST_ADDRESS, which then steps to the next counter (calibration)
   * - 0x008002
     - HIST_CLEAR
     - rw
     - 7:0
     - 0
     - write one bit per link to clear its histogram. A read gives the links still clearing (calibration)

The core window (0x001000 to 0x0017FF) sits in the core clock domain and is
reached through the control unit's register crossing. Each request gets
exactly one acknowledge, three core cycles after the request for every
register except two. A read of TABLE_DATA_LOW or TABLE_DATA_HIGH is
acknowledged six cycles after the request, because the decoders show a table
word four cycles after its address, and HIST_DATA waits for its histogram
read.

Access rules
------------

* An address in the window that is not listed, a write to a read-only
  register and a write whose value does not fit the register's range are
  answered with ``reg_error`` and change nothing.
* In the physics image every address from 0x008000 to 0x00FFFF answers with
  ``reg_error``.
* The counters start from zero at the core reset and are not cleared by
  reading. The three cluster counters wrap at 2^32, the format-error
  counter stops at 65,535.

Decoder tables
--------------

A table is loaded with one write of TABLE_ADDRESS and then two writes per
entry, low word first. The write of TABLE_DATA_HIGH stores the 36-bit entry
``{pedestal[9:0], gain[11:0], row[5:0], pad[7:0]}`` in the table of the
addressed link and steps the channel, so 512 entries follow each other
without further address writes. The channel wraps from 511 to 0 within the
same link. A read of TABLE_DATA_LOW or TABLE_DATA_HIGH returns the stored
entry at TABLE_ADDRESS, not the held low word.

A table written while data is flowing takes effect from the next pad header
of that channel.

Histograms
----------

Each link has 512 channels of 16 counters that saturate at 8,191. A whole
histogram set is read by writing HIST_ADDRESS once and reading HIST_DATA
65,536 times, link by link, channel by channel and bin by bin. A read taken
while clusters are being counted returns the counter either before or after
the concurrent increment.

A core reset clears every histogram, and so does a write to HIST_CLEAR for
the links it names. The clear takes 4,096 core cycles per link and runs
beside cluster counting. A row is cleared at one instant, so a cluster is
counted if it reaches its row after that row was cleared and is lost
otherwise. HIST_CLEAR reads nonzero until the last row is done.
