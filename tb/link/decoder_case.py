#!/usr/bin/env python3
"""Link word files to testbench stimulus, and item comparison against the model."""

import argparse
import sys

IDLE = 0x0BC
FLAG_LOST = 1 << 7
TRAILING_IDLES = 8


def halves(arguments):
    words = []
    with open(arguments.link) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "E":
                continue
            if len(fields) != 1:
                raise SystemExit(f"unparsed line in {arguments.link}: {line!r}")
            words.append(int(fields[0], 16))
    if not words:
        raise SystemExit(f"{arguments.link} holds no words")
    words += [IDLE] * TRAILING_IDLES
    with open(arguments.output, "w") as handle:
        for word in words:
            handle.write(f"{word >> 6:02x}\n{word & 0x3F:02x}\n")
    return 0


def read_items(path):
    items, summary = [], None
    with open(path) as handle:
        for line in handle:
            if line.startswith("# "):
                summary = dict(zip(line.split()[1::2], map(int, line.split()[2::2])))
            elif line.strip():
                if line[0] not in "SPBX":
                    raise SystemExit(f"unparsed line in {path}: {line!r}")
                items.append(line.strip())
    return items, summary


def read_counters(path, link):
    counters = {}
    with open(path) as handle:
        for line in handle:
            name, number, value = line.split()
            if int(number) == link:
                counters[name] = int(value)
    return counters


def split_at_gap(expected, observed):
    """Longest common prefix and the longest tail of observed that ends expected."""
    kept = 0
    while kept < min(len(expected), len(observed)) and expected[kept] == observed[kept]:
        kept += 1
    tail = 0
    while tail < len(observed) - kept and tail < len(expected) - kept and \
            expected[-1 - tail] == observed[-1 - tail]:
        tail += 1
    return kept, tail


def check(arguments):
    expected, _ = read_items(arguments.expected)
    observed, summary = read_items(arguments.observed)
    messages = []
    if summary is None:
        messages.append("the simulation did not finish")
        summary = {}
    elif summary.get("errors", 1):
        messages.append(f"{summary['errors']} testbench assertion failures")

    if arguments.mode == "exact":
        if observed != expected:
            kept, _ = split_at_gap(expected, observed)
            messages.append(f"first difference at item {kept}: expected "
                            f"{expected[kept] if kept < len(expected) else 'end'}, got "
                            f"{observed[kept] if kept < len(observed) else 'end'}")
        if arguments.counters:
            counters = read_counters(arguments.counters, arguments.link)
            for name in ("frames", "crc_errors", "format_errors"):
                if name not in counters:
                    messages.append(f"{name} missing from {arguments.counters}")
                elif counters[name] != summary.get(name):
                    messages.append(f"{name} {summary.get(name)}, model {counters[name]}")
    else:
        # The gap must close the open fragment (flush) or simply cut the
        # stream (core reset), and the stream must resume at an event start.
        kept, tail = split_at_gap(expected, observed)
        middle = observed[kept:len(observed) - tail]
        resumed = expected[len(expected) - tail] if tail else None
        if arguments.mode == "flush":
            if len(middle) != 1 or not middle[0].startswith("X ") or \
                    not int(middle[0].split()[1], 16) & FLAG_LOST:
                messages.append(f"expected one EVENT_END with the lost flag in the gap, got {middle}")
        elif middle:
            messages.append(f"unexpected items in the gap: {middle[:4]}")
        if resumed is None or not resumed.startswith("B "):
            messages.append(f"stream resumes at {resumed}, not at an event start")
        if kept == len(expected) or tail == 0:
            messages.append("the gap did not fall in mid-traffic")
        print(f"{arguments.mode}: {kept} items before, {middle} in the gap, {tail} after, "
              f"{len(expected) - kept - tail} of {len(expected)} skipped")

    for message in messages:
        print("MISMATCH:", message)
    if not messages:
        print(f"{len(observed)} items match")
    return 1 if messages else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    convert = commands.add_parser("halves")
    convert.add_argument("link")
    convert.add_argument("output")
    compare = commands.add_parser("check")
    compare.add_argument("expected")
    compare.add_argument("observed")
    compare.add_argument("--mode", choices=["exact", "flush", "reset"], default="exact")
    compare.add_argument("--counters")
    compare.add_argument("--link", type=int, default=0)
    arguments = parser.parse_args()
    return halves(arguments) if arguments.command == "halves" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
