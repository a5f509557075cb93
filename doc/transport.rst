Ethernet transport
==================

The Ethernet unit (``rtl/eth/ethernet_unit.sv``) connects the board to the
readout PC over gigabit RGMII. It answers ARP for the board address, carries
the record stream from the SDRAM ring in UDP datagrams and runs register
requests on the control-domain register bus. The formats and rules below are
those of the specification's "Record transport" and "Register access"
sections, made concrete where the specification leaves a choice open.

Structure
---------

We split the unit by clock domain:

* eth_rx (PHY RXC): the receive MAC strips preamble and SFD, checks the FCS,
  RX_ER and the length (64 to 1,536 bytes) and writes each frame into a
  2,048-byte receive FIFO. A frame is committed only when it is good, so the
  eth_tx side sees whole, checked frames.
* eth_tx: the parser reads one frame at a time and checks Ethernet, ARP,
  IPv4 and UDP. It hands ARP requests to the frame builder, acknowledges and
  session opens to the record sender, and register requests to the request
  engine. The record sender reads the ring, the frame builder assembles ARP
  replies, register replies and record datagrams, and the transmit MAC adds
  preamble, padding, FCS and the inter-frame gap.
* control: the bus master port for register requests and the slave port of
  the unit's own register window. Both cross into eth_tx through a
  request/acknowledge handshake. The power-up reset (``session_rst_n``) is
  brought into eth_tx for the last accepted session number only.

The transmit order is ARP reply, register reply, record datagram. Only one
frame is built at a time. The frame builder selects each header byte from the
frame fields by its position in the UDP header and registers it a byte
ahead. An ARP reply maps its positions onto the UDP positions that hold the
same field or constant, so it needs no selection logic of its own.

The IP header checksum is summed from the header fields as a tree of
two-operand additions, folded twice, in the five cycles after a frame is
chosen. The next frame is chosen two cycles after the last byte of the
previous one has entered the MAC's staging FIFO, and its first byte reaches
the MAC while the MAC still sends the bytes held in that FIFO, the FCS and
the inter-frame gap. The MAC starts a waiting frame in the cycle that ends
the gap, so back-to-back datagrams leave the port 12 byte times apart, which
is 96 bit times, the minimum of IEEE 802.3.

An ARP or register reply is addressed from the parser's sender fields. The
parser takes no new frame while such a reply is pending, and these fields
have no reset, so a receive reset does not change a pending reply's
destination.

Ports added to the unit's contract:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Domain
     - Meaning
   * - ``session_rst_n``
     - in
     - asynchronous, power-up
     - clears the last accepted session number (the control-domain reset)
   * - ``ack_ahead``
     - out
     - eth_tx
     - ``ack_ptr`` lies past the send pointer, so the ring must not free its
       words yet
   * - ``ack_held[23:0]``
     - in
     - eth_tx
     - the ring's own acknowledge pointer as the buffer manager keeps it
   * - ``ring_ready``
     - in
     - falls asynchronously, rises on eth_tx
     - low from every sdram reset until the ring is back, passed through
       ``sync_bits`` in the unit

Frames accepted
~~~~~~~~~~~~~~~

A received frame is used when all of these hold, and is otherwise dropped and
counted as ignored:

* the destination MAC is the board's or broadcast;
* ARP: Ethernet/IPv4 request (hardware type 1, protocol 0x0800, lengths 6
  and 4, operation 1) whose target is the board IP;
* IPv4: version 4 with a 20-byte header (no options), no fragment, protocol
  UDP, destination the board IP, a correct header checksum and a total
  length of 28 to 1,500 bytes that fits the frame;
* UDP: length equal to the IP payload, checksum 0 or correct.

ICMP echo, VLAN tags, IP options and fragments are not supported. The board
never sends ARP requests. Replies and records go to the MAC, IP and port that
the request or the session open came from.

Record datagrams
----------------

