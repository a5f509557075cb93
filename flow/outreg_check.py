#!/usr/bin/env python3
"""Require REGMODE_B OUTREG on every DP16KD that ram_sdp_outreg instantiates in a synthesized netlist.

  flow/outreg_check.py NETLIST_JSON [MINIMUM]

The blocks are found by their source attribute. Fewer than MINIMUM of them
(default 1), or any without the output register, fails.
"""
import collections
import json
import pathlib
import sys

if len(sys.argv) not in (2, 3):
    sys.exit("usage: flow/outreg_check.py NETLIST_JSON [MINIMUM]")
netlist = pathlib.Path(sys.argv[1])
minimum = int(sys.argv[2]) if len(sys.argv) == 3 else 1
if not netlist.exists():
    sys.exit(f"outreg_check: {netlist} missing")


def text(value):
    # Yosys writes a string parameter as text, or as bits when it lost the string flag
    if len(value) % 8 == 0 and value and set(value) <= {"0", "1"}:
        return bytes(int(value[i:i + 8], 2) for i in range(0, len(value), 8)).decode(errors="replace")
    return value


blocks = collections.Counter()
other = 0
wrong = []
for module in json.loads(netlist.read_text())["modules"].values():
    for name, cell in module["cells"].items():
        if cell["type"] != "DP16KD":
            continue
        if "ram_sdp_outreg.sv" not in cell.get("attributes", {}).get("src", ""):
            other += 1
            continue
        owner = name.split("g_bank[")[0].rstrip(".") or "(top)"
        blocks[owner] += 1
        regmode = text(cell["parameters"].get("REGMODE_B", "NOREG"))
        if regmode != "OUTREG":
            wrong.append(f"{name} REGMODE_B {regmode}")

for owner, count in sorted(blocks.items()):
    print(f"outreg_check: {owner}: {count} DP16KD")
total = sum(blocks.values())
print(f"outreg_check: {total} DP16KD from ram_sdp_outreg, {other} other DP16KD")
if wrong:
    sys.exit("FAIL outreg_check: without the output register: " + ", ".join(wrong))
if total < minimum:
    sys.exit(f"FAIL outreg_check: {total} DP16KD from ram_sdp_outreg, at least {minimum} expected")
print("PASS outreg_check: every one has REGMODE_B OUTREG")
