#!/usr/bin/env python3
"""Counts the logic levels in front of named registers of a synthesized
netlist (Yosys JSON) and fails when the deepest path into one of them passes
more than LIMIT levels.

usage: tb/finder/loop_levels.py NETLIST.json TOP LIMIT [--all] [--cone NET]... REGISTER...

REGISTER is a net name, and every flip-flop whose output net is that net or
one of its bits, or whose cell name Yosys derived from it, counts. Each
--cone NET adds every flip-flop, block RAM, multiplier and distributed-RAM
write that the net, or the logic in front of it back to registers, reaches
through logic. --all adds every register, block RAM, multiplier and
distributed-RAM write of the module, prints how many inputs sit at each
depth, and reports only the groups deeper than LIMIT. These are grouped by the cell names Yosys gave them, because
synthesis drops the names of most registers behind the walk decision. A LUT,
a distributed-RAM read and a carry cell entered through a data input each
count as one level. A carry cell entered through its carry input adds no
level, because the carry runs on dedicated wiring. Block RAM and multiplier
outputs and top-level inputs count as registers."""
import json
import sys

sys.setrecursionlimit(100000)
from collections import defaultdict

LUTS = {"LUT4", "PFUMX", "L6MUX21"}
CARRY = "CCU2C"
RAM = "TRELLIS_DPR16X4"
STARTS = {
    "TRELLIS_FF": ("Q",),
    "DP16KD": ("DOA", "DOB"),
    "MULT18X18D": ("P",),
}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def port_base(port):
    return port.rstrip("0123456789")