A datagram carries whole blocks of the ring (record blocks and event
summaries, as in the specification's "Blocks" and "Event summary" sections)
after a 16-byte header, at most 1,456 bytes of blocks. It is sent from the
board's record port to the port the session was opened from, with UDP
checksum 0.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - magic 0x5450
   * - 2
     - type 0x01
   * - 3
     - flags: bit 0 resend (the datagram lies below the highest offset
       already sent in this session)
   * - 4 to 7
     - session number
   * - 8 to 15
     - stream offset of the first block byte, bytes 8 and 9 always zero
   * - 16 onwards
     - ring words, most significant byte first

The sender parses the block headers while it reads the ring (a record block
is 2 + 3 x count words, a summary 10 words) and ends the datagram at the last
block that fits and is complete below the write pointer. A header of an
unknown type, or a record block with a count above 64, is counted as a ring
format error and passed on as a one- or two-word block so the stream keeps
moving.

Each datagram is planned as the words from the send pointer up to the
nearest of the write pointer, the window and 364 words. The words of the
block that does not fit are already in the prefetch buffer when the datagram
is closed. They stay there as the start of the next datagram, and only the
words past them are fetched for it, so without a loss every ring word is
read once. The carried words are always part of one block, at most 193
words. With blocks of 64 records (194 words) a datagram carries one of them
and at most a summary, and the next block, up to 170 words of it, is carried.
A go-back or a session open drops the carried words with the prepared
datagrams.

The prefetch buffer holds 1,024 words, filled in order as a ring. Four
slots describe the datagram on the wire and those prepared behind it, and
the words fetched for the next datagram follow the last one. A fill starts
when a slot is free and the buffer from the first word in use to the fill
position spans less than 660 words, so the buffer in use never exceeds
1,023 words. While a datagram is on the wire, its first word in use is the
frame builder's read address, which only moves forward during a fill.
Otherwise it is the start of the oldest slot. A fill behind a long datagram
can therefore start while that datagram is being sent.
With full blocks the sender thus prepares up to three datagrams ahead of the
wire, which covers fetches that SDRAM writes hold back for longer than one
frame. A fill that finds no whole block beyond the carried words waits until
the write pointer or the acknowledge pointer moves. Only such an empty fill
waits. A fill that fetches words ends the wait, so a backlog is prepared
ahead of the wire without any pointer change. After a go-back or an open under a datagram on the wire, the fill
restarts 512 words from that datagram's start. A datagram is complete in the
buffer before its frame starts, so SDRAM write priority never underruns a
frame.

Host messages
-------------

The host sends 16-byte messages to the board's record port in the datagram
header layout:

.. list-table::
   :header-rows: 1

   * - Type
     - Meaning
     - Board action
   * - 0x02
     - acknowledge: the host holds every byte below the offset
     - taken when the session matches, a session is open, the offset is a
       multiple of 4 and lies in the range of the specification's "Record
       transport" section, otherwise dropped and counted
   * - 0x03
     - session open with a new session number
     - taken when the number is higher than the last number accepted,
       otherwise refused and counted

A session open sets the stream offset 0 at the current acknowledge pointer,
moves the send pointer there and starts sending. The last accepted number is
kept through eth_tx, eth_rx and sdram resets and returns to 0 only at
power-up, so a delayed or repeated open of an earlier session is refused
after a transport reset. After any reset no session is open, and nothing is
sent until the host opens one.

While no session is open, the sender's acknowledge and send pointers follow
``ack_held``, the acknowledge pointer that the buffer manager keeps in the
sdram domain. A session opened after an eth_tx reset therefore starts at the
kept pointer, resends what the host has not acknowledged and never offers
freed words. The buffer's crossing needs about ten eth_tx cycles to deliver
the kept value after a reset, so an open is applied no earlier than 64 eth_tx
cycles after the reset (a frame takes longer than that to be received).

A ring reset under an open session lowers ``ring_ready``. The sender then
closes the session, stops any read in flight and drops its prepared
datagrams, and its pointers follow the emptied ring to word 0.

The rules a host must follow:

* acknowledge and set the resend timeout as the specification's "Record
  transport" section requires;
* open every session with a number higher than any used on this board
  since power-up, so acknowledges of an earlier session cannot free data of
  the new one, and repeat the open until the first datagram of the session
  arrives;
* keep the window (below) at 1,456 bytes or more.

Resend and window
~~~~~~~~~~~~~~~~~

The resend timer counts microseconds while data is outstanding. It restarts
when an acknowledge advances the acknowledge offset and at each go-back.
When it reaches the resend timeout the sender drops the datagrams it has
prepared but not started, waits for the frame on the wire to end and goes
back to the acknowledge pointer (go-back-N). An acknowledge that arrives
during that wait is judged against the offsets before the go-back, and if it
is taken the go-back starts from it. The datagrams that follow carry the
resend flag until they pass the highest offset sent before.

An acknowledge past the send offset drops the prepared datagrams in the same
way, without counting a timeout, and sending restarts from it once the frame
on the wire has ended. ``ack_ptr`` takes it at once. ``ack_ahead`` stays
high until the go-back or an open, and the ring frees none of the
acknowledged words meanwhile ("Ring pointers and free space" in
``doc/sdram.rst``).

The sender starts a datagram only while the bytes between the acknowledge
offset and the end of that datagram stay within the window.

Register requests
-----------------

A request arrives on the board's register port:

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
     - operation: 0x01 read, 0x02 write; in the reply bit 7 is set on error
   * - 9 + 8i to 11 + 8i
     - register address (word address)
   * - 12 + 8i to 15 + 8i
     - write data, or read data in the reply

A request must be exactly 8 + 8 x count bytes long. The operations run in
order, one bus access at a time, on the control-domain master port. A write
is answered with its write data. An unknown operation code is not run and is
answered with bit 7 set and data 0. An operation whose bus access cannot
complete because the control or eth_tx domain is in reset is answered with
bit 7 set, and the request is still answered.

The board keeps the last reply of four sources, a source being the IP
address and UDP port a request came from. Each source owns 128 words of the
reply cache block RAM, which also hold the source's address and port (words
127 and 126) next to the reply header and sequence number (words 0 and 1).
A lookup reads the four entries one word per cycle, about 20 cycles in all. A request from a stored source
with the stored sequence number is answered from the cache and not run. Any
other request is run, and its reply replaces that source's entry, or takes
a free entry, or the oldest-assigned entry in turn. The cache is cleared by an
eth_tx reset. Two hosts, or two ports of one host, that use the same sequence
number each have their own request run. Note that a reply with errors is
cached too, so a retry of a failed request needs a new sequence number.

