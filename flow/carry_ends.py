#!/usr/bin/env python3
"""Carry chains of a mapped netlist that start and end inside their own slices.

nextpnr-ecp5 puts a feed-in CCU2C ahead of every chain whose CIN has a net,
constants included, and a feed-out CCU2C behind every chain whose last COUT
has a net, used or not. Yosys gives every chain both. Here the first slice of
a chain with constant carry and subtract inputs forms the carry into bit 1
from its own LUT2 and leaves CIN open, and an unread last COUT is left open.
A bit 0 sum that is read moves to a LUT4 of its own.

usage: flow/carry_ends.py NETLIST.json [OUT.json]   (in place without OUT)
       flow/carry_ends.py --count NETLIST.json
"""
import json
import sys
from collections import Counter


def top_module(netlist):
    modules = netlist["modules"]
    tops = [name for name, module in modules.items()
            if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1:
        sys.exit(f"FAIL: {len(tops)} top modules in the netlist")
    return modules[tops[0]]


def tie_values(module):
    """Bits driven by the VLO and VHI cells that the join gives the core's constants."""
    ties = {}
    for cell in module["cells"].values():
        if cell["type"] in ("VLO", "VHI"):
            ties[cell["connections"]["Z"][0]] = "0" if cell["type"] == "VLO" else "1"
    return ties


def constant(bit, ties):
    if bit in ("0", "1"):
        return bit
    return ties.get(bit)


def readers(module):
    count = Counter()
    for cell in module["cells"].values():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"FAIL: cell of type {cell['type']} without port directions")
        for port, bits in cell["connections"].items():
            if directions[port] != "output":
                count.update(b for b in bits if isinstance(b, int))
    for port in module["ports"].values():
        if port["direction"] != "input":
            count.update(b for b in port["bits"] if isinstance(b, int))
    return count


def init_bits(value):
    text = str(value)
    if set(text) <= {"0", "1"} and len(text) > 4:
        return int(text, 2)
    return int(text)


def chains(module):
    cells = module["cells"]
    carry = {name: cell for name, cell in cells.items() if cell["type"] == "CCU2C"}
    fed = Counter(cell["connections"]["CIN"][0] for cell in carry.values())
    drivers = {cell["connections"]["COUT"][0]: name for name, cell in carry.items()
               if isinstance(cell["connections"]["COUT"][0], int)}
    heads = [name for name, cell in carry.items()
             if cell["connections"]["CIN"][0] not in drivers]
    ends = [name for name, cell in carry.items()
            if not isinstance(cell["connections"]["COUT"][0], int) or fed[cell["connections"]["COUT"][0]] == 0]
    return carry, heads, ends


def rewrite(module):
    cells = module["cells"]
    carry, heads, ends = chains(module)
    read = readers(module)
    ties = tie_values(module)
    opened_heads = moved_sums = opened_ends = 0

    # CHAIN HEADS
    for name in sorted(heads):
        cell = carry[name]
        links = cell["connections"]
        params = cell["parameters"]
        carry_in = constant(links["CIN"][0], ties)
        subtract = constant(links["C0"][0], ties)
        if carry_in is None or subtract is None or constant(links["D0"][0], ties) != "1":
            continue
        if str(params.get("INJECT1_0", "")).strip() != "NO" or init_bits(params["INIT0"]) != 0x96AA:
            continue
        ci, bi = int(carry_in), int(subtract)

        # carry into bit 1 as a function of A0 and B0
        generate = 0
        for index in range(4):
            a, b = index & 1, (index >> 1) & 1
            if a + (b ^ bi) + ci >= 2:
                generate |= 1 << index
        sum_bit = links["S0"][0]
        if isinstance(sum_bit, int) and read[sum_bit]:
            table = 0
            for index in range(16):
                a, b = index & 1, (index >> 1) & 1
                if a ^ b ^ bi ^ ci:
                    table |= 1 << index
            cells[name + "$sum0"] = {
                "hide_name": 1,
                "type": "LUT4",
                "parameters": {"INIT": format(table, "016b")},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
                "connections": {"A": [links["A0"][0]], "B": [links["B0"][0]], "C": ["0"], "D": ["0"],
                                "Z": [sum_bit]},
            }
            moved_sums += 1
        params["INIT0"] = format(generate, "016b")
        links["C0"] = ["1"]
        links["D0"] = ["1"]
        links["CIN"] = ["x"]
        links["S0"] = ["x"]
        opened_heads += 1

    # CHAIN ENDS
    for name in sorted(ends):
        links = carry[name]["connections"]
        bit = links["COUT"][0]
        if isinstance(bit, int) and not read[bit]:
            links["COUT"] = ["x"]
            opened_ends += 1
    return len(heads), opened_heads, moved_sums, opened_ends


def count(module):
    carry, heads, ends = chains(module)
    feed_in = sum(1 for name in heads if carry[name]["connections"]["CIN"][0] != "x")
    feed_out = sum(1 for name in ends if isinstance(carry[name]["connections"]["COUT"][0], int))
    return len(carry), len(heads), feed_in, feed_out


def main(argv):
    if len(argv) == 3 and argv[1] == "--count":
        module = top_module(json.load(open(argv[2])))
        total, heads, feed_in, feed_out = count(module)
        print(f"{total} CCU2C in {heads} chains, {feed_in} heads and {feed_out} ends with a net")
        return 0
    if len(argv) not in (2, 3):
        print(__doc__)
        return 2
    netlist = json.load(open(argv[1]))
    module = top_module(netlist)
    heads, opened, moved, ends = rewrite(module)
    with open(argv[-1], "w") as out:
        json.dump(netlist, out)
    print(f"carry ends: {heads} chains, {opened} heads formed in their first slice"
          f" ({moved} bit 0 sums moved to a LUT4), {ends} unread ends left open")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
