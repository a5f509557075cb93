Control unit registers
======================

The control unit decodes every register request from the Ethernet unit and
answers its own registers in the control domain. One access runs at a time.
Word addresses are 24 bits and registers are 32 bits wide.

Address decode
--------------

.. list-table::
   :header-rows: 1

   * - Addresses
     - Target
     - Path
   * - 0x000000 to 0x0001FF
     - control unit registers below
     - local, answered in two control clocks
   * - 0x000300 to 0x0003FF
     - Ethernet unit
     - control-domain slave port
   * - 0x001000 to 0x0017FF, 0x008000 to 0x00FFFF
     - readout core (the histogram window answers an error in physics)
     - four-phase crossing to the core domain
   * - 0x001800 to 0x0018FF
     - event builder
     - four-phase crossing to the core domain
   * - 0x000200 to 0x0002FF
     - buffer manager in the SDRAM buffer
     - four-phase crossing to the memory domain, ``buffer_reg_*`` with
       address bits 7:0
   * - 0x000400 to 0x0004FF
     - flash controller
     - local, answered in two control clocks, three for the page buffer
   * - everything else
     - none
     - error

An address inside the local windows that names no register answers an
error, and so does a write to a read-only register. An access that no slave
answers within 4,096 control clocks (82 us) answers an error, and the
crossing of the core or buffer window that carried it is cancelled. A new
access through a crossing whose cancelled access is still open answers an
error at once.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000000
     - ID
     - R
     - 0x7C5001vv
     - 31:16 magic 0x7C50, 15:8 version, 7:0 variant (0 physics, 1
       calibration, 2 golden), from the ``image_variant`` input
   * - 0x000001
     - RUN_CONTROL
     - RW
     - 0
     - 0 run enable, 1 busy force. Setting run enable clears the trigger
       counters.
   * - 0x000002
     - RESET
     - W, reads 0
     - 0
     - writing 1 starts a 64-clock reset pulse: 0 memory, 1 core, 2 Ethernet
       transmit and receive, 15:8 link 7 to 0
   * - 0x000003
     - STATUS
     - R
     -
     - 0 start-up done, 1 memory, 2 core, 3 transmit, 4 receive released
       (request side), 5 all links released, 6 PHY reset released
   * - 0x000004
     - SCRATCH
     - RW
     - 0
     - free for the host
   * - 0x000010
     - MDIO_COMMAND
     - W, R
     - 0
     - write 15:0 data, 20:16 register, 25:21 PHY address, 26 operation (1
       write, 0 read) to send one management frame (an error while one is
       being sent); reads 0 busy
   * - 0x000011
     - MDIO_DATA
     - R
     - 0
     - 15:0 data of the last read frame
   * - 0x000100
     - DEAD_TIME
     - RW
     - 50
     - 15:0 dead time after an accepted trigger, control clocks (1 us)
   * - 0x000101
     - NEXT_EVENT
     - RW
     - 0
     - 23:0 number given to the next accepted trigger
   * - 0x000102
     - TRIGGERS_ACCEPTED
     - R
     - 0
     - accepted triggers
   * - 0x000103
     - TRIGGERS_BUSY
     - R
     - 0
     - triggers refused while busy
   * - 0x000104
     - TRIGGERS_DEAD
     - R
     - 0
     - triggers refused in the dead time or while a trigger message is sent
   * - 0x000105
     - TIMESTAMP
     - R
     - 0
     - free-running control clock counter, the time stamp of triggers
   * - 0x000106
     - COMMAND
     - W, R
     - 0
     - write 31:24 command, 23:0 argument to send a command message on both
       command lines (an error while one is being sent); reads 0 busy
   * - 0x000107
     - BUSY_STATUS
     - R
     -
     - 0 busy from causes 1 to 4, 1 run stopped, 2 busy force, 3 buffer
       reserve, 4 trigger path in reset, 5 dead time or trigger message
   * - 0x000110
     - LINK_STATUS
     - R
     -
     - 7:0 included, 15:8 clock alive, 23:16 locked
   * - 0x000111
     - LINK_ENABLE
     - RW
     - 0xFF
     - 7:0 links that may be included
   * - 0x000112
     - STABLE_TIME
     - RW
     - 1
     - 15:0 microseconds a link must be alive and locked before it is
       included again
   * - 0x000118 to 0x00011F
     - EXCLUSIONS
     - R
     - 0
     - 15:0 exclusions of link 0 to 7, saturating

Busy and triggers
-----------------

``busy_out`` is high while the run is stopped, the host forces busy, the
event builder reports its reserve short, the trigger path to the core domain
is in reset or still carries the previous record, or the dead time runs. A trigger edge is
counted exactly once: as accepted, as refused while busy, or as refused in
the dead time. Only an accepted trigger is numbered, time-stamped, sent as a
trigger message and queued for the event builder.

The trigger unit also toggles ``refused_reserve_toggle`` once for every
trigger edge that arrives while the buffer reserve is short (BUSY_STATUS
bit 3), whatever else holds busy. The buffer manager counts the toggles as
REFUSED_TRIGGERS in the memory domain.

Link supervision
----------------

A link is healthy when its clock toggle has changed within the last one to
two microseconds, its receiver reports lock, it is enabled and no reset is
applied to it. It is excluded in the cycle after it stops being
healthy and included again after it has been healthy for the stable time. A
lock loss reaches ``link_included`` in the core domain in about 70 ns and a
stopped clock in at most two microseconds plus the synchronizers (2.0 us in
the unit testbench). A link
whose clock stops is also reset by a pulse of one to two microseconds.

The stable time is only a debounce. The rejoin time of the specification
(default 100 us) is the event builder's register, which starts when
``link_included`` rises, so a link rejoins after the sum of the two.

Flash and reload
----------------

The flash controller's registers are listed in the interface document's
"Flash registers" section. An SPI bit takes four control clocks. SCK and
MOSI change together at the start of a bit and SCK rises two clocks later,
so MOSI has 40 ns of setup and 40 ns of hold at the flash. MISO is
registered every clock and the value registered in the middle of the high
half (60 ns after the falling edge that launched it) is shifted in. The
page buffer is one 64 x 32 ``ram_sdp``, read and written by the host while
the controller is idle and by the SPI engine while it is busy, so the two
never meet. The reload count starts at the controller's acknowledge, one
clock ahead of the bus acknowledge, and is loaded with RELOAD_DELAY + 1.

PHY management
--------------

``mdio_master`` sends one clause 22 frame of 64 MDC periods for each
MDIO_COMMAND write. An MDC period is 20 control clocks, low for the first
ten. MDIO changes one clock after MDC falls, and the value registered at
the clock that raises MDC is shifted in. In a read the board releases MDIO
from the first turnaround bit and keeps the last 16 bits as MDIO_DATA.
