#!/usr/bin/env python3
"""Read a configuration flash image back and check its layout.

  flow/flash_check.py IMAGE

Each slot must hold one LFE5U-85F bitstream that starts within 4 KB of the slot
and ends with the DONE command inside it, with only erased bytes (0xFF) or the
.bit header ahead of it, no second bitstream inside it, and the next boot
address of flow/flash_layout.py with multi-boot enabled. The unused quarter must
be erased. ecpunpack decodes each bitstream, checking its CRCs; the boot address
is the BOOTADDR word of tile EFB1_PICB1 (address bits 23:16) and multi-boot is
bit 20 of control register 0, as packing test configurations with and without
ecppack --bootaddr showed.
"""
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import tempfile

from flash_layout import DONE, FLASH_SIZE, PREAMBLE, SLOT_SIZE, SLOTS, UNUSED

LFE5U_85F = 0x41113043
MULTIBOOT = 0x00100000


def header_only(lead):
    """Whether the bytes ahead of a preamble are erased bytes and at most one .bit header."""
    text = lead.lstrip(b"\xff")
    if not text:
        return True
    if not text.startswith(b"\x00"):
        return False
    body = text[1:].rstrip(b"\xff")
    return all(byte == 0 or 32 <= byte < 127 for byte in body)


def structure(image, name, start):
    """Checks one slot's bytes; returns the problems and the bitstream's bytes."""
    slot = image[start:start + SLOT_SIZE]
    problems = []
    preamble = slot.find(PREAMBLE)
    if preamble < 0 or preamble > 4096:
        return [f"{name}: no bitstream preamble within 4 KB of {start:#08x}"], None
    if not header_only(slot[:preamble]):
        problems.append(f"{name}: bytes ahead of the preamble at {start + preamble:#08x} are neither erased "
                        f"nor a .bit header (the slot starts inside other data)")
    end = len(slot.rstrip(b"\xff"))
    if slot[end - len(DONE):end] != DONE:
        problems.append(f"{name}: the data ending at {start + end:#08x} does not end with the DONE command")
    second = slot.find(PREAMBLE, preamble + len(PREAMBLE), end)
    if second >= 0:
        problems.append(f"{name}: a second bitstream preamble at {start + second:#08x}, inside this bitstream")
    size = end - preamble
    print(f"{name}: preamble at {start + preamble:#08x}, DONE ends at {start + end - 1:#08x}, {size} bytes, "
          f"{100 * size / SLOT_SIZE:.1f}% of the slot")
    return problems, b"\xff\x00\xff" + slot[preamble:end] + b"\xff" * 4


def decode(name, bitstream, boot):
    """Unpacks one bitstream and checks device, multi-boot and next boot address."""
    with tempfile.TemporaryDirectory() as folder:
        bit = pathlib.Path(folder) / f"{name}.bit"
        text = pathlib.Path(folder) / f"{name}.config"
        bit.write_bytes(bitstream)
        result = subprocess.run(["ecpunpack", str(bit), str(text)], capture_output=True, text=True)
        if result.returncode != 0 or not text.exists():
            return [f"{name}: ecpunpack failed: {result.stderr.strip().splitlines()[-1:]}"]
        config = text.read_text()
    problems = []
    device = re.search(r"device ID: 0x([0-9a-f]+)", result.stderr)
    control = re.search(r"set control reg 0 to 0x([0-9a-f]+)", result.stderr)
    if not device or not control or "program DONE" not in result.stderr:
        return [f"{name}: ecpunpack did not report the device, control register 0 and DONE"]
    if int(device.group(1), 16) != LFE5U_85F:
        problems.append(f"{name}: device ID {device.group(1)}, expected {LFE5U_85F:08x} (LFE5U-85F)")
    if not int(control.group(1), 16) & MULTIBOOT:
        problems.append(f"{name}: multi-boot not enabled (control register 0 {control.group(1)})")
    tile = re.search(r"^\.tile \S+:EFB1_PICB1\n(.*?)(?=^\.|\Z)", config, re.M | re.S)
    if not tile:
        return problems + [f"{name}: no EFB1_PICB1 tile in the unpacked configuration"]
    word = re.search(r"^word: BOOTADDR ([01]{8})$", tile.group(1), re.M)
    found = int(word.group(1), 2) << 16 if word else 0
    print(f"{name}: next boot address {found:#08x}, control register 0 {control.group(1)}")
    if found != boot:
        problems.append(f"{name}: next boot address {found:#08x}, expected {boot:#08x}")
    return problems


if len(sys.argv) != 2:
    sys.exit(__doc__)
image = pathlib.Path(sys.argv[1]).read_bytes()
if len(image) > FLASH_SIZE:
    sys.exit(f"FAIL flash image: {len(image)} bytes, more than the flash's {FLASH_SIZE}")
image += b"\xff" * (FLASH_SIZE - len(image))

problems = []
decoded = []
for name, start, boot in SLOTS:
    found, bitstream = structure(image, name, start)
    problems += found
    if bitstream and not found:
        decoded.append((name, bitstream, boot))
if image[UNUSED[0]:UNUSED[1]].strip(b"\xff"):
    problems.append(f"unused area {UNUSED[0]:#08x} to {UNUSED[1] - 1:#08x} is not erased")

with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
    for found in pool.map(lambda job: decode(*job), decoded):
        problems += found

for problem in problems:
    print(f"FAIL {problem}")
if problems:
    sys.exit(f"FAIL flash image {sys.argv[1]}: {len(problems)} problem(s)")
print(f"PASS flash image {sys.argv[1]}: three bitstreams in their slots with their boot addresses")
