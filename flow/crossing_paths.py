#!/usr/bin/env python3
"""Clock-crossing paths of a routed image against the crossing list.

usage: crossing_paths.py --arcs ARCS.json.gz --list flow/crossings.tsv [--out TABLE.md]
"""
import argparse
import gzip
import json
import re
import sys
from collections import defaultdict

TRELLIS = "/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json"

parser = argparse.ArgumentParser()
parser.add_argument("--arcs", required=True)
parser.add_argument("--list", required=True)
parser.add_argument("--out")
args = parser.parse_args()


def fail(message):
    print(f"crossing_paths: FAIL {message}")
    sys.exit(1)


# CELL DELAYS, SPEED 7
# Every LUT level is charged the slowest LUT4 input of the slice, and every
# launch register its slowest clock-to-output, so a bound is never met by a
# figure smaller than the device gives.
try:
    timing = json.load(open(TRELLIS))
except OSError as error:
    fail(f"no Trellis timing database: {error}")


def slowest(cell, from_pins, to_pins):
    worst = 0
    for entry in timing.get(cell, []):
        if entry.get("type") == "IOPath" and entry["from_pin"] in from_pins and entry["to_pin"] in to_pins:
            worst = max(worst, max(entry["rising"]), max(entry["falling"]))
    if worst == 0:
        fail(f"no {cell} delay from {sorted(from_pins)} in {TRELLIS}")
    return worst / 1000.0


LUT_NS = slowest("SLOGICB", {"A0", "B0", "C0", "D0"}, {"F0"})
CLOCK_TO_Q_NS = slowest("SLOGICB", {"CLK"}, {"Q0", "Q1"})
RAM_CLOCK_TO_Q_NS = slowest("DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG", {"CLKA", "CLKB"},
                            {f"DOB{i}" for i in range(18)} | {f"DOA{i}" for i in range(18)})

# CLOCK NAMES
CLOCKS = {
    "core_clk": ("core", 1000 / 75), "memory_clk": ("memory", 10.0), "capture_clk": ("capture", 10.0),
    "control_clk": ("control", 20.0), "tx_clk": ("tx", 8.0), "rgmii_rxc": ("rx", 8.0),
    "sdram_clk": ("memory", 10.0),
}


def domain(net_name):
    name = net_name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    match = re.fullmatch(r"link_clk\[(\d)\]", name)
    if match:
        return f"link{match.group(1)}"
    if name in CLOCKS:
        return CLOCKS[name][0]
    return "unknown:" + name


def period(name):
    if name.startswith("link"):
        return 1000 / 120
    for short, ns in CLOCKS.values():
        if short == name:
            return ns
    fail(f"no period for clock {name}")


# ROUTED ARCS
# flow/route_arcs.py writes them after routing; nextpnr's ECP5 delays are in
# picoseconds.
try:
    dump = json.load(gzip.open(args.arcs, "rt") if args.arcs.endswith(".gz") else open(args.arcs))
except (OSError, ValueError) as error:
    fail(f"cannot read {args.arcs}: {error}")
cells = dump.get("cells")
arcs = dump.get("arcs")
if not cells or not arcs:
    fail(f"{args.arcs} holds no cells or no arcs")


def source_file(cell_name):
    for part in cells[cell_name][3].split("|"):
        where = part.find("rtl/")
        if where >= 0:
            return part[where:].split(":")[0]
    return "?"


# PIN ROLES
# A pin is a launch (register or RAM output), a capture (register or RAM
# input) with the clock that times it, or a combinational pass.
COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW"}
IGNORED = {"DCCA", "EHXPLLL", "USRMCLK", "TRELLIS_IO", "DCSC", "EHXPLLL"}
RAM_WRITE = re.compile(r"^(WD\d?|WAD\d|WRE)$")
CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "ECLK", "SCLK"}


# A block RAM's inputs are timed by the clock of their port letter. Its
# outputs belong to the read port, which in the 36-bit mode drives DOA and DOB
# together, so the read clock is the one of the port without write enable or
# write data (or, with neither driven, the one port with a clock enable).
# Data entering on both ports is the 36-bit write, which Yosys's mapping and
# ram_sdp_outreg both give to port A with its enable tied, so B reads.
ram_pins = defaultdict(set)
for net, driver, driver_pin, user, user_pin, delay in arcs:
    match = re.match(r"^(WE|DI|CE)([AB])", user_pin)
    if match:
        ram_pins[user].add(match.group(1) + match.group(2))


