SDRAM ring buffer
=================

The buffer manager keeps the record ring in a 32-bit SDR SDRAM of 32 MB
(4 banks x 4,096 rows x 512 columns) clocked at 100 MHz. The event builder
streams whole blocks into it from the core domain, and the record sender reads
it from the eth_tx domain. Both crossings are inside ``sdram_buffer``, so the
controller and the ring pointers live in the sdram domain only.

Ring and address mapping
------------------------

The ring holds 2^23 words. The write, acknowledge and read addresses are word
pointers with a wrap bit (24 bits). A ring word address maps to the SDRAM as
follows, so that consecutive groups of eight words rotate over the four banks.

.. list-table::
   :header-rows: 1

   * - Word address bits
     - SDRAM field
   * - 2:0
     - column 2:0 (word within a burst)
   * - 4:3
     - bank
   * - 10:5
     - column 8:3
   * - 22:11
     - row

Every access is a burst of eight with auto precharge (mode register 0x033:
burst length 8, sequential, CAS latency 3). A burst that covers fewer wanted
words masks the others with DQM on writes and drops them on reads. No row is
ever left open, so the controller keeps no row state, and a refresh only waits
for the last burst's precharge.

Scheduling
----------

The controller chooses one burst at a time from state three clocks old (the
choice is pipelined, which the eight-clock burst spacing allows), in this
order: refresh when due, then a write if the block FIFO holds a whole
block and the ring has room, then a read of the current request. Writes
therefore have priority over reads, and a block is written without reads in
between once its first word goes out. The READ or WRITE follows its ACTIVATE
after tRCD (two clocks), and write data leaves with the WRITE command.

The next ACTIVATE is spaced from the previous one as below. With the bank
rotation, long writes or long reads keep the data bus busy in every cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - Clocks from ACTIVATE to ACTIVATE
     - Reason
   * - any burst after any burst
     - 8
     - eight data words per burst
   * - write after read
     - 12
     - read data (CL 3) off the bus, one idle clock, before write data
   * - same bank again
     - 13
     - tRCD + 8 data + tWR + tRP after a write (12 after a read)
   * - refresh
     - 13 after the last ACTIVATE, then tRFC before the next one
     - all banks precharged

A read request is split into bursts only while the return FIFO (512 words)
has room for every word in flight, so read data never waits on the pins.

Auto refresh is issued every 1,500 clocks (15 us), below the 15.6 us average
that 4,096 rows in 64 ms require. Initialisation waits 200 us with NOP and CKE
high, precharges all banks, gives eight auto refreshes and loads the mode
register.

Controller pipeline
-------------------

The controller decides on registers only and reaches the pins through two
more registers, so no logic lies between a decision and the pins. The start
of a burst is one LUT after registers: a burst choice flag that holds the
engine reset (``write_go``, ``read_go``) and a flag (``write_allowed``,
``read_allowed``) that holds every other term. That flag covers the
initialisation phase, the refresh or mode gap, the pending refresh, the
ACTIVATE spacing and the bank of the chosen burst, and it is loaded a clock
ahead from the next values of the flags that equal those compares. The
refresh start is registered the same way. The command, address and count
registers, and the data phase registers, each take their own copy of the
flag, so no start net loads all of them. Each decision goes into the
command register (``command``, ``command_bank``, ``command_address``,
``dq_mask``, ``dq_word``, ``dq_drive``). A relay register (``relay_*``)
copies it a clock later and the pin registers (``sd_*``) a clock after
that. Only the I/O ring's output cells load the pin registers, so they can
be placed beside the pins. Every command, address, mask and write word takes the same path, so
write data still leaves with its WRITE and the spacing at the device is the
same as in the command register. The I/O ring gives every DQ pin its own
output-enable register, loaded from ``sd_dq_oe`` on the capture clock.

