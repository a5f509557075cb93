Board interface
===============

From outside, the board is eight front-end links in, one trigger in, one busy
out, four message lines to the front-ends, an SDRAM on its own bus and one
gigabit Ethernet port. The readout PC sees only UDP: a record stream that it
acknowledges, and register requests that reach every register of the board
through one bus master in the control domain. Both images have the same
ports, pins and shell register map. The calibration image adds the histogram
window.

The formats of link words, records, blocks, summaries, datagrams and
register requests are those of the specification and are not repeated here.

Ports
-----

Pin numbers, complements and banks per pin are in the pin and bank plan,
which is generated together with the constraints. LVDS ports name the true
pin of the pair. LVDS inputs use the on-chip 100 ohm termination.

.. list-table::
   :header-rows: 1
   :widths: 16 8 6 10 8 12 40

   * - Port
     - Dir
     - Width
     - Standard
     - Banks
     - Clock
     - Function
   * - ``clk50``
     - in
     - 1
     - LVCMOS33
     - 0
     - 50 MHz
     - board oscillator, GPLL input of both PLLs
   * - ``link_clk[7:0]``
     - in
     - 8
     - LVDS
     - 7, 6, 2, 3
     - 120 MHz each
     - forwarded link clock of link k on a PCLK pair (links 0 and 1 in bank
       7, 2 and 3 in 6, 4 and 5 in 2, 6 and 7 in 3)
   * - ``link_data[23:0]``
     - in
     - 24
     - LVDS
     - as the clock
     - ``link_clk[k]``, both edges
     - link k pair p at index 3k + p
   * - ``trigger_in``
     - in
     - 1
     - LVDS
     - 6
     - asynchronous
     - experiment trigger, rising edge
   * - ``busy_out``
     - out
     - 1
     - LVDS
     - 6
     - control
     - high while the board refuses triggers
   * - ``fe_command[3:0]``
     - out
     - 4
     - LVDS
     - 3
     - control
     - trigger and command lines to the front-ends
   * - ``sdram_clk``
     - out
     - 1
     - LVCMOS33
     - 0
     - memory, inverted
     - SDRAM clock from an output DDR register
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``, ``sdram_ba[1:0]``, ``sdram_a[11:0]``,
       ``sdram_dqm[3:0]``
     - out
     - 23
     - LVCMOS33
     - 0
     - memory
     - SDRAM command, address and byte masks, I/O registers
   * - ``sdram_dq[31:0]``
     - inout
     - 32
     - LVCMOS33
     - 1
     - capture (100 MHz, 322.5 degrees)
     - SDRAM data, output and input registers
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - 6
     - LVCMOS33
     - 1, 0
     - tx (125 MHz)
     - RGMII transmit, output DDR registers
   * - ``rgmii_rxc``
     - in
     - 1
     - LVCMOS33
     - 1
     - 125 MHz
     - RGMII receive clock on a PCLK pin
   * - ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - 5
     - LVCMOS33
     - 1, 0
     - ``rgmii_rxc``, both edges
     - RGMII receive, input DDR registers
   * - ``phy_mdc``
     - out
     - 1
     - LVCMOS33
     - 4
     - control
     - PHY management clock, 2.5 MHz during a frame, low otherwise
   * - ``phy_mdio``
     - inout
     - 1
     - LVCMOS33, pull-up
     - 4
     - control
     - PHY management data, released when the board does not drive it
   * - ``phy_reset_n``
     - out
     - 1
     - LVCMOS33
     - 4
     - control
     - PHY hardware reset
   * - ``flash_cs_n``, ``flash_mosi``
     - out
     - 2
     - LVCMOS33
     - 8
     - control
     - configuration flash chip select and data in (D0), SPI mode 0
   * - ``flash_miso``
     - in
     - 1
     - LVCMOS33
     - 8
     - control
     - configuration flash data out (D1)
   * - ``programn_out``
     - out
     - 1
     - LVCMOS33
     - 4
     - control
     - PROGRAMN drive, high except for the 1 us pulse of a reload
   * - ``led[3:0]``
     - out
     - 4
     - LVCMOS33
     - 4
     - control
     - 0 core reset released, 1 run enable, 2 busy, 3 all eight links
       included

The flash clock leaves through USRMCLK and has no port. It is driven low
between transfers and runs at 12.5 MHz (control clock / 4) during one.

Board-level interfaces
----------------------

The timing budgets of the link, SDRAM and RGMII interfaces, with their
assumed figures, are in the clocks and interface timing note.

Front-end links
~~~~~~~~~~~~~~~

* Each link is a forwarded 120 MHz clock and three data pairs at 240 Mb/s,
  launched edge-aligned with the clock on both edges. The bit order, words,
  frames and fragments are in the specification's "Front-end link" section.
* The front-ends run from their own oscillators. Link words reach the core
  through the elastic FIFO, so no frequency relation to the board clocks is
  needed. The top-level testbench runs the links at -310 to +320 ppm with
  60 ppm of wander.
* A link is included when its clock toggles, its receiver is locked and it is
  enabled (LINK_ENABLE) for the stable time. It is excluded when any of these
  stops, and the event builder then closes its events without it.

