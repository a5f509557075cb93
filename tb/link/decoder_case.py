#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from receiver_case import SOF, frame  # noqa: E402

IDLE = 0x0BC
FLAG_HIGH_WATER = 1 << 2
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


# DIRECTED CASE
# Each fragment holds one error at its boundary value, next to the legal value
# one step away. The model gives the expected items.

def pad(channel, *sequences):
    words = [0xA00 | channel]
    for start, samples in sequences:
        words.append(0xC00 | start)
        words += [0x400 | sample for sample in samples]
    return words


def header(number):
    return [0x800 | (number >> 16) & 0xFF, 0x800 | (number >> 8) & 0xFF, 0x800 | number & 0xFF]


def fragment(number, *pads, status=0):
    words = header(number)
    for words_of_pad in pads:
        words += words_of_pad
    return words + [0x900 | status]


def directed(arguments):
    rng = random.Random(arguments.seed)
    table = [(0, 0x400, 63, 255)] * 512
    table[1] = (100, 0x400, 0, 0)      # unit gain
    table[2] = (100, 0x001, 0, 1)      # gain of 1/1024, so small differences give zero
    table[3] = (0, 0xFFF, 0, 2)        # gain just under 4, so large samples saturate
    table[4] = (1023, 0x400, 0, 3)     # every sample at or below the pedestal
    table[5] = (100, 0x400, 1, 0)
    table[6] = (100, 0x400, 0, 2)      # same address as channel 3
    streams = [
        fragment(1, pad(1, (10, [101, 150, 100, 99, 1023])), pad(2, (0, [1023, 500, 101])),
                 pad(3, (5, [1023, 300, 1])), pad(4, (0, [1023, 5]))),
        fragment(2, pad(1, (10, [120, 130]), (12, [140, 150]), (20, [160]))),
        fragment(3, pad(1, (10, [120, 130]), (11, [140])), pad(3, (0, [200]))),
        fragment(4, pad(1, (1021, [120, 130, 140])), pad(5, (1022, [130, 140, 150]))),
        fragment(5, pad(3, (0, [200])), pad(6, (0, [200])), pad(2, (0, [300])), pad(5, (0, [300])),
                 status=0x01),
        fragment(6, [0xA01, 0x450], pad(3, (0, [200]))),
        fragment(7, [0xC10, 0x450], pad(5, (3, [120])), status=0x80),
        fragment(8, [0xA01, 0xC02, 0xC05, 0x478]),
        header(9) + pad(1, (3, [130])),
        fragment(10, pad(5, (7, [150]))),
        [0x478, 0xA03, 0x901] + header(11)[:2] + [0xA01] + fragment(12),
        fragment(13, pad(1, (0, [300 + k for k in range(80)])), pad(5, (0, [300 + k for k in range(60)]))),
    ]

    words = [0x0BC] * 8
    numbers = []
    for number, data in enumerate(streams, 1):
        numbers.append(len(words))
        position = 0
        while position < len(data):
            length = rng.choice([1, 2, 3, rng.randint(1, 62)])
            words += frame(data[position:position + length])
            words += [0x0BC] * rng.choice([0, 0, 1, 4])
            position += length
        words += [0x0BC] * 4
    # a dropped frame and a framing error inside one fragment, then relock
    numbers.append(len(words))
    words += frame(header(14) + pad(1, (0, [150, 160])))
    words += frame(pad(3, (0, [170])), bad_crc=True)
    words += frame(pad(5, (0, [180])))
    words += [SOF, 0x0BC] + [0x0BC] * 6
    words += frame(pad(5, (4, [190])) + [0x900])
    words += [0x0BC] * 4 + frame(fragment(15, pad(1, (0, [111])))) + [0x0BC] * 8

    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, "config.txt"), "w") as handle:
        handle.write("peak_threshold 20\nsplit_fraction 8\nrecord_limit 1024\nhist_shift 6\n"
                     f"events {len(numbers)}\nlinks 1\n")
    with open(os.path.join(arguments.output, "table0.hex"), "w") as handle:
        for pedestal, gain, row, pad_number in table:
            handle.write(f"{pedestal << 26 | gain << 14 | row << 8 | pad_number:09x}\n")
    with open(os.path.join(arguments.output, "link0.txt"), "w") as handle:
        starts = dict((position, number) for number, position in enumerate(numbers, 1))
        for position, word in enumerate(words):
            if position in starts:
                handle.write(f"E {starts[position]:06x}\n")
            handle.write(f"{word:03x}\n")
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


def fragments(items):
    groups, current = [], None
    for item in items:
        if item.startswith("B "):
            current = [item]
        elif current is not None:
            current.append(item)
            if item.startswith("X "):
                groups.append(current)
                current = None
    return groups


def is_subsequence(part, whole):
    remaining = iter(whole)
    return all(item in remaining for item in part)


def check_truncated(expected, observed, messages):
    """Every fragment matches, or lost items and carries the high-water flag."""
    truncated = 0
    wanted, got = fragments(expected), fragments(observed)
    if len(wanted) != len(got):
        messages.append(f"{len(got)} fragments, model {len(wanted)}")
    for want, have in zip(wanted, got):
        if want == have:
            continue
        flags = int(have[-1].split()[1], 16)
        model_flags = int(want[-1].split()[1], 16)
        if have[0] != want[0] or flags != model_flags | FLAG_HIGH_WATER or \
                not is_subsequence(have[1:-1], want[1:-1]):
            messages.append(f"fragment {want[0]} differs without a high-water flag")
            return
        truncated += 1
    if truncated == 0:
        messages.append("no fragment was truncated")
    print(f"truncation: {truncated} of {len(wanted)} fragments truncated and flagged")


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
    elif arguments.mode == "truncate":
        check_truncated(expected, observed, messages)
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
        print(f"{len(observed)} items checked")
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
    compare.add_argument("--mode", choices=["exact", "flush", "reset", "truncate"], default="exact")
    compare.add_argument("--counters")
    compare.add_argument("--link", type=int, default=0)
    build = commands.add_parser("directed")
    build.add_argument("output")
    build.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    return {"halves": halves, "check": check, "directed": directed}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