def read_port(cell_name):
    pins = ram_pins[cell_name]
    for kind in ("WE", "DI"):
        written = {letter for letter in "AB" if kind + letter in pins}
        if len(written) == 1:
            return ({"A", "B"} - written).pop()
    if {"DIA", "DIB"} <= pins:
        return "B"
    enabled = {letter for letter in "AB" if "CE" + letter in pins}
    if len(enabled) == 1:
        return enabled.pop()
    fail(f"cannot tell the read port of block RAM {cell_name}")


def clock_of(cell_name, pin, output):
    cell_type, clocks, params, src = cells[cell_name]
    if cell_type == "DP16KD":
        if output:
            return clocks.get("CLK" + read_port(cell_name))
        if pin.startswith("DI"):
            return clocks.get("CLK" + ({"A", "B"} - {read_port(cell_name)}).pop())
        return clocks.get("CLKA" if re.match(r"^(ADA|CEA|OCEA|WEA|CSA|RSTA)", pin) else "CLKB")
    if cell_type == "TRELLIS_COMB":
        return clocks.get("WCK")
    for port in ("CLK", "CLK0", "SCLK"):
        if port in clocks:
            return clocks[port]
    return None


def role(cell_name, pin, output):
    if cell_name not in cells:
        fail(f"arc names cell {cell_name}, which the dump does not list")
    cell_type = cells[cell_name][0]
    if cell_type in IGNORED or pin in CLOCK_PINS:
        return "pin"
    if cell_type == "TRELLIS_RAMW":
        return "comb"
    if cell_type == "TRELLIS_COMB":
        return "capture" if (not output and RAM_WRITE.match(pin)) else "comb"
    return "launch" if output else "capture"


# TOPOLOGICAL ARRIVAL
# Arrival times are kept per launch clock and launch source file (or cell,
# where the cell has no RTL line), so a mux of held handshake data is classed
# by the cells that hold the data.
fanout = defaultdict(list)
fanin_count = defaultdict(int)
for net, driver, driver_pin, user, user_pin, delay in arcs:
    fanout[driver].append((driver_pin, user, user_pin, delay / 1000.0))
    if role(user, user_pin, False) == "comb" and role(driver, driver_pin, True) == "comb":
        fanin_count[user] += 1

arrival = defaultdict(dict)
captures = []
ready = []
# A LUT RAM's contents are written on its WCK and read without a clock, so
# its outputs also start a path in the write domain. The database has no
# write-clock-to-output delay, so a register and a LUT level are charged.
for name, (cell_type, clocks, params, src) in cells.items():
    lut_ram = cell_type == "TRELLIS_COMB" and "WCK" in clocks
    if cell_type in COMBINATIONAL and not lut_ram:
        continue
    for driver_pin, user, user_pin, delay in fanout.get(name, []):
        if not lut_ram and role(name, driver_pin, True) != "launch":
            continue
        clock = clocks["WCK"] if lut_ram else clock_of(name, driver_pin, True)
        if clock is None:
            continue
        start = (RAM_CLOCK_TO_Q_NS if cell_type == "DP16KD" else
                 CLOCK_TO_Q_NS + LUT_NS if lut_ram else CLOCK_TO_Q_NS)
        origin = source_file(name)
        key = (domain(clock), origin if origin != "?" else name)
        total = start + delay
        target = role(user, user_pin, False)
        if target == "comb":
            known = arrival[user]
            if key not in known or known[key][0] < total:
                known[key] = (total, name)
        elif target == "capture":
            capture_clock = clock_of(user, user_pin, False)
            if capture_clock is not None and domain(capture_clock) != key[0]:
                captures.append((key[0], key[1], name, domain(capture_clock), user, user_pin, total))

ready = [cell for cell in cells if cells[cell][0] in COMBINATIONAL and fanin_count[cell] == 0]
visited = 0
while ready:
    cell = ready.pop()
    visited += 1
    times = arrival.get(cell, {})
    for driver_pin, user, user_pin, delay in fanout.get(cell, []):
        target = role(user, user_pin, False)
        if target == "comb":
            known = arrival[user]
            for key, (ns, launch_cell) in times.items():
                total = ns + LUT_NS + delay
                if key not in known or known[key][0] < total:
                    known[key] = (total, launch_cell)
            fanin_count[user] -= 1
            if fanin_count[user] == 0:
                ready.append(user)
        elif target == "capture":
            capture_clock = clock_of(user, user_pin, False)
            if capture_clock is None:
                continue
            capture = domain(capture_clock)
            for (launch, origin), (ns, launch_cell) in times.items():
                if launch != capture:
                    captures.append((launch, origin, launch_cell, capture, user, user_pin, ns + LUT_NS + delay))
