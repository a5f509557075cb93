Clocks, resets and interface timing
===================================

Clocks
------

The board oscillator (50 MHz, 3.3 V) enters on the GPLL input pin of bank 0
and feeds two PLLs. PLL A gives the core, SDRAM, SDRAM read-capture and
control clocks, and PLL B gives the Ethernet transmit clock. Each front-end
forwards its own 120 MHz link clock on a PCLK pair, and the PHY drives RXC on
a PCLK pin of bank 1. Every clock below uses one primary clock network, 14 of
the device's 16.

.. list-table::
   :header-rows: 1

   * - Net
     - Frequency
     - Source
     - Contents
   * - ``control_clk``
     - 50 MHz
     - PLL A CLKOS3
     - register bus, resets, trigger, busy, link monitor, Ethernet register side
   * - ``core_clk``
     - 75 MHz
     - PLL A CLKOP (also the feedback)
     - decoders, finders, normalizers, formatter, histograms, event builder
   * - ``memory_clk``
     - 100 MHz
     - PLL A CLKOS
     - SDRAM controller and buffer manager, SDRAM clock and command pins
   * - ``capture_clk``
     - 100 MHz, 322.5 degrees
     - PLL A CLKOS2
     - SDRAM data pins, read capture and write launch
   * - ``tx_clk``
     - 125 MHz
     - PLL B CLKOP
     - MAC transmit, record sender, RGMII TXD and TXC
   * - ``rgmii_rxc``
     - 125 MHz
     - PHY, PCLKT1_1
     - MAC receive, request parsing
   * - ``link_clk[k]``
     - 120 MHz, own oscillator per front-end
     - PCLK pair of the link's bank
     - link capture, word alignment, deframer, CRC, elastic FIFO write

PLL settings
~~~~~~~~~~~~

The settings come from ``ecppll -i 50 -o 75 --clkout1 100 --clkout2 100
--phase2 322.5 --clkout3 50`` for PLL A and ``ecppll -i 50 -o 125`` for PLL B.
Both PLLs run their feedback from CLKOP.

.. list-table::
   :header-rows: 1

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - VCO
     - Output dividers
     - Phase
   * - A
     - 2
     - 3
     - 600 MHz
     - CLKOP 8, CLKOS 6, CLKOS2 6, CLKOS3 12
     - CLKOS2 CPHASE 9, FPHASE 3 (others CPHASE 4, FPHASE 0)
   * - B
     - 2
     - 5
     - 625 MHz
     - CLKOP 5
     - CPHASE 2

A CPHASE step is one VCO period (60 degrees of a 100 MHz output) and an
FPHASE step an eighth of it (7.5 degrees). PLL A is held at the upper-left
PLL site, whose dedicated input is the oscillator pin, because the SDRAM
clocks are the ones whose jitter enters a timing budget. PLL B reaches the
oscillator through the fabric.

Resets
------

Every domain reset is asserted asynchronously and released on its own clock
through ``reset_sync``. All requests are registered in the control domain, so
the asynchronous inputs never see decode glitches.

The core reset reaches about 15,600 flip-flops, so it is not one net. Each
core-domain unit (every decoder, finder, histogrammer, normalizer, record
buffer, builder link, the core registers and the core sides of the link
FIFOs, the buffer manager and the control unit) takes a registered copy
(``reset_copy``) and the largest copy drives about 1,200 loads. Every copy
sits one core clock behind the synchronizer, so all core units still leave
reset in the same cycle. The copies carry a keep attribute, because Yosys
would otherwise merge them back into one flip-flop.

Power-up runs in this order:

1. The control domain leaves reset three control clocks after PLL A locks.
2. After 64 further control clocks the memory, core and receive domains are
   released, and the transmit domain when PLL B is locked as well. The
   receive domain leaves reset only once RXC runs.