Trigger, busy and message lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``trigger_in`` must stay high for at least two control clocks (40 ns) and
  low for at least two control clocks between pulses. It passes two
  flip-flops and a rising-edge detector, so each rising edge is one trigger,
  counted as accepted, refused while busy or refused in the dead time.
* ``busy_out`` is registered on the control clock. It is high while the run
  is stopped, busy is forced, the builder reserve is short, the trigger path
  to the core is in reset, a trigger message is on the line or the dead time
  runs (BUSY_STATUS gives the cause). It is high from the control reset
  onwards until the host sets run enable. The FPGA drives no pin before it is
  configured, so the receiving end must take an undriven pair as busy.
* ``fe_command`` carries NRZ messages at 50 Mb/s, low when idle. Lines 0 and
  2 carry the same trigger messages (links 0 to 3 and 4 to 7), lines 1 and 3
  the same command messages. The formats are in the specification's "Trigger
  and command lines" section. The parity of a command message covers the
  8-bit command and the 24-bit argument together.

SDRAM
~~~~~

The buffer uses one 32-bit SDR SDRAM of 32 MB (4 banks of 4,096 rows by 512
columns) at 100 MHz with CAS latency 3. Every access is a burst of eight with
auto precharge (mode register 0x033). Auto refresh is issued every 1,500
clocks. After each memory-domain reset the controller waits 200 us with NOP
and CKE high, precharges all banks, gives eight auto refreshes and loads the
mode register. The clock leaves inverted, so commands are sampled half a
period after they change. The read data is captured on the capture clock.
The mapping of ring words to banks, rows and columns is in the SDRAM ring
buffer note.

RGMII and PHY
~~~~~~~~~~~~~

* Transmit data and TXC leave edge-aligned from output DDR registers. The PHY
  must add the transmit clock delay and must not add the receive delay
  (RGMII-TXID), because receive data is captured by input DDR registers on
  RXC through the primary clock network.
* The rising-edge nibble is bits 3:0 of each byte on both directions.
* ``phy_reset_n`` is low from the control reset until 2^19 control clocks
  (10.5 ms) later. It does not follow the Ethernet domain resets.
* PHY management uses IEEE 802.3 clause 22 frames with a 32-bit preamble
  at 2.5 MHz (control clock / 20). The board changes MDIO one control clock
  (20 ns) after the falling edge of MDC and samples it at the rising edge.
  MDC idles low and MDIO is released between frames and from the first
  turnaround bit of a read. The PHY keeps its strapped configuration until
  the host writes it.

Host protocol
-------------

The board has one MAC and one IPv4 address (registers, defaults
02:00:00:54:50:43 and 192.168.1.20) and two UDP ports (record port 31000,
register port 31001). It answers ARP requests for its address and never
sends one. Frames, ARP, IPv4 and UDP checks are in the Ethernet transport
note. ICMP, VLAN tags, IP options and fragments are not supported.

Records
~~~~~~~

The datagram header and the acknowledge and session-open messages are those
of the specification's "Record transport" section. The board sends record
datagrams from its record port to the address and port that opened the
session, with UDP checksum 0, each holding whole ring blocks (record blocks
and event summaries, as in the specification's "Blocks" and "Event summary"
sections). The board takes messages of 16 bytes or more on its record port
that start with the magic number and ignores any bytes after the first 16.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Host message
     - Board action
   * - open (type 0x03)
     - taken when its session number is higher than the last one accepted,
       which only power-up clears (register 0x308 reads it). The stream
       offset restarts at 0 at the kept acknowledge pointer. Otherwise
       refused and counted (OPENS_REFUSED).
   * - acknowledge (type 0x02)
     - taken when a session is open, the session matches, no open is
       pending, the offset is a multiple of 4, below 2^48, and lies in the
       range of the specification's "Record transport" section. Otherwise
       dropped and counted (ACKS_DROPPED).

Rules for the host:

* Open every session with a nonzero number that is higher than any number
  used before on this board, and repeat the open until the first datagram of
  that session arrives.
* Acknowledge and set RESEND_TIMEOUT by the rules of the specification's
  "Record transport" section.
* Keep WINDOW at 1,456 bytes or more.
* Take a datagram with the resend flag as a repeat of bytes already offered.
  A datagram below the highest offset received so far must carry the same
  bytes.
* After an Ethernet reset, write the MAC, IP, port and transport registers
  again if they differ from their defaults, and open a new session.

Register requests
~~~~~~~~~~~~~~~~~

The request and reply format is that of the specification's "Register
access" section. A request must be exactly 8 + 8 x count bytes of UDP
payload, with 1 to 32 operations. The reply goes to the source address and
port of the request.

* The operations of one request run in order, one bus access at a time. A
  write is answered with its write data. An unknown operation code is not
  run and is answered with bit 7 set and data 0.
* An operation whose access fails (unknown address, write to a read-only
  register, value out of range in the core window, bus time-out) is answered
  with bit 7 set. The remaining operations still run. A failed read answers
  data 0 only in the buffer window, and undefined data elsewhere (the
  Ethernet window answers 0x00000200 at 0x000320).