def main():
    arguments = sys.argv[1:]
    every = "--all" in arguments
    arguments = [argument for argument in arguments if argument != "--all"]
    cones = []
    while "--cone" in arguments:
        index = arguments.index("--cone")
        if index + 1 >= len(arguments):
            fail("--cone needs a net name")
        cones.append(arguments[index + 1])
        del arguments[index:index + 2]
    if len(arguments) < 3 or (len(arguments) < 4 and not cones and not every):
        fail("usage: tb/finder/loop_levels.py NETLIST.json TOP LIMIT [--all] [--cone NET]... REGISTER...")
    netlist, top, limit, registers = arguments[0], arguments[1], int(arguments[2]), arguments[3:]
    try:
        with open(netlist) as handle:
            module = json.load(handle)["modules"][top]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read module {top} from {netlist}: {error}")

    # NET NAMES
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[0].count("$"), len(item[0]))):
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, str) and bit not in names:
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

    # DRIVERS
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = ("<input>", name, "INPUT")
    cells = module["cells"]
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, str) and directions.get(port) == "output":
                    drivers[bit] = (name, port, cell["type"])

    def inputs(name, wanted=None):
        cell = cells[name]
        directions = cell.get("port_directions", {})
        return [(port, bit) for port, bits in cell["connections"].items()
                if directions.get(port) == "input" and (wanted is None or port_base(port) in wanted)
                for bit in bits if not isinstance(bit, str)]

    # LEVELS BACK TO A REGISTER
    # Each result is (levels, carry on the path, net names from the start).
    memo = {}

    def back(bit, seen=frozenset()):
        if bit in memo:
            return memo[bit]
        label = names.get(bit, str(bit))
        if bit not in drivers:
            return (0, False, [label])
        name, port, cell_type = drivers[bit]
        if cell_type == "INPUT" or port_base(port) in STARTS.get(cell_type, ()):
            result = (0, False, [label])
        elif cell_type in LUTS or cell_type in (CARRY, RAM):
            if bit in seen:
                fail(f"combinational loop through {name}")
            result = None
            for in_port, in_bit in inputs(name, ("RAD",) if cell_type == RAM else None):
                levels, carry, path = back(in_bit, seen | {bit})
                levels += 0 if cell_type == CARRY and in_port == "CIN" else 1
                carry = carry or cell_type == CARRY
                if result is None or (levels, carry) > result[:2]:
                    result = (levels, carry, path)
            result = (0, False, [label]) if result is None else (result[0], result[1], result[2] + [label])
        else:
            fail(f"unknown driver {cell_type} {name}.{port}")
        memo[bit] = result
        return result

    # REGISTERS BY OUTPUT NET
    by_output = defaultdict(list)
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            for bit in cell["connections"].get("Q", []):
                by_output[bit].append(name)

    # REGISTERS REACHED FROM THE CONE NETS
    readers = defaultdict(list)
    for name, cell in cells.items():
        for port, bit in inputs(name):
            readers[bit].append((name, port))
    endpoints = defaultdict(set)
    for net in cones:
        if net not in module["netnames"]:
            fail(f"no net {net} in {top}")
        # The logic behind the net, back to registers, and all that it feeds
        pending = [bit for bit in module["netnames"][net]["bits"] if not isinstance(bit, str)]
        visited = set(pending)
        while pending:
            bit = pending.pop()
            if bit not in drivers:
                continue
            name, port, cell_type = drivers[bit]
            if cell_type in LUTS or cell_type in (CARRY, RAM):
                for _, in_bit in inputs(name, ("RAD",) if cell_type == RAM else None):
                    if in_bit in drivers and in_bit not in visited:
                        driver_type = drivers[in_bit][2]
                        if driver_type in LUTS or driver_type in (CARRY, RAM):
                            visited.add(in_bit)
                            pending.append(in_bit)
        pending = list(visited)
        while pending:
            bit = pending.pop()
            for name, port in readers[bit]:
                cell_type = cells[name]["type"]
                if cell_type in LUTS or cell_type == CARRY or (cell_type == RAM and port_base(port) == "RAD"):
                    directions = cells[name].get("port_directions", {})
                    for out_port, bits in cells[name]["connections"].items():
                        if directions.get(out_port) == "output":
                            for out_bit in bits:
                                if not isinstance(out_bit, str) and out_bit not in visited:
                                    visited.add(out_bit)
                                    pending.append(out_bit)
                elif cell_type in STARTS or cell_type == RAM:
                    group = name.split("_TRELLIS_FF")[0] if cell_type == "TRELLIS_FF" else name
                    endpoints[group].add(name)
                else:
                    fail(f"unknown reader {cell_type} {name}.{port}")

    def endpoint_inputs(name):
        cell_type = cells[name]["type"]
        return [(name, port, bit) for port, bit in inputs(name, ("DI", "CE", "LSR", "M") if cell_type == "TRELLIS_FF" else None)
                if not (cell_type == RAM and port_base(port) == "RAD")]

    # EVERY ENDPOINT OF THE MODULE
    # Groups within the limit are left out of the listing, cone groups aside.
    shown = set(endpoints)
    if every:
        depths = defaultdict(int)
        for name, cell in cells.items():
            if cell["type"] in STARTS or cell["type"] == RAM:
                group = name.split("_TRELLIS_FF")[0] if cell["type"] == "TRELLIS_FF" else name
                endpoints[group].add(name)
                for _, _, bit in endpoint_inputs(name):
                    depths[back(bit)[0]] += 1
        print("inputs by depth: " + ", ".join(f"{level}: {count}" for level, count in sorted(depths.items())))

    # DEEPEST PATH INTO EACH GROUP
    def report(label, count, unit, ends, always=True):
        worst = None
        for name, port, bit in ends:
            levels, carry, path = back(bit)
            if worst is None or (levels, carry) > worst[:2]:
                worst = (levels, carry, path, f"{name}.{port}")
        levels, carry, path, end = worst
        if levels <= limit and not always:
            return False
        verdict = "FAIL" if levels > limit else "ok"
        print(f"{verdict:4} {label} ({count} {unit}): {levels} levels"
              + (" through a carry chain" if carry else "") + (f", limit {limit}" if levels > limit else ""))
        print(f"     {' -> '.join(path)} -> {end}")
        return levels > limit

    status = 0
    for group in sorted(endpoints):
        ends = [end for name in sorted(endpoints[group]) for end in endpoint_inputs(name)]
        if ends and report(group, len(endpoints[group]), "cells", ends, group in shown):
            status = 1

    for register in registers:
        bits = [bit for net, entry in module["netnames"].items()
                if net == register or net.startswith(register + "[")
                for bit in entry["bits"] if not isinstance(bit, str)]
        flops = sorted({flop for bit in bits for flop in by_output.get(bit, [])}
                       | {name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"
                          and name.startswith(register + "_TRELLIS_FF")})
        if not flops:
            fail(f"no flip-flop drives {register} in {top}")
        ends = [(flop, port, bit) for flop in flops for port, bit in inputs(flop, ("DI", "CE", "LSR", "M"))]
        if report(register, len(flops), "flip-flops", ends):
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