While a request runs or its reply waits for the wire, the parser does not
start the next received frame, so acknowledges wait in the receive FIFO
behind it. A full request takes about 32 bus accesses of under 20 control
cycles each.

Register window
---------------

The unit's window is 0x000300 to 0x0003FF. Every register reads back. A
write to a read-only or unused address, and any access while the eth_tx side
stays in reset for 64 control cycles, answers ``reg_error``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
   * - 0x000300
     - board MAC, bits 47:32 in bits 15:0
     - read/write
     - 0x0200
   * - 0x000301
     - board MAC, bits 31:0
     - read/write
     - 0x00545043
   * - 0x000302
     - board IP
     - read/write
     - 0xC0A80114 (192.168.1.20)
   * - 0x000303
     - record port
     - read/write
     - 31000
   * - 0x000304
     - register port
     - read/write
     - 31001
   * - 0x000305
     - resend timeout, microseconds
     - read/write
     - 2000
   * - 0x000306
     - window, bytes (bits 23:0, used in whole words)
     - read/write
     - 262144
   * - 0x000308
     - last accepted session number, kept until power-up
     - read
     - 0
   * - 0x000309
     - bit 0: session open
     - read
     - 0
   * - 0x00030A
     - acknowledge pointer (ring word, with wrap bit)
     - read
     - 0
   * - 0x00030B
     - send pointer
     - read
     - 0
   * - 0x00030C
     - write pointer as seen by the sender
     - read
     -
   * - 0x00030D
     - session host IP
     - read
     - 0
   * - 0x00030E
     - session host UDP port
     - read
     - 0
   * - 0x000310 to 0x00031F
     - counters (below)
     - read
     - 0

