#!/usr/bin/env python3
"""Routed pin-to-register and register-to-pin delays of a routed image.

usage: pin_timing.py ARCS.json.gz > TABLE.md

For every input pin, the routed delay from the pad to the register that
captures it and that register's routed clock delay (their difference is the
D of the clock document's budgets); for every output pin, the routed delay
from its last register to the pad.
"""
import gzip
import json
import re
import sys
from collections import defaultdict

if len(sys.argv) != 2:
    sys.exit(__doc__)
path = sys.argv[1]
try:
    dump = json.load(gzip.open(path, "rt") if path.endswith(".gz") else open(path))
except (OSError, ValueError) as error:
    sys.exit(f"pin_timing: FAIL cannot read {path}: {error}")
cells, arcs = dump.get("cells"), dump.get("arcs")
if not cells or not arcs:
    sys.exit(f"pin_timing: FAIL {path} holds no cells or arcs")

CLOCK_PINS = {"CLK", "SCLK", "ECLK", "CLKA", "CLKB", "CLK0", "WCK"}
into = defaultdict(list)
for net, driver, driver_pin, user, user_pin, delay in arcs:
    into[user].append((net, driver, driver_pin, user_pin, delay / 1000.0))
out_of = defaultdict(list)
for net, driver, driver_pin, user, user_pin, delay in arcs:
    out_of[driver].append((net, driver_pin, user, user_pin, delay / 1000.0))


def port_name(io_cell):
    return re.sub(r"\$tr_io$", "", io_cell)


def group(name):
    for prefix, label in (("link_clk", "link clock"), ("link_data", "link data"), ("sdram_dq", "SDRAM data"),
                          ("sdram_clk", "SDRAM clock"), ("sdram", "SDRAM command"), ("rgmii_rx", "RGMII receive"),
                          ("rgmii_tx", "RGMII transmit"), ("flash", "flash"), ("phy", "PHY management")):
        if name.startswith(prefix):
            return label
    return "other"


rows = []
for io, (cell_type, clocks, params, src) in sorted(cells.items()):
    if cell_type != "TRELLIS_IO":
        continue
    name = port_name(io)
    # Input: pad output O into the first cell, and that cell's clock arc.
    for net, pin, user, user_pin, delay in out_of.get(io, []):
        if user_pin in CLOCK_PINS:
            continue
        clock_delay = next((d for n, drv, dpin, upin, d in into.get(user, []) if upin in CLOCK_PINS), None)
        kind = cells[user][0]
        clock = "" if clock_delay is None else f"{clock_delay:.2f}"
        skew = "" if clock_delay is None else f"{clock_delay - delay:.2f}"
        rows.append((group(name), name, "in", f"{user}.{user_pin} ({kind})", f"{delay:.2f}", clock, skew))
    # Output: the arc into the pad's I or T from its driver.
    for net, driver, driver_pin, user_pin, delay in into.get(io, []):
        kind = cells[driver][0]
        rows.append((group(name), name, "out" if user_pin == "I" else user_pin, f"{driver}.{driver_pin} ({kind})",
                     f"{delay:.2f}", "", ""))

if not rows:
    sys.exit("pin_timing: FAIL no pin arcs found")
print("| Interface | Pin | Direction | Register or cell | Routed ns | Its clock ns | Clock less data ns |")
print("|---|---|---|---|---|---|---|")
for row in sorted(rows):
    print("| " + " | ".join(row) + " |")