3. The PHY reset pin is released 2^19 control clocks (10.5 ms) after the
   control domain, independently of the Ethernet domain resets, because RXC
   exists only after the PHY reset.
4. Each link is released with the others and then waits for the link monitor
   to include it (clock alive and locked for the stable time).

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - What it does alone
   * - ``control_rst_n``
     - loss of PLL A lock
     - resets every other domain too, because all requests are control
       registers
   * - ``memory_rst_n``
     - host bit 0 of the reset register
     - SDRAM controller and buffer manager, as the buffer's own document
       states
   * - ``core_rst_n``
     - host bit 1
     - core and event builder. Triggers are refused and counted as busy while
       the trigger path to the core is held in reset, and a core register
       access waits and is carried out after the reset.
   * - ``tx_rst_n``, ``rx_rst_n``
     - host bit 2, and loss of PLL B lock for transmit
     - Ethernet transmit and receive sides
   * - ``link_rst_n[k]``
     - host bit 8+k, link monitor on a dead clock
     - the link is excluded at once and rejoins after the monitor's stable
       time and the event builder's rejoin time
   * - ``phy_reset_n`` (pin)
     - control reset
     - PHY hardware reset

A host reset bit starts a 64-cycle pulse (1.28 us), so a reset of the
Ethernet domains can be requested over Ethernet. The link monitor resets a
link with a pulse of one to two microseconds when its clock stops, so that
the receiver starts clean when the clock returns. It does not hold the
reset, since a link in reset stops its own clock-alive toggle.

Register crossings
~~~~~~~~~~~~~~~~~~

The core windows and the buffer manager's window (memory domain) are
reached through a four-phase request and acknowledge handshake. The control side holds address and data while the request level
is high, and the core side holds the reply while the acknowledge level is
high. Each side resets only with its own domain:

* A core reset in the middle of an access drops the acknowledge. The request
  is still high, so it is carried out once more after the reset. A read has
  no side effect, and a write lands in the freshly reset register.
* An access that arrives during a core reset waits and completes when the
  core leaves reset, unless the bus time-out (4,096 control clocks, 82 us)
  comes first. It then answers an error and cancels the reply. A request
  that arrives while a cancelled one is still open is refused with an error.
* A control reset drops the request. The core side finishes the access in
  progress, sees the request low and returns to idle.

Clock-domain crossings
----------------------

These are the crossings that the top level and the control unit create. The
units list their own.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Synchronizer
   * - control
     - core
     - register request level, address and data
     - ``sync_bits`` on the level, data held stable (``register_crossing``)
   * - core
     - control
     - register acknowledge level and reply
     - ``sync_bits`` on the level, reply held stable
   * - control
     - core
     - trigger records (event number and time stamp)
     - ``pulse_sync`` on the record strobe, with an acknowledge back through
       ``pulse_sync``; the record is held stable for at least 26 control
       clocks and sampled by the core on the strobe
   * - core
     - control
     - ``reserve_busy``
     - ``sync_bits`` (level, resets to busy)
   * - control
     - core
     - ``link_included[7:0]``
     - ``sync_bits`` per bit (independent levels)
   * - link k
     - control
     - ``clock_toggle``, ``locked``
     - ``sync_bits`` (toggle and level)
   * - control
     - memory, core, tx, rx, link k
     - domain reset requests
     - ``reset_sync``
   * - PLL B
     - control
     - lock
     - ``sync_bits``, and asynchronously into the transmit reset
   * - pin
     - control
     - ``trigger_in``
     - ``sync_bits`` and a rising-edge detector
   * - memory
     - capture
     - ``sd_dq_out``, ``sd_dq_oe``
     - none, fixed phase from one PLL: 8.96 ns from launch to capture
   * - capture
     - memory (falling edge)
     - read data
     - none, fixed phase: 6.04 ns, then 5 ns to the rising edge
   * - memory
     - capture
     - ``memory_rst_n`` into the data-pin enable register
     - asynchronous assertion, release 8.96 ns before the next capture edge