* A request that sets RESET bit 2 (Ethernet) gets no reply, because the
  reset closes the path it came in on. The host confirms it by reading
  STATUS.
* The board stores the last reply of four sources (IP address and UDP port).
  A request from a stored source with the stored sequence number is answered
  from the store and not run. A reply with errors is stored too, so a retry
  of a failed request needs a new sequence number.

Register map
------------

Addresses are 24-bit word addresses and every register is 32 bits wide.
Bits outside the listed field read as 0. Every access gets exactly one
answer. An address that names no register answers ``reg_error``, and so does
a write to a read-only register. An access that no unit answers within 4,096
control clocks (82 us) answers ``reg_error``.

.. list-table::
   :header-rows: 1
   :widths: 26 38 12 24

   * - Addresses
     - Unit
     - Domain
     - Path
   * - 0x000000 to 0x0001FF
     - identification, run control, resets, trigger, busy, links
     - control
     - local, two control clocks
   * - 0x000200 to 0x0002FF
     - buffer manager
     - memory
     - four-phase crossing from control
   * - 0x000300 to 0x0003FF
     - Ethernet and transport
     - eth_tx
     - handshake from control
   * - 0x000400 to 0x0004FF
     - flash controller, reload
     - control
     - local, two control clocks (three for the page buffer)
   * - 0x001000 to 0x0017FF
     - core window
     - core
     - four-phase crossing from control
   * - 0x001800 to 0x0018FF
     - event builder
     - core
     - four-phase crossing from control
   * - 0x008000 to 0x00FFFF
     - histogram window (calibration), error in physics
     - core
     - four-phase crossing from control
   * - everything else
     - none
     - none
     - error

Control registers, 0x000000 to 0x0001FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writes are not range-checked. Bits above a register's field are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 8 12 38

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000000
     - ID
     - r
     - 31:0
     - 0x7C5001vv
     - 31:16 magic 0x7C50, 15:8 version, 7:0 variant (0 physics, 1
       calibration, 2 golden)
   * - 0x000001
     - RUN_CONTROL
     - rw
     - 1:0
     - 0
     - 0 run enable, 1 busy force. Setting run enable from 0 clears the three
       trigger counters.
   * - 0x000002
     - RESET
     - w, reads 0
     - 15:0
     - 0
     - a 1 starts a 64-clock reset pulse (1.28 us): 0 memory, 1 core, 2
       Ethernet transmit and receive, 15:8 link 7 to 0. A 1 during a pulse
       restarts it.
   * - 0x000003
     - STATUS
     - r
     - 6:0
     - live
     - released (request side): 0 start-up done, 1 memory, 2 core, 3
       transmit, 4 receive, 5 all links, 6 PHY reset
   * - 0x000004
     - SCRATCH
     - rw
     - 31:0
     - 0
     - free for the host
   * - 0x000010
     - MDIO_COMMAND
     - w, r
     - 26:0
     - 0
     - a write sends one management frame: 15:0 write data, 20:16
       register, 25:21 PHY address, 26 operation (1 write, 0 read). It
       answers an error while a frame is on the line. A read gives bit 0,
       frame on the line.
   * - 0x000011
     - MDIO_DATA
     - r
     - 15:0
     - 0
     - data of the last read frame
   * - 0x000100
     - DEAD_TIME
     - rw
     - 15:0
     - 50
     - control clocks after an accepted trigger during which triggers are
       refused. The 26-clock trigger message is a dead time of its own.
   * - 0x000101
     - NEXT_EVENT
     - rw
     - 23:0
     - 0
     - number given to the next accepted trigger
   * - 0x000102
     - TRIGGERS_ACCEPTED
     - r
     - 31:0
     - 0
     - accepted triggers, wrapping
   * - 0x000103
     - TRIGGERS_BUSY
     - r
     - 31:0
     - 0
     - triggers refused while busy, wrapping
   * - 0x000104
     - TRIGGERS_DEAD
     - r
     - 31:0
     - 0
     - triggers refused in the dead time, wrapping
   * - 0x000105
     - TIMESTAMP
     - r
     - 31:0
     - 0
     - free-running control clock count, the trigger time stamp
   * - 0x000106
     - COMMAND
     - w, r
     - 31:0
     - 0
     - a write sends 31:24 command and 23:0 argument on both command lines
       and answers an error while a message is on the line. A read gives
       bit 0, message on the line.
   * - 0x000107
     - BUSY_STATUS
     - r
     - 5:0
     - live
     - 0 busy from causes 1 to 4, 1 run stopped, 2 busy force, 3 builder
       reserve, 4 trigger path in reset, 5 dead time or trigger message. In
       the dead time or a trigger message ``busy_out`` is high and bit 0 is
       clear.
   * - 0x000110
     - LINK_STATUS
     - r
     - 23:0
     - live
     - 7:0 included, 15:8 clock alive, 23:16 locked
   * - 0x000111
     - LINK_ENABLE
     - rw
     - 7:0
     - 0xFF
     - links that may be included
   * - 0x000112
     - STABLE_TIME
     - rw
     - 15:0
     - 1
     - microseconds a link must be alive, locked and enabled before it is
       included
   * - 0x000118 + k
     - EXCLUSIONS k
     - r
     - 15:0
     - 0
     - exclusions of link k by the link monitor, saturating

