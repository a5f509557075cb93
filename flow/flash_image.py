#!/usr/bin/env python3
"""Assemble the configuration flash image from three bitstreams, or plant an overlap in one.

  flow/flash_image.py assemble OUT GOLDEN.bit PHYSICS.bit CALIBRATION.bit
  flow/flash_image.py plant-overlap IN OUT
"""
import pathlib
import sys

from flash_layout import FLASH_SIZE, LEAD_PAD, SLOT_SIZE, SLOTS


def assemble(out, bitstreams):
    image = bytearray(b"\xff" * FLASH_SIZE)
    for (name, start, _), path in zip(SLOTS, bitstreams):
        data = pathlib.Path(path).read_bytes()
        if LEAD_PAD + len(data) > SLOT_SIZE:
            sys.exit(f"flash_image: {name} bitstream of {len(data)} bytes does not fit its slot")
        image[start + LEAD_PAD:start + LEAD_PAD + len(data)] = data
        print(f"{name}: {len(data)} bytes at {start + LEAD_PAD:#08x}")
    pathlib.Path(out).write_bytes(image)


def used_span(image, start):
    """First and last non-erased byte of a slot, as offsets into the image."""
    slot = bytes(image[start:start + SLOT_SIZE])
    first = len(slot) - len(slot.lstrip(b"\xff"))
    return start + first, start + len(slot.rstrip(b"\xff"))


def plant_overlap(source, out):
    # The calibration bitstream, with the 0xFF that opens its file, is moved
    # to start 64 KB before the physics bitstream ends
    image = bytearray(pathlib.Path(source).read_bytes())
    _, physics_end = used_span(image, SLOTS[1][1])
    first, last = used_span(image, SLOTS[2][1])
    moved = bytes(image[first - 1:last])
    image[SLOTS[2][1]:SLOTS[2][1] + SLOT_SIZE] = b"\xff" * SLOT_SIZE
    target = physics_end - 0x10000
    image[target:target + len(moved)] = moved
    pathlib.Path(out).write_bytes(image)
    print(f"planted: calibration bitstream moved to {target:#08x}, 64 KB before the physics one ends")


if sys.argv[1:2] == ["assemble"] and len(sys.argv) == 6:
    assemble(sys.argv[2], sys.argv[3:])
elif sys.argv[1:2] == ["plant-overlap"] and len(sys.argv) == 4:
    plant_overlap(sys.argv[2], sys.argv[3])
else:
    sys.exit(__doc__)