The held address, data and reply of the register crossing are written at
least two destination clocks before the synchronized level that announces
them, so their routed delay must stay below two destination periods
(26.7 ns into the core, 40 ns back to control). A first routed test of the
top level, with stubs in place of the units, reported at most 2.44 ns from
control to core and 8.41 ns from core to control over all paths between the
two nets.

The last three are related clocks of PLL A. nextpnr times each clock net on
its own and only reports the largest delay between two nets, so the routed
delays of the memory-to-capture and capture-to-memory paths must stay below
8.96 ns and 6.04 ns less the register setup. The same test reported 1.59 ns
and 1.35 ns for them.

SDRAM interface
---------------

The SDRAM clock leaves through an output DDR register driven inverted, so its
rising edge reaches the device half a period after the command and address
pins change. Commands use I/O registers on ``memory_clk``. The data pins use
output and input registers on ``capture_clk``, because the two registers of
one pin share the I/O logic clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Min
     - Max
     - Source
   * - FPGA clock to pad, I/O register, LVCMOS33
     - 2.0 ns
     - 4.0 ns
     - assumed
   * - FPGA pad to input register, relative to the same clock tree
     - 0.5 ns
     - 1.5 ns
     - assumed
   * - Input register setup, hold
     - 0.3 ns
     - 0.3 ns
     - assumed
   * - Skew between the SDRAM clock pin and other SDRAM pins
     -
     - 0.5 ns
     - assumed
   * - Board flight, each way
     - 0.5 ns
     - 0.5 ns
     - assumed
   * - SDRAM tAC (CL 3), tOH
     - 2.7 ns (tOH)
     - 5.4 ns (tAC)
     - assumed, common 8M x 32 part
   * - SDRAM tIS, tIH
     - 1.5 ns, 0.8 ns
     -
     - assumed, common 8M x 32 part

The Trellis timing database for speed grade 7 gives 0.86 ns for the output
DDR register, 1.90 ns to 2.43 ns for the LVCMOS33 output buffer, 0.96 ns to
1.06 ns for its input buffer, and 0.35 ns setup and 0.22 ns hold for the
input DDR register. These lie inside the assumed ranges. The clock tree delay
cancels, because the SDRAM clock and the capture clock both come from PLL A
through the primary network to the same kind of I/O logic.

Commands and address change at the memory edge and are sampled 5 ns later,
so setup and hold at the device are both 5.0 - 0.5 = 4.5 ns against 1.5 ns
and 0.8 ns.

Write data leaves on the capture edge 8.96 ns after the memory edge of its
command and is sampled at the device with that command, 5 ns after the next
memory edge. Setup is 15 - 8.96 - 0.5 = 5.54 ns and hold is
18.96 - 15 - 0.5 = 3.46 ns.

With CAS latency 3, the device drives the data of a READ sampled at edge E
tAC after E + 20 ns and holds it tOH after E + 30 ns. At the capture register
it is valid from E + 20 + 4.0 + 0.5 + 5.4 + 0.5 + 1.5 + 0.3 (setup) until
E + 30 + 2.0 + 0.5 + 2.7 + 0.5 + 0.5 - 0.3 (hold). With E at 15 ns after the
memory edge that registered the command, the window is 47.2 ns to 50.9 ns,
3.7 ns wide, centred at 49.05 ns or 325.8 degrees. The nearest PLL step is
322.5 degrees (48.96 ns), which leaves 1.76 ns before and 1.94 ns after the
capture edge.

Read latency. The READ is on ``sd_*`` in cycle 0. The command register puts it
on the pins at edge 1, the device samples it at 1.5, and the data is captured
at 4.9 (48.96 ns). The input DDR register presents it at 5.9, the
falling-edge stage takes it at 6.5 and ``sd_dq_in`` holds it in cycle 7, so the
top level sets the buffer's ``READ_LATENCY`` to 7. The I/O ring testbench
(``tb/control/io_ring_tb.sv``) checks this with the primitive and SDRAM
models.

