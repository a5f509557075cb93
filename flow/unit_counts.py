#!/usr/bin/env python3
"""LUT, FF, block RAM and multiplier count of every unit of a synthesized image.

usage: unit_counts.py IMAGE NETLIST.json [IMAGE NETLIST.json] > TABLE.md
"""
import json
import re
import sys
from collections import defaultdict

# UNITS AND ESTIMATES
# The requirements' table: count per image (physics, calibration), LUTs,
# block RAMs and multipliers each. A cell belongs to the first unit whose
# instance path matches. Synthesis names a LUT after a net it drives, which
# can lie in a neighbouring unit, so the LUT split between units is close but
# not exact; the totals are exact.
UNITS = [
    ("Link receiver, deframer, CRC, elastic FIFO", r"link\[\d\]\.receiver\.", (8, 8), 600, 1, 0),
    ("Sequence decoder, pedestal and gain correction", r"core\.g_link\[\d\]\.decoder\.", (8, 8), 700, 2, 1),
    ("Cluster finder", r"core\.g_link\[\d\]\.finder\.", (8, 8), 3000, 6, 8),
    ("Centroid and width normalizer", r"core\.g_pair\[\d\]\.normalizer\.", (4, 4), 1500, 0, 4),
    ("Per-pad charge histogrammer", r"core\.g_link\[\d\]\.(g_histogram\.)?histogram", (0, 8), 600, 6, 0),
    ("Event builder and record formatter", r"(builder\.|core\.)", (1, 1), 2500, 16, 0),
    ("SDRAM controller and buffer manager", r"buffer\.", (1, 1), 2500, 8, 0),
    ("Ethernet MAC, UDP and register bus", r"ethernet\.", (1, 1), 3500, 8, 0),
    ("Clocks, resets, trigger, busy, link monitor", r"(control\.|clocks\.|pins\.|link\[\d\]\.)", (1, 1), 1500, 0, 0),
]

# A CCU2C holds two LUT4s and a 16x4 distributed RAM four, so the LUT
# column counts LUT4 equivalents as the requirements' estimates do.
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 4}


def count(path):
    netlist = json.load(open(path))
    modules = [m for m in netlist["modules"].values() if "cells" in m and len(m["cells"]) > 1000]
    if len(modules) != 1:
        sys.exit(f"unit_counts: FAIL {path} holds no single top module")
    totals = defaultdict(lambda: defaultdict(int))
    for name, cell in modules[0]["cells"].items():
        unit = next((u[0] for u in UNITS if re.match(u[1], name)), "other")
        kind = cell["type"]
        if kind in LUT_WEIGHT:
            totals[unit]["lut"] += LUT_WEIGHT[kind]
        elif kind == "TRELLIS_FF":
            totals[unit]["ff"] += 1
        elif kind == "DP16KD":
            totals[unit]["ebr"] += 1
        elif kind == "MULT18X18D":
            totals[unit]["mult"] += 1
    return totals


args = sys.argv[1:]
if not args or len(args) % 2:
    sys.exit(__doc__)
images = [(args[i], count(args[i + 1])) for i in range(0, len(args), 2)]

print("| Unit | Image | Count | LUTs each (estimate) | FFs each | EBRs each (estimate) | MULTs each (estimate) | Above a quarter |")
print("|---|---|---|---|---|---|---|---|")
for name, pattern, counts, lut, ebr, mult in UNITS + [("other", None, (1, 1), 0, 0, 0)]:
    for column, (image, totals) in enumerate(images):
        number = counts[1 if image == "calibration" else 0]
        unit = totals.get(name)
        if not number or not unit:
            continue
        each = {key: unit[key] / number for key in ("lut", "ff", "ebr", "mult")}
        over = [label for label, got, want in (("LUTs", each["lut"], lut), ("EBRs", each["ebr"], ebr),
                                               ("MULTs", each["mult"], mult))
                if want and got > 1.25 * want or not want and got > 0 and name != "other"]
        print(f"| {name} | {image} | {number} | {each['lut']:.0f} ({lut}) | {each['ff']:.0f} | "
              f"{each['ebr']:.1f} ({ebr}) | {each['mult']:.1f} ({mult}) | {', '.join(over) or 'no'} |")
for image, totals in images:
    lut = sum(unit["lut"] for unit in totals.values())
    ebr = sum(unit["ebr"] for unit in totals.values())
    mult = sum(unit["mult"] for unit in totals.values())
    print(f"\n{image}: {lut} LUT4 equivalents, {sum(u['ff'] for u in totals.values())} FFs, {ebr} EBRs, {mult} MULTs")
