#!/usr/bin/env python3
"""Counts the logic levels in front of named registers of a synthesized
netlist (Yosys JSON) and fails when the deepest path into one of them passes
more than LIMIT levels.

usage: tb/finder/loop_levels.py NETLIST.json TOP LIMIT REGISTER...

REGISTER is a net name, and every flip-flop whose output net is that net or
one of its bits, or whose cell name Yosys derived from it, counts. A LUT, a distributed-RAM read and a carry cell
entered through a data input each count as one level. A carry cell entered
through its carry input adds no level, because the carry runs on dedicated
wiring. Block RAM and multiplier outputs and top-level inputs count as
registers."""
import json
import sys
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
    if len(arguments) < 4:
        fail("usage: tb/finder/loop_levels.py NETLIST.json TOP LIMIT REGISTER...")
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

    status = 0
    for register in registers:
        bits = [bit for net, entry in module["netnames"].items()
                if net == register or net.startswith(register + "[")
                for bit in entry["bits"] if not isinstance(bit, str)]
        flops = sorted({flop for bit in bits for flop in by_output.get(bit, [])}
                       | {name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"
                          and name.startswith(register + "_TRELLIS_FF")})
        if not flops:
            fail(f"no flip-flop drives {register} in {top}")
        worst = None
        for flop in flops:
            for port, bit in inputs(flop, ("DI", "CE", "LSR", "M")):
                levels, carry, path = back(bit)
                if worst is None or (levels, carry) > worst[:2]:
                    worst = (levels, carry, path, f"{flop}.{port}")
        levels, carry, path, end = worst
        verdict = "FAIL" if levels > limit else "ok"
        print(f"{verdict:4} {register} ({len(flops)} flip-flops): {levels} levels"
              + (" through a carry chain" if carry else "") + (f", limit {limit}" if levels > limit else ""))
        print(f"     {' -> '.join(path)} -> {end}")
        if levels > limit:
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
