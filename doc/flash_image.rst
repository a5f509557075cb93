Flash image
===========

The configuration flash (128 Mbit, 4 KB sectors) holds three bitstreams, one
in each of the first three 4 MB slots. Every bitstream carries the next boot
address that a PROGRAMN pulse loads, so physics and calibration point at each
other and the golden image points at physics. The device loads address 0 at
power-up.

.. list-table::
   :header-rows: 1

   * - Slot
     - Image
     - Next boot address
   * - 0x000000 to 0x3FFFFF
     - golden (physics build, variant 2)
     - 0x400000
   * - 0x400000 to 0x7FFFFF
     - physics
     - 0x800000
   * - 0x800000 to 0xBFFFFF
     - calibration
     - 0x400000
   * - 0xC00000 to 0xFFFFFF
     - unused, erased
     -

Making the image
----------------

The golden image is synthesized and routed on its own (``make pnr-golden``),
because its identification constant changes the netlist. ``make flash-image``
takes seed ``FLASH_SEED`` (1) of each image from ``build/pnr/<image>/``, or
the routed configurations that ``FLASH_CONFIGS`` names in the order golden,
physics, calibration, and writes into ``build/flash/``:

1. each bitstream with ``ecppack --compress --bootaddr``, giving its next
   boot address;
2. ``tpc_flash.bin``, 16 MB of 0xFF with each ``.bit`` file 256 bytes into
   its slot, as Diamond and ecpmulti place them (``flow/flash_image.py``);
3. the check of ``tpc_flash.bin``, which must pass, and of two bad images,
   which must fail: the same bitstreams joined by ecpmulti, and a planted
   overlap with the calibration bitstream moved to 64 KB before the end of
   the physics one.

We do not build the image with ecpmulti. It rewrites the boot address of
every input to the next input's address and that of the last input to 0,
whatever ecppack wrote, so its calibration image would reload the golden
one (the design review's case). The target keeps ecpmulti's image as the
bad input that shows this.

The check
---------

``flow/flash_check.py`` reads the image back and requires, for every slot:

* the bitstream preamble (0xFFFF BDB3) within 4 KB of the slot start, with
  only 0xFF and a ``.bit`` header ahead of it;
* the last programmed byte of the slot closing the DONE command
  (0x5E000000), and no second preamble between the two;
* ecpunpack to decode the bitstream, which checks its frame CRCs, with the
  LFE5U-85F device ID;
* the multi-boot bit and the next boot address of the table above.

The unused quarter must be erased. An image longer than 16 MB fails, and a
shorter one is taken as erased to the end.

Where ecppack writes the boot address
-------------------------------------

We packed an empty LFE5U-85F configuration with ecppack 1.4-12-ge821bcb
without ``--bootaddr``, with ``--bootaddr 0x400000`` and with ``0x800000``,
compressed and uncompressed, and compared the files and their ecpunpack
output. The boot address changes two things:

* control register 0 (command 0x22 in the bitstream header) goes from
  0x40000000 to 0x40100000, so bit 20 enables multi-boot, and the header's
  CRC changes with it;
* the frame data of tile EFB1_PICB1 holds the word BOOTADDR, address bits
  23:16, which ecpunpack prints most significant bit first (``01000000`` for
  0x400000, ``10000000`` for 0x800000). The Trellis database places its
  eight bits in frames 46 to 62 of that tile, bit 1.

Uncompressed, 0x400000 changes six bytes: control register 0, the CRC after
it, one byte of one frame and that frame's CRC. Compressed, the two boot
addresses give files of equal length that differ only in the frames. We could not confirm on a device that PROGRAMN reloads
from BOOTADDR, that a failed configuration falls back to address 0, or
whether the 256 bytes of 0xFF ahead of a bitstream are needed; these rest on
ECP5 multi-boot and are assumed.

Trial
-----

``make flash-image`` ran at commit 467fd8e on the routed configurations of
``make pnr-golden`` (seed 1), ``make pnr`` physics seed 1 and calibration
seed 4 (``FLASH_CONFIGS``), all three with the same shell placement. It
took 24 s.

.. list-table::
   :header-rows: 1

   * - Image
     - Bitstream
     - Slot used
     - Next boot address
   * - golden
     - 1,836,471 bytes
     - 43.8%
     - 0x400000
   * - physics
     - 1,836,472 bytes
     - 43.8%
     - 0x800000
   * - calibration
     - 1,996,845 bytes
     - 47.6%
     - 0x400000

The image passed. ecpmulti's image failed on exactly one point (calibration
next boot address 0x000000, expected 0x400000), and the planted overlap
failed twice (a second preamble inside the physics bitstream, no preamble in
the calibration slot). An earlier trial at 3483cb9, with physics seed 2
standing in for the golden image, gave the same verdicts.