Buffer manager, 0x000200 to 0x0002FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: buffer_registers.rst
   :start-after: .. register-table

Ethernet registers, 0x000300 to 0x0003FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers live in the eth_tx domain and apply to the next
frame. An access waits for the eth_tx side and answers an error if it stays
in reset for 64 control clocks. Addresses 0x000307, 0x00030F and 0x000320
upwards answer an error. The counters are 32 bits, saturate, clear at an
eth_tx reset and can lag their event by up to 18 eth_tx cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 8 14 34

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000300
     - MAC_HIGH
     - rw
     - 15:0
     - 0x0200
     - board MAC bits 47:32
   * - 0x000301
     - MAC_LOW
     - rw
     - 31:0
     - 0x00545043
     - board MAC bits 31:0
   * - 0x000302
     - BOARD_IP
     - rw
     - 31:0
     - 0xC0A80114
     - board IPv4 address
   * - 0x000303
     - RECORD_PORT
     - rw
     - 15:0
     - 31000
     - UDP port for records, acknowledges and opens
   * - 0x000304
     - REGISTER_PORT
     - rw
     - 15:0
     - 31001
     - UDP port for register requests
   * - 0x000305
     - RESEND_TIMEOUT
     - rw
     - 15:0
     - 2000
     - microseconds from the last advancing acknowledge or go-back to the
       next go-back-N
   * - 0x000306
     - WINDOW
     - rw
     - 23:0
     - 262144
     - bytes outstanding at most, used in whole words
   * - 0x000308
     - SESSION
     - r
     - 31:0
     - 0
     - current session number
   * - 0x000309
     - SESSION_OPEN
     - r
     - 0
     - 0
     - a session is open
   * - 0x00030A
     - ACK_POINTER
     - r
     - 23:0
     - 0
     - acknowledged ring word, with wrap bit
   * - 0x00030B
     - SEND_POINTER
     - r
     - 23:0
     - 0
     - ring word after the last prepared datagram
   * - 0x00030C
     - WRITE_POINTER
     - r
     - 23:0
     - live
     - ring write pointer as the sender sees it (block ends only)
   * - 0x00030D
     - HOST_IP
     - r
     - 31:0
     - 0
     - address that opened the session
   * - 0x00030E
     - HOST_PORT
     - r
     - 15:0
     - 0
     - UDP port that opened the session
   * - 0x000310
     - FRAMES_USED
     - r
     - 31:0
     - 0
     - received frames used
   * - 0x000311
     - FRAMES_IGNORED
     - r
     - 31:0
     - 0
     - received frames not for the board or not understood
   * - 0x000312
     - FRAMES_BAD
     - r
     - 31:0
     - 0
     - received frames with a bad FCS, RX_ER or length. A frame with RX_ER
       or a wrong byte before its SFD is dropped and counted nowhere.
   * - 0x000313
     - FRAMES_LOST
     - r
     - 31:0
     - 0
     - received frames lost to a full receive FIFO
   * - 0x000314
     - ARP_REPLIES
     - r
     - 31:0
     - 0
     - ARP replies sent
   * - 0x000315
     - REQUESTS_RUN
     - r
     - 31:0
     - 0
     - register requests run
   * - 0x000316
     - REQUESTS_REPLAYED
     - r
     - 31:0
     - 0
     - register requests answered from the store
   * - 0x000317
     - DATAGRAMS_SENT
     - r
     - 31:0
     - 0
     - record datagrams sent
   * - 0x000318
     - ACKS_TAKEN
     - r
     - 31:0
     - 0
     - acknowledges taken
   * - 0x000319
     - ACKS_DROPPED
     - r
     - 31:0
     - 0
     - acknowledges dropped
   * - 0x00031A
     - SESSIONS_OPENED
     - r
     - 31:0
     - 0
     - sessions opened
   * - 0x00031B
     - OPENS_REFUSED
     - r
     - 31:0
     - 0
     - session opens refused
   * - 0x00031C
     - RESEND_TIMEOUTS
     - r
     - 31:0
     - 0
     - go-back-N after the resend timeout
   * - 0x00031D
     - DATAGRAMS_RESENT
     - r
     - 31:0
     - 0
     - datagrams sent with the resend flag
   * - 0x00031E
     - RING_FORMAT_ERRORS
     - r
     - 31:0
     - 0
     - unknown block headers or record counts above 64 in the ring
   * - 0x00031F
     - TX_UNDERRUNS
     - r
     - 31:0
     - 0
     - transmit underruns, never expected