The configuration registers live in the eth_tx domain and take effect on the
next frame. The counters are 32 bits, saturate and clear on an eth_tx reset.
They are kept in a distributed RAM that a scanner updates, so a read can lag
an event by up to 18 eth_tx cycles:

.. list-table::
   :header-rows: 1

   * - Address
     - Counts
   * - 0x000310
     - received frames used
   * - 0x000311
     - received frames ignored
   * - 0x000312
     - received frames with a bad FCS, RX_ER or length
   * - 0x000313
     - received frames lost to a full receive FIFO
   * - 0x000314
     - ARP replies
   * - 0x000315
     - register requests run
   * - 0x000316
     - register requests answered from the cache
   * - 0x000317
     - record datagrams sent
   * - 0x000318
     - acknowledges taken
   * - 0x000319
     - acknowledges dropped
   * - 0x00031A
     - sessions opened
   * - 0x00031B
     - session opens refused
   * - 0x00031C
     - resend timeouts
   * - 0x00031D
     - record datagrams resent
   * - 0x00031E
     - ring format errors
   * - 0x00031F
     - transmit underruns (never expected)

Resets
------

Each domain's reset acts on its own part and on the crossings it shares:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - eth_rx alone
     - the frame being received is lost, and the receive FIFO and the parser
       restart, which also drops frames already queued. Frames that start
       after the release are received normally.
   * - eth_tx alone
     - the frame on the wire is cut short, configuration returns to its
       reset values, the session closes, the replay cache and the counters
       clear, and ``ack_ptr`` takes the ring's kept value. The last accepted
       session number is kept. A register access waits for the crossing and
       gets an error if it stays down.
   * - sdram alone
     - ``ring_ready`` falls and the sender closes the session. The host
       opens a new one, which starts at ring word 0.
   * - control alone
     - the register window crossing and the bus master restart. A running
       request gets errors for the operations that could not complete and
       is still answered. Records keep flowing.

Note that ``ack_ptr`` leaves the unit at 0 for the first cycles after an
eth_tx reset. The buffer manager ignores acknowledges after a reset of
either side until the sender offers the kept pointer, which it does as soon
as ``ack_held`` has arrived.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Synchronizer
   * - eth_rx
     - eth_tx
     - received frames (9-bit entries)
     - ``async_fifo`` with frame commit
   * - eth_rx
     - eth_tx
     - bad-frame and overflow events
     - ``pulse_sync``
   * - eth_rx and eth_tx resets
     - eth_tx
     - parser reset
     - ``reset_sync``
   * - control (power-up reset)
     - eth_tx
     - reset of the last accepted session number
     - ``reset_sync``
   * - sdram
     - eth_tx
     - ``ack_held`` and ``wr_ptr``
     - ``value_handshake`` inside the buffer manager
   * - sdram reset
     - eth_tx
     - ``ring_ready``
     - ``reset_sync`` inside the buffer manager, then ``sync_bits``
   * - eth_tx
     - control
     - register request operation and its answer
     - request/acknowledge handshake (``eth_handshake``)
   * - control
     - eth_tx
     - register window access and its answer
     - request/acknowledge handshake (``eth_handshake``)

Each handshake restarts on both sides when either domain is reset, so a stale
toggle is never taken for a new request. Its data words are held by the
sending side and sampled only after the toggle has passed two flip-flops.

Verification
------------

``tb/eth/run.sh`` builds the unit testbench in Verilator and exits non-zero
on any failed check. The testbench has its own RGMII host, a behavioural ring
in place of the buffer manager's read side (random request acceptance, a
latency of 24 cycles, random gaps in the read data and blocks published in two
steps), and a control-bus responder with random latency. It covers:

* ARP for the board address, no reply for another address or a bad FCS;
* register requests, including two hosts with the same sequence number, a
  repeated request answered from the cache, a wrong UDP checksum, an unknown
  operation and a request of 32 operations;
