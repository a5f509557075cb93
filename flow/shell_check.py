#!/usr/bin/env python3
"""Require two placed or routed images to hold the same shell, cell by cell.

  flow/shell_check.py IMAGE_A IMAGE_B [--placement constraints/shell_placement.tsv]

Both are nextpnr --write netlists. Every shell cell must be in both, of the
same type, at the same BEL, and both must carry the same shell digest. With
--placement, every cell of the file must also sit at its BEL in both. Carry
cells that the packer numbers are compared under their names in the chain
(flow/shell_cells.py).
"""
import argparse
import collections
import sys

from shell_cells import SHARED, NetlistError, placed_image, site
from shell_placement import read_placement

MAX_LISTED = 10


def shell_of(path):
    digest, cells, owner, stable = placed_image(path)
    shell = {stable[name]: (cell["type"], site(cell)) for name, cell in cells.items() if owner[name] == "shell"}
    every = {stable[name]: site(cell) for name, cell in cells.items()}
    core_drivers = {name for name in SHARED if owner.get(name) == "core"}
    return digest, shell, every, core_drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image_a")
    parser.add_argument("image_b")
    parser.add_argument("--placement", help="shell placement file that both images were placed with")
    args = parser.parse_args()

    digest_a, shell_a, sites_a, core_drivers_a = shell_of(args.image_a)
    digest_b, shell_b, sites_b, core_drivers_b = shell_of(args.image_b)
    problems = collections.defaultdict(list)

    # The packer's constant drivers are not cells of the shell netlist. Which
    # flip-flop each one pairs with changes with the core, and
    # flow/shell_lock.py binds it beside a shell flip-flop, leaves it to the
    # placer beside a core one, or gives the shell flip-flop the constant on
    # M, so the drivers are left out of the comparison.
    notes = []
    for name in sorted(SHARED):
        for path, drivers in ((args.image_a, core_drivers_a), (args.image_b, core_drivers_b)):
            if name in drivers:
                notes.append(f"{name} goes with a core flip-flop in {path}")
        shell_a.pop(name, None)
        shell_b.pop(name, None)

    # DIGEST
    if digest_a != digest_b:
        problems["digest"].append(f"{digest_a} in {args.image_a}, {digest_b} in {args.image_b}")

    # CELLS, TYPES AND SITES
    for name in sorted(set(shell_a) | set(shell_b)):
        if name not in shell_b:
            problems["missing"].append(f"{name} missing from {args.image_b}")
        elif name not in shell_a:
            problems["missing"].append(f"{name} missing from {args.image_a}")
        elif shell_a[name][0] != shell_b[name][0]:
            problems["type"].append(f"{name}: {shell_a[name][0]} and {shell_b[name][0]}")
        elif shell_a[name][1] != shell_b[name][1]:
            problems["moved"].append(f"{name}: {shell_a[name][1]} and {shell_b[name][1]}")

    # PLACEMENT FILE
    if args.placement:
        placement_digest, placement = read_placement(args.placement)
        if placement_digest != digest_a:
            problems["digest"].append(f"{placement_digest} in {args.placement}, {digest_a} in the images")
        for name, bel in placement.items():
            if name in SHARED:
                continue
            for path, sites in ((args.image_a, sites_a), (args.image_b, sites_b)):
                if name not in sites:
                    problems["missing"].append(f"{name} of {args.placement} missing from {path}")
                elif sites[name] != bel:
                    problems["moved"].append(f"{name} at {sites[name]} in {path}, {bel} in {args.placement}")

    print(f"shell_check: {len(shell_a)} shell cells in {args.image_a}, {len(shell_b)} in {args.image_b}, "
          f"digest {digest_a}")
    if args.placement:
        print(f"shell_check: {len(placement)} cells bound by {args.placement}")
    for line in notes:
        print(f"shell_check: {line}, not compared")
    for kind in sorted(problems):
        lines = problems[kind]
        print(f"FAIL {kind}: {len(lines)}")
        for line in lines[:MAX_LISTED]:
            print(f"  {line}")
    if problems:
        return 1
    print("PASS shell identical in both images")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        sys.exit(f"FAIL shell_check: {error}")