Simulation has no board or pad delays. To land in the same window, the
SDRAM model must return read data with a round trip (its ``T_RETURN``) of
5.0 ns, which is the nominal clock-to-pad, both flights and the pad-to-register
delay. Any value from 1.3 ns to 8.5 ns captures the same word. The I/O ring
testbench passes at 1.5 ns, 5.0 ns and 8.3 ns, and at 0 ns it misses every
word of the burst.

RGMII
-----

Transmit data and TXC leave from output DDR registers on ``tx_clk``, TXC with
1 in the first half and 0 in the second, so the clock is edge-aligned with
the data at the pins. The PHY adds the transmit clock delay (RGMII-ID). The
pins sit in one bank with the same cell, so the output skew is assumed below
0.3 ns against the 0.5 ns that a delay-adding PHY tolerates.

Receive data is captured by input DDR registers clocked from RXC through its
PCLK pin and the primary network. The capture point then lies later than the
RXC edge at the pin by the clock insertion less the data input delay, called
D here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - RXC to data at the pins, PHY delay on: setup, hold
     - 1.0 ns, 1.0 ns
     - assumed, RGMII with internal delay
   * - RXC to data at the pins, PHY delay off: skew
     - within 0.5 ns of the edge
     - assumed, RGMII without internal delay
   * - Input DDR register setup, hold
     - 0.35 ns, 0.22 ns
     - Trellis timing database, speed grade 7
   * - D, PCLK pin through the primary network to edge I/O logic, less the
       data input delay
     - 1.5 ns to 3.0 ns
     - assumed

With the PHY's receive delay on, the capture needs D between -0.65 ns and
0.78 ns, and the assumed D misses that window. With the receive delay off,
the data changes within 0.5 ns of each RXC edge and is stable for 3.0 ns, so
the capture needs D between 0.85 ns and 3.28 ns, which the assumed D meets. The
PHY must therefore be strapped to add the transmit delay only (RGMII-TXID).
This departs from the plan, which let the PHY add both delays. D must be
taken from the routed design before the board is built.

Front-end links
---------------

The front-ends are ours, so the link launches data edge-aligned with its
forwarded clock on both edges, 4.167 ns per bit. Capture uses the same PCLK
structure as RGMII receive.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Front-end launch skew, data to clock
     - 0.3 ns
     - assumed
   * - Cable and connector skew between pairs
     - 0.4 ns
     - assumed
   * - Clock jitter, half of peak to peak
     - 0.1 ns
     - assumed
   * - Input DDR register setup, hold
     - 0.35 ns, 0.22 ns
     - Trellis timing database, speed grade 7
   * - D, as for RGMII
     - 1.5 ns to 3.0 ns
     - assumed

Data is stable at the pins from 0.8 ns to 3.37 ns after each clock edge. The
capture needs D between 1.15 ns and 3.15 ns, which leaves 0.35 ns at the low
end of the assumed D and 0.15 ns at the high end. The word alignment of the
receiver does not correct a bit-level skew, so D must be taken from the
routed design, and the fixed input delay cell (DELAYG) on the data pairs is
the remedy if it falls outside.

Configuration flash
-------------------

