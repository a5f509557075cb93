#!/usr/bin/env python3
"""Read nextpnr's pack-only log of one image and require every resource to fit the device.

  flow/pack_check.py IMAGE PACK_LOG

An image listed as pack:IMAGE in tb/known_misses.txt must still be over, and is
reported as a known miss; a listed image that fits fails until the list is mended.
"""
import pathlib
import re
import subprocess
import sys

image, log_path = sys.argv[1], pathlib.Path(sys.argv[2])
if not log_path.exists():
    sys.exit(f"pack_check: {log_path} missing")
rows = re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", log_path.read_text(errors="replace"))
if not rows:
    sys.exit(f"pack_check: no utilisation lines in {log_path}")

over = []
for name, used, available, _ in rows:
    used, available = int(used), int(available)
    if name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "DCCA", "EHXPLLL"):
        print(f"{image}: {name} {used}/{available} ({100 * used / available:.0f}%)")
    if used > available:
        over.append(f"{name} {used}/{available}")

known_miss = pathlib.Path(__file__).resolve().parent.parent / "tb" / "known_miss.sh"
listed = subprocess.run([str(known_miss), f"pack:{image}"], capture_output=True, text=True,
                        check=True).stdout.strip() != ""
if over and listed:
    print(f"KNOWN MISS pack:{image}: over the device in " + ", ".join(over))
elif over:
    sys.exit(f"FAIL pack:{image}: over the device in " + ", ".join(over))
elif listed:
    sys.exit(f"FIXED pack:{image} fits, remove it from tb/known_misses.txt")
else:
    print(f"PASS pack:{image}: fits the device")