* no records before a session is opened, record datagrams checked word by
  word against the ring and block by block for whole blocks, and the
  acknowledge pointer;
* a lost datagram with non-advancing acknowledges repeated after every later
  datagram, where go-back-N must follow the last advancing acknowledge
  within the timeout plus 50 us;
* the window, duplicated, reordered, unaligned, out-of-range and wrong-session
  acknowledges with the taken and dropped counters, and an open with the
  current session number;
* an eth_rx reset in the middle of a request with a frame starting in the
  first cycle after it, a control reset in the middle of a 32-operation
  request with a register access in the first cycle after it, and an eth_tx
  reset in the middle of a datagram with a register access and an ARP request
  in the first cycle after it;
* after that eth_tx reset: acknowledge and send pointers equal to the ring's
  kept, non-zero pointer, an old-session acknowledge that frees nothing, two
  opens with the last accepted and a lower number refused (counter and no
  datagram), the kept session number read back, and a new session whose
  offset 0 is the kept ring word, checked word by word;
* a ring reset under an open session (``ring_ready`` low for 20 cycles, ring
  pointers to 0, reads in flight dropped): no records until a new open,
  pointers at 0, and the next session starting at ring word 0;
* a session of 60 datagrams of exactly 1,456 bytes of blocks (record blocks
  of 64 and 56 records in turn), all of which must arrive in order, with the
  record rate at the RGMII pins printed beside the line's limit. Two such
  datagrams span 728 words, so the run must also start fills behind a
  datagram being sent;
* a session over 80 full blocks of 64 records with a summary after every
  eighth, in which the words read from the ring must equal the words sent;
* a session opened on an empty ring, after which ten full blocks are
  published in one step and no acknowledge is sent: all ten datagrams must
  leave 858 byte times apart (one block and the 12-byte gap each);
* a power-up reset (``session_rst_n`` with eth_tx), after which session 1
  opens again;
* go-backs: an acknowledge that arrives while the go-back waits for the frame
  on the wire (taken, and the resend starts from it), acknowledges of resent
  datagrams with a 15 us timeout, three lost acknowledges that the host can
  only repeat as the resent datagrams arrive, and the resend flag and
  DATAGRAMS_RESENT of the first datagram of new bytes after a go-back;
* an acknowledge of six held datagrams, above the send offset, that ends
  while the second datagram after a go-back is on the wire, followed 0.3 to
  6 us later by the next session's open, or 3.5 and 6 us later by an eth_tx
  reset and then the open: the acknowledge taken, ``ack_ptr`` at the
  acknowledged word within 2 us, ACK_POINTER there then and again after the
  new session's first datagram, and the new session starting at that word
  and sending each later word once;
* an eth_tx reset and an eth_rx reset after an odd number of bad and lost
  frames, after which FRAMES_BAD and FRAMES_LOST count no frame that never
  came.

The behavioural ring keeps its own acknowledge pointer, takes ``ack_ptr``
four cycles late only when it lies between that pointer and the write
pointer, shows 0 on ``ack_held`` for twelve cycles after an eth_tx reset,
frees words only up to a pointer that arrives with ``ack_ahead`` low, and
checks every read against the freed pointer.

``tb/eth/xcheck.sh`` runs the unit in Icarus with four-state values, resets
every domain and fails on any unknown transmit, ring, bus or window output
after reset and on a wrong first register read.

``tb/eth/mutants.sh`` runs the same testbench on copies of the RTL with a
known fault each and fails unless every copy fails the testbench. Four of
the ten faults undo the session and pointer rules above: an open accepted
when it differs instead of when it is higher, the session number cleared by
an eth_tx reset, pointers not taken from ``ack_held``, and no close on a ring
reset. Another keeps the carried words over a go-back or an open, and
another keeps the wait for a pointer change after a fill that fetched words. The ring wrap at 2^23 words and frames from the PHY with errors inside
the preamble are not exercised.