The relay is there because of the pin row. The command pins are in bank 0
at the left end of the top edge, the data pins in bank 1 at the right end,
and the mask pins between them. With a single pin register, placement pulled
the command register and the logic in front of it toward the command pins
while the write data stayed with the data pins, so paths with logic in them
ran along the row. With the relay, every path between the controller and a
pin is a chain of register-to-register wires with no logic, and a relay
placed between its neighbours halves the longest wire of its chain. Read
data passes a relay of its own (``read_relay``) before ``read_word``.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock edge
   * - burst start decided, command register loaded
     - 0
   * - relay registers (``relay_*``) loaded
     - 1
   * - pin registers (``sd_*``) loaded
     - 2
   * - word 0 of a READ on ``sd_dq_in``
     - 2 + ``READ_LATENCY``
   * - word registered in ``read_relay``
     - 3 + ``READ_LATENCY``
   * - word registered in ``read_word``
     - 4 + ``READ_LATENCY``
   * - word written into the return FIFO
     - 5 + ``READ_LATENCY``

``READ_LATENCY`` (parameter, default 5) counts from the READ on ``sd_*`` to
word 0 on ``sd_dq_in``. The default fits an I/O ring that captures DQ on the
read-capture clock and retimes it once into the sdram clock (CAS latency 3,
capture, retiming). The top level sets 7 for its own capture path, which the
clock document derives. The capture schedule adds the four registers of the
buffer itself (``RETURN_DELAY`` is ``READ_LATENCY + 4``), so the parameter
does not change with them.

Write data is taken from the block FIFO by a registered mask of the wanted
words, loaded with the ACTIVATE. The FIFO is popped a clock before the word
is due in ``dq_word``, and its output slot multiplexer ends on
``staged_word``, which copies into ``dq_word`` with no logic between. The
block FIFO can therefore be placed away from the data pins without a path
that carries logic along the row. The pop itself reads one register
(``data_wanted``, equal to the current bit of the mask during the data
phase) and the FIFO's ``rvalid``. The end of a block is published a clock
after its last word is popped, which is a clock before that word reaches
``dq_word``, and many clocks before a read of it can start. The
acknowledge check takes two register stages and is skipped for two clocks
after each update, so it is never applied against a pointer it did not see.

The two engines take registered copies of the core-side and eth_tx-side
resets (``reset_copy``). They assert with the synchronizer outputs and
release a clock later, which keeps the synchronizer outputs and the FIFO
read-side resets that synthesis merges with them out of the decision logic.

Initialisation commands pass one more register (``init_command``) than
burst commands. The mode register wait is therefore counted from the phase
change with one clock added, and the device sees at least three clocks from
MODE REGISTER SET to the next command (tMRD is two).

Placed and routed alone at 133 MHz with its register window, the buffer
reaches 148 to 156 MHz in its sdram domain on six seeds (7803b00). Its
longest paths are the block FIFO's EBR output into its slot registers and
the burst choice (the words of the next write burst into the next write
address), both inside the unit.

Assumed SDRAM timing
--------------------

These figures are assumed for a common 8M x 32 SDR part at 100 MHz, CAS
latency 3. They must be checked against the data sheet of the part fitted.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Assumed
     - Clocks used at 10 ns
   * - tRCD
     - 18 ns
     - 2
   * - tRP
     - 18 ns
     - 2
   * - tRAS (min)
     - 42 ns
     - met by 11 (write) and 10 (read) before auto precharge
   * - tRC
     - 60 ns
     - met by 8
   * - tRRD
     - 12 ns
     - met by 8
   * - tWR
     - 2 clocks
     - 2
   * - tRFC
     - 60 ns
     - 6
   * - tMRD
     - 2 clocks
     - 2
   * - refresh
     - 4,096 rows per 64 ms
     - every 1,500 clocks
   * - power-up wait
     - 100 us
     - 200 us

Ring pointers and free space
----------------------------

Words cross from the core through a 512-word FIFO that publishes them only at
a block's last word, so the controller never starts a block it cannot finish.
The write pointer given to the sender (``wr_ptr``) moves only at block ends.
The acknowledge pointer from the sender is taken only if it lies between the
current acknowledge pointer and the write pointer. After a reset of either
side it is also ignored until the sender offers exactly the pointer the
buffer keeps. A restarted sender takes that value from ``ack_held``, and
until then it offers its reset value, which lies inside the written part of
the ring whenever that part runs past word 0.