Flash registers, 0x000400 to 0x0004FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flash controller runs one operation at a time on the configuration
flash (SPI mode 0, 12.5 MHz). Program page and erase sector send write
enable, then the program or erase, and then read the status register until
WIP is 0. Chip select stays high for 120 ns between frames. Addresses of the window that
are not listed answer an error, and so does a write to a read-only
register. The counters saturate and clear only at a control reset.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 8 10 42

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000400
     - FLASH_COMMAND
     - w, r
     - 7:0
     - 0
     - a write of 3:0 starts an operation: 1 identify, 2 read status, 3
       read page, 4 program page, 5 erase sector. A write while busy or
       while a reload is pending, or of another value, answers an error and
       changes nothing. Read: 0 busy, 1 last operation refused, 2 last
       operation timed out, 7:4 last operation.
   * - 0x000401
     - FLASH_ADDRESS
     - rw
     - 23:0
     - 0
     - byte address. Read page and program page use 23:8, erase uses
       23:12, and the lower bits are taken as 0. An operation uses the
       address written before its FLASH_COMMAND write.
   * - 0x000402
     - FLASH_STATUS
     - r
     - 7:0
     - 0
     - the flash's status register as last read (0 WIP, 1 WEL)
   * - 0x000403
     - FLASH_ID
     - r
     - 23:0
     - 0
     - JEDEC identification as last read: 23:16 manufacturer, 15:8 type,
       7:0 capacity (0xEF4018 expected)
   * - 0x000404
     - FLASH_REFUSED
     - r
     - 31:0
     - 0
     - 15:0 program and erase commands refused for the golden region, 31:16
       refused reloads
   * - 0x000405
     - RELOAD
     - w, r
     - 31:0
     - 0
     - a write requests a reload: 31:16 key 0x7C50, 15:8 image to load (0
       physics, 1 calibration), 7:0 variant the host expects to be running.
       Read: 0 reload pending, from the acknowledge to the end of the
       PROGRAMN pulse.
   * - 0x000406
     - FLASH_PROTECTED
     - r
     - 23:0
     - 0x400000
     - first byte address outside the golden image
   * - 0x000440 + i
     - FLASH_PAGE i
     - rw
     - 31:0
     - kept
     - page buffer word i (i = 0 to 63), bytes 4i to 4i + 3 of the page with
       byte 4i in 31:24. An access while busy answers an error.

Identify, read status and read page fill FLASH_ID, FLASH_STATUS or the page
buffer. A program or erase whose address is below 0x400000 is refused: the
FLASH_COMMAND write answers an error, nothing is sent to the flash,
FLASH_REFUSED 15:0 counts it and FLASH_COMMAND reads bit 1 set with the
refused operation in 7:4. The status polling of a program ends with bit 2
set if WIP is still 1 at the first status read after 2^19 control clocks
(10.5 ms), and that of an erase after 2^26 control clocks (1.34 s). The
clocks are counted from the end of the program or erase command. After a
time-out the flash may still be busy, so the host reads status until WIP is
0 before the next program or erase. The controller does not check WEL.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Operation
     - SPI frames
     - Busy, control clocks
   * - identify
     - 0x9F, 3 bytes in
     - 135
   * - read status
     - 0x05, 1 byte in
     - 71
   * - read page
     - 0x03, address, 256 bytes in
     - 8,327
   * - program page
     - 0x06, then 0x02, address, 256 bytes out, then status reads
     - 8,366 plus 71 per status read
   * - erase sector
     - 0x06, then 0x20, address, then status reads
     - 174 plus 71 per status read

A RELOAD write is accepted only when the key is 0x7C50, the expected
variant equals the running one, the image to load is the running image's
boot target (physics for the golden and the calibration image, calibration
for the physics image), no program or erase is in progress and no reload is
pending. Any other RELOAD write answers an error and is counted. An
accepted reload is acknowledged at once, ``programn_out`` falls 10,000
control clocks (200 us) after the bus acknowledge and stays low for 50
control clocks (1 us), and the device then reconfigures. If it does not,
the pending bit clears at the end of the pulse and a new request is taken.

Core window, 0x001000 to 0x0017FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write whose value does not fit the register's range answers an error and
changes nothing. The core answers three core cycles after it sees the
request. Counters clear at a core reset and are not cleared by reading.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 12 8 38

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
     - split fraction in sixteenths, 0 to 16
   * - 0x001002
     - HIST_SHIFT
     - rw
     - 4:0
     - 6
     - histogram bin ``min(15, Q >> HIST_SHIFT)``, 0 to 18 (read and written
       in both images, used only in calibration)
   * - 0x001010
     - TABLE_ADDRESS
     - rw
     - 11:0
     - 0
     - 11:9 link, 8:0 channel of the decoder table entry
   * - 0x001011
     - TABLE_DATA_LOW
     - rw
     - 31:0
     - table
     - a write holds entry bits 31:0. A read gives bits 31:0 of the stored
       entry at TABLE_ADDRESS.
   * - 0x001012
     - TABLE_DATA_HIGH
     - rw
     - 3:0
     - table
     - a write stores ``{data[3:0], held low word}`` at TABLE_ADDRESS and
       steps the channel (511 wraps to 0 in the same link). A read gives
       bits 35:32 of the stored entry.
   * - 0x001100 + 4k
     - CLUSTERS_OUT k
     - r
     - 31:0
     - 0
     - clusters that entered the output queue of finder k, wrapping. The
       dropped ones (CLUSTERS_DROPPED) are not in it.
   * - 0x001101 + 4k
     - CLUSTERS_DROPPED k
     - r
     - 31:0
     - 0
     - clusters dropped at the output queue of finder k, wrapping
   * - 0x001102 + 4k
     - NOISE_CLUSTERS k
     - r
     - 31:0
     - 0
     - peakless clusters dropped as noise by finder k, wrapping
   * - 0x001103 + 4k
     - FORMAT_ERRORS k
     - r
     - 15:0
     - 0
     - format errors of decoder k, stops at 65,535

