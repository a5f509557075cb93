#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 netlist as a small PNG, one colour per unit."""
import argparse
import collections
import json
import re
import struct
import sys
import zlib

# UNITS, FIRST MATCH WINS
UNITS = [
    ("finder", r"finder|merge_walk|time_split|peak_test|token_queue|probe_queue|peak_queue", (230, 60, 50)),
    ("normalizer", r"normaliz|pair_buffer|divider|sqrt", (250, 160, 40)),
    ("histogrammer", r"histogram", (170, 90, 200)),
    ("decoder", r"decoder", (240, 220, 60)),
    ("core registers", r"core_reg|registers_core|readout_core|\bcore\.", (200, 200, 120)),
    ("link receiver", r"receiver|link_rx|links?\[", (60, 170, 230)),
    ("event builder", r"builder", (60, 190, 90)),
    ("SDRAM buffer", r"sdram|buffer", (40, 120, 120)),
    ("Ethernet", r"ethernet|eth_|rgmii", (70, 90, 220)),
    ("control", r"control|trigger|reset|monitor|clock", (150, 150, 150)),
]
OTHER = ("other", (90, 90, 90))
BACKGROUND = (245, 245, 245)
EMPTY_TILE = (225, 225, 225)


def unit_of(name):
    for unit, pattern, colour in UNITS:
        if re.search(pattern, name):
            return unit, colour
    return OTHER


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="JSON written by nextpnr --write")
parser.add_argument("png")
parser.add_argument("--scale", type=int, default=6)
parser.add_argument("--columns", type=int, default=126, help="device tile columns (LFE5U-85F)")
parser.add_argument("--rows", type=int, default=95, help="device tile rows (LFE5U-85F)")
args = parser.parse_args()

with open(args.netlist) as handle:
    design = json.load(handle)
modules = design.get("modules", {})
if len(modules) != 1:
    sys.exit(f"placement_png: expected one module in {args.netlist}, found {len(modules)}")
cells = next(iter(modules.values()))["cells"]

# CELLS PER TILE
tiles = collections.defaultdict(collections.Counter)
counts = collections.Counter()
placed = 0
for name, cell in cells.items():
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if not bel:
        continue
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not match:
        sys.exit(f"placement_png: unparsed BEL {bel!r} of {name}")
    unit = unit_of(name)
    tiles[(int(match.group(1)), int(match.group(2)))][unit] += 1
    counts[unit[0]] += 1
    placed += 1
if placed == 0:
    sys.exit(f"placement_png: no placed cell in {args.netlist}")

# IMAGE, TILE COLOUR BY MAJORITY UNIT AND DENSITY
width_tiles = max(args.columns, max(x for x, _ in tiles) + 1)
height_tiles = max(args.rows, max(y for _, y in tiles) + 1)
scale = args.scale
rows = [[channel for _ in range(width_tiles * scale) for channel in BACKGROUND]
        for _ in range(height_tiles * scale)]
peak = max(sum(counter.values()) for counter in tiles.values())
for (x, y), counter in tiles.items():
    (unit, colour), _ = counter.most_common(1)[0]
    density = 0.35 + 0.65 * sum(counter.values()) / peak
    shade = [int(255 - (255 - c) * density) for c in colour]
    for dy in range(1, scale):
        row = rows[y * scale + dy]
        for dx in range(1, scale):
            base = 3 * (x * scale + dx)
            row[base:base + 3] = shade
write_png(args.png, width_tiles * scale, height_tiles * scale, rows)

for unit, count in counts.most_common():
    print(f"{unit}: {count} cells")