combinational = sum(1 for cell in cells if cells[cell][0] in COMBINATIONAL)
if visited != combinational:
    fail(f"combinational loop: {combinational - visited} cells never became ready")

# CROSSING LIST
rows = []
try:
    for number, line in enumerate(open(args.list), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{args.list}:{number}: expected 6 tab-separated fields, got {len(fields)}")
        rows.append(dict(zip(["name", "launch", "capture", "launch_file", "capture_file", "bound"], fields)))
except OSError as error:
    fail(f"cannot read crossing list: {error}")


def bound_ns(rule, launch, capture):
    if rule == "smaller":
        return min(period(launch), period(capture))
    if rule == "destination":
        return period(capture)
    if rule == "two_destination":
        return 2 * period(capture)
    if rule == "related":
        return None
    match = re.fullmatch(r"(\d+(\.\d+)?)ns", rule)
    if match:
        return float(match.group(1))
    fail(f"unknown bound rule {rule}")


# A cell is matched by "file cell", so a cell without an RTL source line (a
# LUT RAM write slice, a LUT that synthesis made from several files) can be
# listed by its instance path.
def matches(row, launch, launch_name, capture, capture_name):
    return (re.fullmatch(row["launch"], launch) and re.fullmatch(row["capture"], capture)
            and re.fullmatch(row["launch_file"], launch_name) and re.fullmatch(row["capture_file"], capture_name))


worst = {}
unlisted = {}
for launch, launch_file, launch_cell, capture, capture_cell, port, ns in captures:
    capture_file = source_file(capture_cell)
    row = next((r for r in rows if matches(r, launch, f"{launch_file} {launch_cell}",
                                           capture, f"{capture_file} {capture_cell}")), None)
    if row is None:
        key = (launch, launch_file, capture, capture_file)
        if key not in unlisted or unlisted[key][0] < ns:
            unlisted[key] = (ns, launch_cell, f"{capture_cell}.{port}")
        continue
    key = (row["name"], launch, capture)
    if key not in worst or worst[key][0] < ns:
        worst[key] = (ns, launch_cell, f"{capture_cell}.{port}", row["bound"])

# REPORT
status = 0
lines = ["| Crossing | From | To | Worst ns | Bound ns | Result | Path |", "|---|---|---|---|---|---|---|"]
for (name, launch, capture), (ns, launch_cell, capture_pin, rule) in sorted(worst.items()):
    bound = bound_ns(rule, launch, capture)
    if bound is None:
        verdict, shown = "timed by nextpnr", "related"
    else:
        verdict = "pass" if ns <= bound else "FAIL"
        shown = f"{bound:.2f}"
        if ns > bound:
            status = 1
    lines.append(f"| {name} | {launch} | {capture} | {ns:.2f} | {shown} | {verdict} | {launch_cell} -> {capture_pin} |")
for (launch, launch_file, capture, capture_file), (ns, launch_cell, capture_pin) in sorted(unlisted.items()):
    status = 1
    lines.append(f"| unlisted | {launch} ({launch_file}) | {capture} ({capture_file}) | {ns:.2f} | none | FAIL | "
                 f"{launch_cell} -> {capture_pin} |")
found = {name for name, _, _ in worst}
for row in rows:
    if row["name"] not in found:
        status = 1
        lines.append(f"| {row['name']} | {row['launch']} | {row['capture']} | | | FAIL, not found | |")
lines.append("")
lines.append(f"{len(captures)} crossing arcs traced, {len(worst)} listed pairs, {len(unlisted)} unlisted; "
             f"LUT level {LUT_NS:.3f} ns, clock to output {CLOCK_TO_Q_NS:.3f} ns (register) and "
             f"{RAM_CLOCK_TO_Q_NS:.3f} ns (block RAM)")
text = "\n".join(lines) + "\n"
if args.out:
    open(args.out, "w").write(text)
print(text, end="")
print("crossing_paths: " + ("PASS" if status == 0 else "FAIL"))
sys.exit(status)