The entry layout is ``{pedestal[9:0], gain[11:0], row[5:0], pad[7:0]}`` as
in the specification's "Decoder" section. A table is loaded with one write of
TABLE_ADDRESS and two writes per entry, low word first. The tables are not
cleared by a reset.

Histogram window, 0x008000 to 0x00FFFF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the physics image every address of the window answers an error. In the
calibration image only the three registers below exist.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 12 8 44

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x008000
     - HIST_ADDRESS
     - rw
     - 15:0
     - 0
     - 15:13 link, 12:4 channel, 3:0 bin
   * - 0x008001
     - HIST_DATA
     - r
     - 12:0
     - 0
     - counter at HIST_ADDRESS, which then steps to the next counter
       (65,536 reads give all links, channel by channel and bin by bin)
   * - 0x008002
     - HIST_CLEAR
     - rw
     - 7:0
     - 0
     - a write clears the histograms of the links whose bits are set. A read
       gives the links still clearing.

Counters saturate at 8,191. A core reset clears every histogram. A clear
takes 4,096 core cycles per link and runs beside cluster counting.

Event builder, 0x001800 to 0x0018FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: builder_registers.rst
   :start-after: .. register-table

Where requests meet
-------------------

Each row gives what the RTL does when two requests reach one register or
resource. "Free" means the order is not defined and either outcome is
correct. Names ending in ``_tb.sv`` are unit testbenches, ``test_*`` are the
tasks of the Ethernet unit testbench (``tb/eth/eth_tests.svh``), and
scenarios are those of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Requests
     - Outcome
     - Shown by
   * - PEAK_THRESHOLD or SPLIT_FRACTION written during an event
     - The value applies to every finder from the item that reaches the
       compare or multiply after the write, so a fragment in flight can be
       processed partly with each value. The model assumes fixed values, so
       the host writes them only while no event is open (OLDEST_EVENT equals
       BUILDER_NEXT_EVENT and run enable is clear). Fragments that start
       after the reply are processed wholly with the new value.
     - threshold_write scenario (PEAK_THRESHOLD only)
   * - HIST_SHIFT written during an event
     - Applies to the next cluster that the histogrammer bins.
     - not tested
   * - Decoder table entry written during an event
     - The entry is read at the pad header. A write applies from the next
       pad header of that channel. A lookup in the same core cycle as the
       write reads the old entry. A TABLE_ADDRESS change or a table store
       delays a pad header by one core cycle and loses nothing.
     - not tested
   * - RECORD_LIMIT written during an event
     - Each link copies it at its next fragment start, so open fragments keep
       the old limit. RESERVE_WORDS uses the new value at once, so lowering L
       while events are open under-reserves those events.
     - limit_write scenario
   * - EVENT_TIMEOUT, REJOIN_TIME, BUSY_RESERVE written during an event
     - EVENT_TIMEOUT is compared live and can time out open events a few
       cycles after the write. REJOIN_TIME applies to links that are
       excluded at or after the write. BUSY_RESERVE enters the next reserve
       computation (11 core cycles).
     - silent scenario (timeout written before the run)
   * - NEXT_EVENT written while events are open
     - The next trigger is numbered from the new value. The builder drops a
       trigger whose number does not follow its open events and counts a
       TRIGGER_ERROR. The front-ends still send that fragment, which is
       discarded if its number is below the link's expected one and closes
       the link as a mismatch (excluded until a valid header) if above.
       Write NEXT_EVENT only while no event is open.
     - not tested
   * - NEXT_EVENT write and an accepted trigger in the same control cycle
     - The trigger takes the old number and the next one gets the written
       value.
     - not tested
   * - Trigger edge in the cycle that run enable is set
     - The trigger can be accepted while the counter clear of that cycle
       wins, so it is numbered and sent but not counted in
       TRIGGERS_ACCEPTED. ``busy_out`` is still high in that cycle, so only
       a trigger source that ignores busy meets this.
     - not tested
   * - BOARD_IP, MAC_HIGH, MAC_LOW, RECORD_PORT or REGISTER_PORT written
       over UDP
     - The value applies to the next frame built or parsed, so the reply to
       the request that wrote it already leaves from the new address or
       port, and a host that filters on the old one will not see it.
       Datagrams of an open session also leave from the new address.
     - not tested
   * - RESEND_TIMEOUT or WINDOW written while data is outstanding
     - RESEND_TIMEOUT is compared every microsecond, so a lower value can
       start a go-back at once. WINDOW applies when the next datagram is
       planned. A window below the bytes outstanding stops new datagrams
       until acknowledges free room.
     - not tested
   * - COMMAND written while a command message is on the line
     - Answers an error and the message on the line continues.
     - ``tb/control/control_unit_tb.sv``
   * - HIST_DATA read while clusters are counted
     - Returns the counter before or after the concurrent increment (free),
       never a mixture, so repeated reads of a counter never fall while no
       clear runs. A read waits while three updates are queued, at most a few
       cycles, and HIST_ADDRESS steps once per read.
     - ``tb/core/histogrammer_tb.sv``, histogram_reads scenario
   * - HIST_CLEAR written during counting or during a clear
     - A row is cleared at one instant, so a cluster that reaches its row
       after the clear counts and one before is lost. A write during a clear
       restarts it at row 0. A read during a clear gives 0 for rows already
       cleared.
     - ``tb/core/histogrammer_tb.sv`` (clear in traffic, reset in traffic)
   * - Two register requests in flight from one host
     - Run one after the other in arrival order, never interleaved. The
       second waits in the 2,048-byte receive FIFO while the first runs and
       its reply is sent. A frame that finds the FIFO full is dropped and
       counted (FRAMES_LOST), and acknowledges queue behind a running
       request too. A repeat of the running request, sent before its reply,
       therefore finds the reply stored and is answered from it.
     - requests_in_flight scenario (a request, its repeat and a second
       request sent back to back), no full FIFO
   * - Register requests from two hosts
     - As for one host, in arrival order at the MAC. Each source has its own
       stored reply, so equal sequence numbers from two sources both run. A
       new source takes a free entry or, when all four are taken, the entries
       in turn.
     - two_hosts scenario and test_requests (one request at a time), no
       fifth source
   * - A repeated request
     - A request from a stored source with the stored sequence number gets
       the stored reply again and nothing runs (REQUESTS_REPLAYED). A
       request repeated after a newer one from the same source, or after its
       source lost its entry, runs again.
     - two_hosts scenario, test_requests
   * - An acknowledge beyond the highest offset sent
     - Dropped and counted. Between go-backs the highest offset sent includes
       the end of every prepared datagram, which may not yet be on the wire,
       so an acknowledge up to the send offset is taken. Offsets are compared
       whole, so an offset that names the same ring word as the highest
       offset sent (2^25 or 2^26 bytes further on) is dropped as well, and
       the pointers do not move.
     - test_records (out-of-range acknowledge), ack_beyond scenario
   * - An acknowledge of another session
     - Dropped and counted, and so is an acknowledge that arrives while an
       open is pending.
     - test_records, test_tx_reset (old-session acknowledge)
   * - A session open during traffic
     - The frame on the wire finishes with the old session number. Prepared
       datagrams are dropped. The open is applied once an acknowledge in
       the pipeline has settled, and the new stream starts at offset 0 at
       the acknowledge pointer. An open with the current number is refused.
     - test_records, reset_ethernet scenario
   * - A session open or an eth_tx reset after an acknowledge past the send
       offset, before its go-back
     - The acknowledge is in ACK_POINTER and in the ring's kept pointer once
       it has settled, so the open, or an open after the reset, starts the
       new stream at offset 0 at the acknowledged ring word. The ring writes
       none of the acknowledged words again until the go-back or the open
       has dropped the fill that may still read them, or the reset has
       ended it.
     - test_open_after_ack_ahead (an open 0.3 to 6 us, or an eth_tx reset
       3.5 and 6 us, after the acknowledge), open_after_ack_ahead scenario
   * - Resend timeout and an advancing acknowledge in the same cycle
     - The go-back still happens. It waits for the acknowledge to settle and
       then restarts from the newly acknowledged pointer.
     - not tested
   * - Core reset during a core or builder register access
     - An access that arrives during a core reset waits in the crossing and
       runs once after it, or answers an error after the 82 us time-out. An
       access arriving while a cancelled one is still open answers an error.
       If a core reset started while the core side was carrying out an
       access, the acknowledge would be dropped and the access run again on
       registers back at reset values (a repeated TABLE_DATA_HIGH stores its
       high bits with a zero low word at link 0, channel 0). On the board a
       core reset starts only from a RESET write, which is answered before
       the next access is issued, so only the first case arises.
     - ``tb/control/control_unit_tb.sv``, reset_core scenario
   * - eth_tx reset during a register request
     - The request and its reply are lost and the stored replies are
       cleared. An access to the Ethernet window from the bus waits up to 64
       control clocks and then answers an error.
     - test_tx_reset, reset_ethernet scenario
   * - eth_rx reset alone during a register request
     - The frame being received and frames queued in the receive FIFO are
       lost. A request already handed to the engine still runs and is
       answered. On the board the host resets eth_rx only together with
       eth_tx.
     - test_rx_reset
   * - Control reset during a register request
     - Comes only from a loss of PLL A lock and resets every domain, so the
       request is lost. The Ethernet unit alone, tested with only its control
       side reset, answers the operations that could not complete with bit 7
       set and still sends the reply.
     - test_control_reset
   * - Memory reset during a buffer manager access
     - The memory side of the buffer crossing resets with the memory
       domain, as the core side does with the core. The reset clears the
       window's pointers and counters. An access that arrives during the
       reset waits and runs once after it, or answers an error after the
       82 us time-out.
     - ``tb/control/management_tb.sv`` (an access arriving during the
       reset), ``tb/sdram/tb_buffer_registers.sv`` (registers after the
       reset); a request held when the reset starts is not tested
   * - Link reset during a register access
     - No register lives in the link domains, so the access is not affected.
     - reset_link0 scenario
   * - Reload during a flash write
     - A RELOAD write while a program or erase is in progress answers an
       error and is counted in FLASH_REFUSED 31:16, and the operation runs
       on. Once a reload is pending, every FLASH_COMMAND write answers an
       error, so no program or erase can start before PROGRAMN falls. An
       identify, status read or page read that is running when the reload is
       accepted ends within 8,327 control clocks, before the pulse, so the
       flash is deselected when the device reconfigures.
     - not tested in the repository
   * - FLASH_ADDRESS or FLASH_PAGE written during a flash operation
     - FLASH_ADDRESS is taken and applies to the next operation, because
       an operation keeps the address it started with. A FLASH_PAGE access
       answers an error and leaves the buffer unchanged.
     - not tested in the repository
   * - MDIO_COMMAND written while a frame is on the line
     - Answers an error and the frame on the line continues.
     - ``tb/control/management_tb.sv``
   * - Ring write and ring read
     - Block writes have priority, and a datagram is complete in its buffer
       before its frame starts, so the wire never waits on the SDRAM.
     - ``tb/sdram/tb_sdram_buffer.sv``

