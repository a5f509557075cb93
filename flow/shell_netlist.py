#!/usr/bin/env python3
"""Digest of the shell part of a Yosys netlist, or the shell cells of two netlists compared.

  flow/shell_netlist.py digest NETLIST
  flow/shell_netlist.py compare [--known-miss KEY] REFERENCE NETLIST

With --known-miss, a difference is reported as a known miss while KEY is
listed in tb/known_misses.txt, and no difference fails until it is removed.
"""
import collections
import hashlib
import json
import pathlib
import subprocess
import sys

from shell_cells import NetlistError, is_core_name, load


def shell_cells(module):
    # A net is named after the shell pin that drives it, or after its shell
    # names where the core or a port drives it, so that neither the bit
    # numbers nor the names of internal nets matter.
    names = collections.defaultdict(list)
    for net, info in module["netnames"].items():
        if is_core_name(net):
            continue
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, int):
                names[bit].append(f"{net}[{index}]")
    for name, cell in module["cells"].items():
        if is_core_name(name):
            continue
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        names[bit] = [f"{name}/{port}[{index}]"]

    cells = {}
    for name, cell in module["cells"].items():
        if is_core_name(name):
            continue
        pins = {}
        for port, bits in cell["connections"].items():
            pins[port] = [min(names[bit]) if isinstance(bit, int) and names[bit] else
                          (bit if isinstance(bit, str) else "unnamed") for bit in bits]
        cells[name] = {"type": cell["type"], "parameters": cell.get("parameters", {}),
                       "attributes": cell.get("attributes", {}), "pins": pins}
    return cells


def digest(cells):
    text = json.dumps(cells, sort_keys=True, separators=(",", ":"))
    return hashlib.sha256(text.encode()).hexdigest()


def unit_of(name):
    return name.split(".")[0].split("[")[0] if "." in name else "(top)"


def compare(reference, other):
    differences = collections.defaultdict(list)
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            differences[unit_of(name)].append(f"{name}: missing")
        elif name not in reference:
            differences[unit_of(name)].append(f"{name}: not in the reference")
        elif reference[name] != other[name]:
            fields = [field for field in ("type", "parameters", "attributes", "pins")
                      if reference[name][field] != other[name][field]]
            differences[unit_of(name)].append(f"{name}: {', '.join(fields)} differ")
    return differences


def main(arguments):
    command = arguments[0] if arguments else ""
    if command == "digest" and len(arguments) == 2:
        print(digest(shell_cells(load(arguments[1]))))
        return 0
    key = None
    if command == "compare" and len(arguments) == 5 and arguments[1] == "--known-miss":
        key = arguments[2]
        arguments = arguments[:1] + arguments[3:]
    if command != "compare" or len(arguments) != 3:
        sys.exit(__doc__)

    reference = shell_cells(load(arguments[1]))
    other = shell_cells(load(arguments[2]))
    if not reference:
        raise NetlistError(f"no shell cell in {arguments[1]}")
    differences = compare(reference, other)
    print(f"shell cells: {len(reference)} in {arguments[1]}, {len(other)} in {arguments[2]}")
    print(f"shell digests: {digest(reference)} and {digest(other)}")
    for unit in sorted(differences):
        lines = differences[unit]
        print(f"FAIL {unit}: {len(lines)} cells differ, for example")
        for line in lines[:5]:
            print(f"  {line}")
    listed = False
    if key:
        known_miss = pathlib.Path(__file__).resolve().parent.parent / "tb" / "known_miss.sh"
        listed = subprocess.run([str(known_miss), key], capture_output=True, text=True,
                                check=True).stdout.strip() != ""
    if differences and listed:
        print(f"KNOWN MISS {key}: the shell netlists differ")
        return 0
    if differences:
        return 1
    if listed:
        print(f"FIXED {key}: the shell netlists are identical, remove it from tb/known_misses.txt")
        return 1
    print("PASS shell cells identical")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except NetlistError as error:
        sys.exit(f"shell_netlist: {error}")