A write burst is started only if at least eight words of room remain before
the free pointer, so unacknowledged words are never overwritten (up to seven
words at the end of the room may wait for the next acknowledge). The free
pointer follows every accepted acknowledge except one that the sender flags
with ``ack_ahead``. Such an acknowledge lies past the sender's send pointer,
and a fill that the sender started before it may still read the words it
acknowledges. The buffer therefore takes it as its acknowledge pointer at
once and moves the free pointer up to it only when the flag falls, which the
sender does at the go-back or open that follows. The free space
``F = 2^23 - (write - free)`` goes to the builder as ``free_words``.

Pointers jump by whole blocks and acknowledges, so they cross by
request/acknowledge handshake (``value_handshake``) rather than as Gray code.
Each crossing restarts after a reset of either side and always delivers a
value that was held stable while it was sampled.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Synchronizer
   * - blk_data, blk_last
     - core to sdram
     - async_fifo with frame commit, 512 x 33
   * - rd_req_addr, rd_req_len
     - eth_tx to sdram
     - async_fifo, 16 x 33
   * - rd_data
     - sdram to eth_tx
     - async_fifo, 512 x 32
   * - wr_ptr, ack_held
     - sdram to eth_tx
     - value_handshake
   * - ring_ready
     - sdram to eth_tx
     - reset_sync on the sdram reset
   * - ack_ptr with ack_ahead
     - eth_tx to sdram
     - value_handshake, one for both
   * - free_words
     - sdram to core
     - value_handshake
   * - core and eth_tx resets
     - to sdram
     - reset_sync on the combined reset
   * - reserve_busy
     - core to sdram
     - sync_bits
   * - refused_reserve_toggle
     - control to sdram
     - sync_bits and edge detection
   * - register requests and replies
     - control to sdram and back
     - register_crossing, in the control unit

Three ports follow the contract ports, all in the eth_tx domain:

.. list-table::
   :header-rows: 1

   * - Port
     - Content
   * - ``ack_ahead`` (in)
     - High while ``ack_ptr`` lies past the sender's send pointer. The
       acknowledge pointer takes such a pointer, the free pointer does not.
   * - ``ack_held[23:0]``
     - The acknowledge pointer as the buffer keeps it (word pointer with the
       wrap bit). It follows every accepted acknowledge within a few clocks,
       flagged ones included. It reads 0 while either domain is in reset and
       for about ten eth_tx clocks after the release, and then carries the
       kept value again.
   * - ``ring_ready``
     - Low from the assertion of the sdram reset until three eth_tx clocks
       after its release, so the sender sees it low for at least two clocks
       after every ring reset. ``wr_ptr`` and ``ack_held`` are already 0 when
       it rises. An eth_tx reset alone does not lower it.

Resets of one domain
--------------------

* Core reset: the block FIFO is emptied on both sides and blocks not yet
  written are lost. If a block was being written, the write pointer falls
  back to the end of the last whole block, so the next block overwrites the
  partial one and the sender never sees it.
* eth_tx reset: the request and return FIFOs are emptied and the read in
  progress is dropped. The ring, its pointers and the acknowledge pointer are
  kept, and ``ack_held`` returns with the kept value after the release. An
  acknowledge that was still crossing when the reset arrived is lost, so
  ``ack_held`` can lie behind the sender's last acknowledge. The sender must
  restart its acknowledge and send pointers from ``ack_held``, and no
  acknowledge is taken until it offers that value. The reset drops every
  read that could still fetch the words a flagged acknowledge held back, so
  the free pointer moves up to the kept pointer at once.
* sdram reset: the controller initialises the SDRAM again and the ring
  restarts empty at word 0. Write, acknowledge and free pointers return to
  0 together, and the rest of a block that was entering from the core is
  dropped up to its last word. The sender sees ``ring_ready`` low with
  ``wr_ptr`` and ``ack_held`` at 0, closes the session and takes 0 as its
  send and acknowledge pointer. Its old acknowledge pointer is ignored until
  then.

