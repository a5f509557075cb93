Buffer manager registers
========================

.. register-table

The buffer manager answers its window, 0x000200 to 0x0002FF, on the memory
clock inside ``sdram_buffer``. The control unit reaches it through a
four-phase register crossing (``register_crossing``) and passes the low eight
address bits. The window registers every request, decodes it in the next
memory clock and raises ``reg_ack`` for one clock in the one after. It only
reads registers of the controller, so its values lag the controller by one to
three memory clocks. Pointers are word pointers with the wrap bit in bit 23.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 14 10 32

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000200
     - BUFFER_STATUS
     - r
     - 2:0
     - 0x2
     - 0 SDRAM initialised (mode register loaded, bursts may start), 1 ring
       empty (WRITE_POINTER equals ACK_POINTER), 2 reserve busy (the event
       builder's ``reserve_busy``, synchronized)
   * - 0x000201
     - WRITE_POINTER
     - r
     - 23:0
     - 0
     - end of the last whole block written, the pointer the record sender
       receives as ``wr_ptr``. A block still being written is not included.
   * - 0x000202
     - SEND_POINTER
     - r
     - 23:0
     - 0
     - end of the last read request taken from the record sender. A request
       carries no wrap bit, so the window gives it the wrap bit that puts the
       end at or behind WRITE_POINTER.
   * - 0x000203
     - ACK_POINTER
     - r
     - 23:0
     - 0
     - acknowledge pointer as held in the buffer, the value that ``ack_held``
       carries to the sender
   * - 0x000204
     - RING_FILL
     - r
     - 23:0
     - 0
     - WRITE_POINTER minus ACK_POINTER, words
   * - 0x000205
     - RING_PEAK
     - r
     - 23:0
     - 0
     - largest RING_FILL since the last BUFFER_CLEAR or memory reset
   * - 0x000206
     - BUSY_TIME
     - r
     - 31:0
     - 0
     - microseconds (100 memory clocks) with reserve busy high, saturating
   * - 0x000207
     - WAIT_TIME
     - r
     - 31:0
     - 0
     - microseconds in which a block waited for ring space, saturating
   * - 0x000208
     - BLOCKS_WRITTEN
     - r
     - 31:0
     - 0
     - blocks written to the ring, one for each step of WRITE_POINTER
   * - 0x000209
     - READ_REQUESTS
     - r
     - 31:0
     - 0
     - read requests taken from the record sender
   * - 0x00020A
     - REFUSED_TRIGGERS
     - r
     - 31:0
     - 0
     - triggers refused while the buffer reserve held busy, counted from the
       control unit's ``refused_reserve_toggle``
   * - 0x00020F
     - BUFFER_CLEAR
     - w
     - none
     - none
     - any write sets RING_PEAK to the current RING_FILL and clears
       0x000206 to 0x00020A

Access rules:

* Offsets 0x0B to 0x0E and 0x10 to 0xFF, a read of BUFFER_CLEAR and a write
  to any other register answer with ``reg_error`` and data 0 and change
  nothing. Write data is ignored.
* A block waits for ring space while the block FIFO holds words of a whole
  block that no write burst has taken yet and fewer than eight words of room
  remain before the acknowledge pointer. Because room is asked for a whole
  burst, a block can wait with up to seven words of the ring still free.
* BUSY_TIME and WAIT_TIME count memory clocks with their condition and step
  once per 100, so they are exact to one microsecond. They stop at 2^32 - 1
  (71.6 minutes). The other counters wrap at 2^32.
* A memory reset clears every register. After the reset the window takes
  the level of ``refused_reserve_toggle`` as its reference before it counts,
  so a reset alone counts no refusal.
* The ring holds at most 2^23 words, so RING_FILL and RING_PEAK never exceed
  8,388,608. ``free_words`` also counts the words of the block being
  written, so RING_FILL plus ``free_words`` can fall short of 2^23 by up to
  one block.