The flash controller runs on ``control_clk`` (50 MHz) and makes each SPI
bit of four control clocks, so SCK runs at 12.5 MHz. MOSI changes with the
falling SCK at the start of a bit, SCK rises 40 ns later, and MISO is
registered 60 ns into the bit, in the middle of the high half. SCK leaves
through USRMCLK, whose path to the CCLK pin runs through the configuration
logic and has no figure in the Trellis timing database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - USRMCLK input to the CCLK pin
     - 2 ns to 10 ns
     - assumed
   * - FPGA clock to MOSI and CS_N pads, LVCMOS33
     - 6.2 ns to 7.5 ns
     - routed wire below, with the Trellis output buffer
   * - Board flight, each way
     - 0.5 ns
     - assumed
   * - Flash tDVCH, tCHDX (data setup, hold to SCK)
     - 2 ns, 5 ns
     - assumed, W25Q128JV class
   * - Flash tSLCH, tCHSH (CS_N setup, hold to SCK)
     - 5 ns, 5 ns
     - assumed, W25Q128JV class
   * - Flash tCLQV (SCK low to MISO valid)
     - 7 ns
     - assumed, W25Q128JV class

MOSI and CS_N leave from fabric flip-flops, and the routed images give
3.57 ns to 5.91 ns from the flip-flop to the pad (below), so with the
output buffer's 2.43 ns at most the pad changes 8.4 ns after the control
edge. MOSI setup at the flash is then at least 40 - 8.4 + 2 - 0.5 = 33.1 ns
against 2 ns, and its hold 40 - 10 + 2 - 0.5 = 31.5 ns against 5 ns. MISO
is valid at most 10 + 7 + 0.5 + 1.06 + 4.13 = 22.7 ns after the falling SCK
that starts the bit and is taken at 60 ns, so the margin is about 37 ns less
the register's setup. CS_N falls two control clocks (40 ns) before the first
rising SCK and rises one control clock (20 ns) after the last falling SCK,
well clear of the assumed tSLCH and tCHSH of 5 ns. Every margin is tens of
nanoseconds, so the flash pins carry no constraint beyond the control
clock, and only the USRMCLK delay, which is assumed, could change that.

PHY management
--------------

The MDIO master runs on ``control_clk`` with MDC at 2.5 MHz (200 ns high,
200 ns low). MDIO changes one control clock after the falling MDC, and is
registered on the control clock that raises MDC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - PHY MDIO setup, hold to rising MDC
     - 10 ns, 10 ns
     - IEEE 802.3 clause 22, assumed met by the PHY
   * - PHY MDC rising to MDIO valid on a read
     - 0 ns to 300 ns
     - IEEE 802.3 clause 22, assumed met by the PHY

A write gives the PHY 200 - 20 - 4.0 - 0.5 = 175.5 ns of setup and at least
200 + 20 ns of hold. On a read the PHY drives the bit after one rising MDC
and the master registers it on the next, 400 ns later, so the PHY's 300 ns
leave about 95 ns after the pad and flight delays.

Routed pin delays
-----------------

``flow/pin_timing.py`` reads every routed arc between a pad and the first
register or I/O logic cell behind it. These are the physics seeds 1 to 4
of 4c7d53d, whose shell is bound from one placement, so the calibration
image binds the same cells.

.. list-table::
   :header-rows: 1

   * - Interface
     - Register
     - Routed pad to register or register to pad
   * - Link data, RGMII receive, SDRAM data in
     - input register in the I/O logic
     - 0.05 ns (RXC to its clock buffer 0.60 ns to 1.06 ns, link clocks 0.25 ns)
   * - SDRAM clock, command and data out, RGMII transmit
     - output register in the I/O logic
     - 0.10 ns
   * - SDRAM data output enable
     - fabric LUT into the tristate
     - 0.15 ns to 1.91 ns
   * - Flash MOSI and CS_N, MISO
     - fabric flip-flops
     - 3.57 ns to 5.91 ns out, 3.94 ns to 4.13 ns in
   * - MDC, MDIO
     - fabric flip-flops
     - 1.91 ns to 2.61 ns out, 2.28 ns to 2.50 ns in

nextpnr gives the primary clock network no delay in its routed arcs, so the
clock side of each capture reads 0.00 ns and D of the link and RGMII
budgets above stays the assumed 1.5 ns to 3.0 ns. The I/O-register
interfaces do not depend on the placement, and the fabric ones keep tens of
nanoseconds of margin.