No port accepts a transfer while the logic behind it is in reset.

Register window
---------------

The window (``buffer_registers``) sits beside the controller on the memory
clock. Every signal it takes from the controller (``phase_ready``,
``write_published``, ``ack_pointer``, the request taken from the request
FIFO, the block end in ``popped`` and ``popped_last``, and the wait
condition) enters a register of the window first. The controller therefore
sees one more load on each of these nets and no new logic, and the window
drives nothing back. The block FIFO's read side is not tapped. The decode
is registered as one-hot selects, and the read multiplexer is an AND-OR of
window registers into ``reg_rdata``. The two extra clocks this costs are
nothing against the 4,096 control clocks that the control side waits.

The event builder's ``reserve_busy`` (core domain) and the control unit's
``refused_reserve_toggle`` (control domain) pass a two-stage ``sync_bits``
each. The toggle changes at most once per trigger, far below the memory
clock, so every change is seen. BUSY_TIME and WAIT_TIME count clocks with
their condition in a 7-bit prescaler and step once per 100 clocks.

.. include:: buffer_registers.rst
   :start-after: .. register-table

Busy reserve and builder registers
----------------------------------

The event builder compares ``free_words`` with ``(n + 1 + k) S + B``, where
``S = 8 (3 L + 2 ceil(L / 64)) + 10``, n is the number of open events and k
the busy reserve register. B (9,216 words) covers the block buffers and FIFOs
between the builder input and the ring, which ``free_words`` does not see.
The product is formed by shift and add over ten clocks. Busy is also asserted
when the builder's table of 32 open events could overflow.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
   * - 0x001800
     - record limit L (1 to 16,320, values outside are clamped)
     - read/write
     - 1,024
   * - 0x001801
     - event timeout, microseconds
     - read/write
     - 20,000
   * - 0x001802
     - rejoin time, microseconds
     - read/write
     - 100
   * - 0x001803
     - busy reserve k
     - read/write
     - 2
   * - 0x001804
     - bits 9:4 event slots in use, bit 3 reserve busy
     - read
     - 0
   * - 0x001805
     - reserve words
     - read
     -
   * - 0x001806, 0x001807
     - oldest open event, next event
     - read
     - 0
   * - 0x001808 to 0x00180F
     - link state: 31:28 consecutive timeouts, 25:24 mode (0 included,
       1 excluded by the link monitor, 2 excluded by timeouts or mismatch),
       23:0 expected event
     - read
     - 0
   * - 0x001810 to 0x001818
     - counters: records written, records over the limit, blocks, summaries,
       fragments discarded, mismatches, timeouts, exclusions, trigger errors
     - read
     - 0

Other offsets in the window and writes to read-only registers answer with
``reg_error``.

Measured rates
--------------

The testbench in ``tb/sdram`` runs the buffer against the behavioural SDRAM
model with its timing checks. ``tb/sdram/run.sh`` prints the rates.

.. list-table::
   :header-rows: 1

   * - Case
     - Writes
     - Reads
   * - core at 75 MHz streaming blocks, sender reading
     - 2.40 Gb/s
     - 0.61 Gb/s
   * - core at 200 MHz (input faster than the SDRAM), sender reading
     - 3.18 Gb/s
     - 0.00 Gb/s
   * - reads alone
     - 0
     - 3.0 Gb/s

Writes sustain 3.18 Gb/s, 99% of the 3.2 Gb/s raw rate and above the
2.24 Gb/s that the specification's capacity needs during readout. The core
side, at one word per 75 MHz clock, limits them to 2.40 Gb/s in the system.
Reads get what writes leave, so during a readout burst at full rate they stall
until the burst ends.

At the top level, with eight links at 60 M words/s (``tb/top/rates.sh``),
the buffer moves useful words in 97% of the memory clocks in which it has
work, 3.1 Gb/s against the 2.24 Gb/s that 70% would give. The loss is
refresh, write-after-read turnarounds and partly masked bursts. Reads there
are 1.87 times the words the record sender transmits, because it fetches a
whole datagram of 364 words and sends only the whole blocks that fit
(``runs/release_rates.md``).
