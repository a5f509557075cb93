#!/usr/bin/env python3
"""Count LUT levels into every register input of a mapped netlist, by clock."""

import argparse
import collections
import json
import sys

# A LUT, the entry into a carry chain and a distributed RAM read each count as
# one level. The ripple along a chain adds none, and its length is kept apart.
LEVEL_INPUTS = {
    "LUT4": {"Z": ("A", "B", "C", "D")},
    "CCU2C": {out: ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1") for out in ("S0", "S1", "COUT")},
    "TRELLIS_DPR16X4": {"DO": ("RAD",)},
}
# A multiplier without a clock is combinational and counts as one level too.
MULTIPLIER_INPUTS = {"P": tuple("%s%d" % (side, index) for side in "AB" for index in range(18))}
CARRY_INPUT = "CIN"
PASS_THROUGH = {"$_TBUF_": {"Y": ("A",)}}
CLOCK_PORTS = ("CLK", "WCK", "SCLK")
BRAM_CLOCK = {"A": "CLKA", "B": "CLKB"}
CLOCKED = ("TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "MULT18X18D", "ODDRX1F")


def bits_of(connection):
    return [bit for bit in connection if isinstance(bit, int)]


def endpoint_clock(cell_type, port, connections):
    if cell_type == "DP16KD":
        side = port.rstrip("0123456789")[-1]
        return connections.get(BRAM_CLOCK.get(side, "CLKA"), [None])
    for name in CLOCK_PORTS:
        if name in connections:
            return connections[name]
    for name, bits in connections.items():
        if name.startswith("CLK"):
            return bits
    return [None]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="mapped Yosys JSON netlist")
    parser.add_argument("--top", default="tpc_top")
    parser.add_argument("--budget", action="append", default=[],
                        help="CLOCK=LEVELS; fail if an endpoint of CLOCK is deeper (repeatable)")
    parser.add_argument("--under", action="append", default=[],
                        help="count only endpoints whose cell name starts with this prefix")
    parser.add_argument("--list", type=int, default=10, help="deepest endpoints listed per clock")
    parser.add_argument("--paths", type=int, default=1, help="deepest paths traced per clock")
    args = parser.parse_args()

    budgets = {}
    for item in args.budget:
        clock, _, levels = item.partition("=")
        if not levels.isdigit():
            sys.exit(f"FAIL: budget {item!r} is not CLOCK=LEVELS")
        budgets[clock] = int(levels)

    with open(args.netlist) as handle:
        module = json.load(handle)["modules"][args.top]

    # DRIVERS
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in bits_of(net["bits"]):
            names[bit].append(name)
    driver = {}
    for cell_name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in bits_of(cell["connections"].get(port, [])):
                    driver[bit] = (cell_name, port)

    # LEVELS
    level = {}
    carry = {}
    source = {}

    def unclocked_multiplier(cell):
        return cell["type"] == "MULT18X18D" and not any(
            bits_of(bits) for port, bits in cell["connections"].items() if port.startswith("CLK"))

    def inputs_of(cell, port):
        if unclocked_multiplier(cell):
            table = MULTIPLIER_INPUTS
        else:
            table = LEVEL_INPUTS.get(cell["type"]) or PASS_THROUGH.get(cell["type"]) or {}
        ports = table.get(port, table.get(port.rstrip("0123456789"), ()))
        found = []
        for name in ports:
            found += bits_of(cell["connections"].get(name, []))
        return found

    def evaluate(root):
        stack = [root]
        while stack:
            bit = stack[-1]
            if bit in level:
                stack.pop()
                continue
            if bit not in driver:
                level[bit], carry[bit] = 0, 0
                stack.pop()
                continue
            cell_name, port = driver[bit]
            cell = module["cells"][cell_name]
            kind = cell["type"]
            if kind not in LEVEL_INPUTS and kind not in PASS_THROUGH and not unclocked_multiplier(cell):
                level[bit], carry[bit] = 0, 0
                stack.pop()
                continue
            fanin = inputs_of(cell, port)
            carry_in = bits_of(cell["connections"].get(CARRY_INPUT, [])) if kind == "CCU2C" else []
            pending = [b for b in fanin + carry_in if b not in level]
            if pending:
                stack.extend(pending)
                continue
            step = 0 if kind in PASS_THROUGH else 1
            best, best_bit, best_carry = 0, None, 0
            for b in fanin:
                if level[b] + step > best or best_bit is None:
                    best, best_bit, best_carry = level[b] + step, b, 0
            for b in carry_in:
                if level[b] > best or (level[b] == best and carry[b] + 1 > best_carry):
                    best, best_bit, best_carry = level[b], b, carry[b] + 1
            if best_bit is None:
                best = step
            level[bit], carry[bit], source[bit] = best, best_carry, best_bit
            stack.pop()

    def describe(bit):
        if bit in driver:
            return "%s.%s" % driver[bit]
        return min(names.get(bit, ["<port or constant %d>" % bit]), key=len)

    def clock_name(bit):
        if bit is None:
            return "<none>"
        candidates = names.get(bit, [])
        if not candidates:
            return "<clock %d>" % bit
        name = min(candidates, key=lambda n: (n.count("."), "$" in n, len(n)))
        bits = module["netnames"][name]["bits"]
        return name if len(bits) == 1 else "%s[%d]" % (name, bits.index(bit))

    # ENDPOINTS
    per_clock = collections.defaultdict(list)
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in CLOCKED or unclocked_multiplier(cell):
            continue
        if args.under and not any(cell_name.startswith(prefix) for prefix in args.under):
            continue
        connections = cell["connections"]
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "input" or port.startswith("CLK") or port in CLOCK_PORTS:
                continue
            clock = endpoint_clock(kind, port, connections)
            for bit in bits_of(connections.get(port, [])):
                evaluate(bit)
                per_clock[clock_name(bits_of(clock)[0] if bits_of(clock) else None)].append(
                    (level[bit], carry[bit], cell_name, port, bit))

    failed = False
    for clock in sorted(per_clock):
        entries = per_clock[clock]
        histogram = collections.Counter(entry[0] for entry in entries)
        deepest = max(histogram)
        spread = " ".join("%d:%d" % (depth, histogram[depth]) for depth in sorted(histogram))
        budget = budgets.get(clock)
        over = [entry for entry in entries if budget is not None and entry[0] > budget]
        verdict = "" if budget is None else (" FAIL %d over %d" % (len(over), budget) if over else " PASS within %d" % budget)
        print("%s: %d endpoints, deepest %d, levels %s%s" % (clock, len(entries), deepest, spread, verdict))
        failed |= bool(over)
        entries.sort(key=lambda entry: (-entry[0], -entry[1], entry[2]))
        for depth, chain, cell_name, port, bit in entries[:args.list]:
            print("  %2d %s.%s%s" % (depth, cell_name, port, " (carry %d)" % chain if chain else ""))
        for depth, chain, cell_name, port, bit in entries[:args.paths]:
            print("  path into %s.%s:" % (cell_name, port))
            walk = bit
            while walk is not None:
                print("    %2d %s" % (level.get(walk, 0), describe(walk)))
                walk = source.get(walk)
    for clock in budgets:
        if clock not in per_clock:
            print("FAIL: no endpoint on clock %s" % clock)
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
