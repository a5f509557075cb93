"""Configuration flash layout: slots, next boot addresses and the bitstream markers."""

FLASH_SIZE = 16 * 1024 * 1024
SLOT_SIZE = 0x400000

# image, slot start, next boot address packed into its bitstream
SLOTS = [
    ("golden", 0x000000, 0x400000),
    ("physics", 0x400000, 0x800000),
    ("calibration", 0x800000, 0x400000),
]
UNUSED = (0xC00000, FLASH_SIZE)

# Diamond and ecpmulti put 256 bytes of 0xFF ahead of each bitstream in the flash
LEAD_PAD = 256

PREAMBLE = b"\xff\xff\xbd\xb3"
DONE = b"\x5e\x00\x00\x00"           # ISC_PROGRAM_DONE, the last command of a bitstream