Resets at the ports
-------------------

Every domain reset is asserted asynchronously and released on its own clock.
A host reset bit gives a 64-clock pulse (1.28 us). Each crossing holds both
sides in reset until both have seen the reset, except the core and buffer
register crossings, whose sides reset with their own domain. The specification's
"Resets" section states the intended effect on traffic. The table gives what
the RTL does at the ports.

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - Domain
     - Asserted by
     - At the ports while asserted
     - After release
   * - control
     - power-up, loss of PLL A lock
     - Every other domain is in reset. ``busy_out`` high, ``fe_command``
       low, ``phy_reset_n`` low, LEDs off, SDRAM as for memory, RGMII
       transmit idle. The flash is deselected at once (``flash_cs_n``
       high, ``flash_mosi`` low, USRMCLK driven low), ``programn_out`` is
       high, MDC is low and MDIO is released.
     - Memory, core and receive leave reset 64 control clocks later,
       transmit when PLL B is locked too. ``phy_reset_n`` rises 10.5 ms
       after the control release. Busy stays high until run enable is set.
       The flash controller is idle with its registers and counters at 0
       and no reload pending. The page buffer keeps its contents. See the
       table below for a flash operation cut short.
   * - memory
     - RESET bit 0
     - SDRAM NOP with CKE high and DQM high, data pins released. No block is
       taken from the core.
     - SDRAM initialisation (200 us), then the ring restarts empty at word 0
       with write, send and acknowledge pointers together. ``ring_ready``
       closes the session; the host opens a new one.
   * - core
     - RESET bit 1
     - Triggers are refused and counted as busy, and ``busy_out`` is high.
       The elastic FIFOs are held empty, so link data is lost. Records
       already in the ring are still sent.
     - Decoders, finders and builder start empty. Decoder tables keep their
       contents, and every histogram is cleared (4,096 core cycles). Open
       fragments are lost. The builder takes the
       next trigger's number for every link. A pending register access is
       carried out.
   * - eth_tx and eth_rx
     - RESET bit 2, loss of PLL B lock (tx)
     - The frame on the wire is cut short and the RGMII transmit pins go
       idle. Received frames are dropped.
     - Configuration registers are back at their defaults, no session is
       open, counters and stored replies are clear. The last accepted
       session number is kept. The sender's pointers follow the buffer's
       kept acknowledge pointer (``ack_held``), so the next session resends
       from it.
   * - link k
     - RESET bit 8 + k, link monitor on a stopped clock
     - The link's data is ignored and the link is excluded.
     - The receiver hunts for lock. The link is included after STABLE_TIME
       and rejoins the event builder after REJOIN_TIME more.

A control reset in the middle of a flash operation raises chip select
within one control clock of the reset. What the flash then does follows
from the W25Q128JV class of part and is assumed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cut short during
     - Flash after the reset
   * - identify, status read, page read, write enable
     - Nothing changes. The next operation starts cleanly because chip
       select has been high.
   * - page program command or data
     - A program whose chip select rises inside a byte is not carried out,
       and one cut at a byte boundary after the address programs the bytes
       sent so far. WEL may be left set.
   * - sector erase command
     - An erase cut before its 32nd bit is not carried out, and WEL may be
       left set.
   * - status polling of a program or erase
     - The program or erase completes in the flash on its own.

The host therefore reads status until WIP is 0 after a control reset, then
erases the sector that was being written and programs it again.

Departures from the specification
---------------------------------

The RTL differs from the specification in one point that is visible at the
ports and registers. The tables above give the RTL's behaviour.

* The core and buffer register crossings reset each side with its own
  domain, where the specification's "Resets" section has every crossing
  hold both sides until both have seen the reset.
