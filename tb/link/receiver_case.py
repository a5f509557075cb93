#!/usr/bin/env python3
import argparse
import json
import os
import random
import sys

IDLE = 0x0BC
SOF = 0x15A
MARKER = 0x4000
DROPPED, LOST, TRUNCATED, ACQUIRED = 1, 2, 3, 4
HALF_WORD_CLOCKS = 2
DETECTION_WORDS = 64
PIPELINE_CLOCKS = 5
HIGH_WATER = 896
# A stalled reader holds one entry at the FIFO's output beside the 1,024 in
# the FIFO, so 1,025 entries are written before the FIFO has no room.
STALLED_CAPACITY = 1025


def crc8(words):
    crc = 0xFF
    for word in words:
        for bit in range(11, -1, -1):
            feedback = ((crc >> 7) ^ (word >> bit)) & 1
            crc = ((crc << 1) & 0xFF) ^ (0x07 if feedback else 0)
    return crc


def frame(data, bad_crc=False):
    crc = crc8([SOF] + data)
    if bad_crc:
        crc ^= 0x5A
    return [SOF] + data + [0x200 | crc]


def event_words(rng, number, pads):
    words = [0x800 | (number >> 16) & 0xFF, 0x800 | (number >> 8) & 0xFF, 0x800 | number & 0xFF]
    for channel in sorted(rng.sample(range(512), pads)):
        words.append(0xA00 | channel)
        time = rng.randrange(0, 200)
        for _ in range(rng.randint(1, 3)):
            words.append(0xC00 | time)
            for _ in range(rng.randint(1, 40)):
                words.append(0x400 | rng.randrange(272, 288))
            time += 50
    words.append(0x900 | rng.choice([0, 0, 0, 1]))
    return words


def random_data(rng, count):
    return [rng.choice([0x400, 0x800, 0xC00]) | rng.randrange(1024) for _ in range(count)]


def framed(rng, data, idle_choices=(0, 0, 1, 2, 5), bad_percent=0):
    """Split a data word list into frames of random length with idles between."""
    words = []
    position = 0
    while position < len(data):
        length = rng.choice([1, 1, 2, rng.randint(1, 62), 62])
        words += frame(data[position:position + length], bad_crc=bad_percent > 0 and rng.randrange(100) < bad_percent)
        words += [IDLE] * rng.choice(idle_choices)
        position += length
    return words


def halves_of(words):
    halves = []
    for word in words:
        halves += [word >> 6, word & 0x3F]
    return halves


# SCENARIOS

def scenario_frames(rng):
    words = [IDLE] * 8
    for _ in range(40):
        words += framed(rng, random_data(rng, rng.randint(20, 300)))
        choice = rng.randrange(8)
        if choice == 0:
            words += frame(random_data(rng, rng.randint(1, 62)), bad_crc=True)
        elif choice == 1:
            for _ in range(4):
                words += frame(random_data(rng, rng.randint(1, 20)), bad_crc=True)
        elif choice == 2:
            bad = frame(random_data(rng, 10))
            bad[5] = 0x300 | rng.randrange(256)
            words += bad
        elif choice == 3:
            words += [SOF] + random_data(rng, 63) + [0x200]
        elif choice == 4:
            words += [0x400 | rng.randrange(1024)]
        words += [IDLE] * rng.randint(4, 8)
    return halves_of(words + [IDLE] * 16), {}


def flat_frames(rng, frames):
    """Back-to-back frames of baseline samples whose CRC has bits 5:4 set.

    Taken half a word late, the end and start of frame then read as a data
    word too, so only the 64th-word rule can see the slip."""
    words = []
    for _ in range(frames):
        while True:
            data = [0x400 | rng.randrange(272, 288) for _ in range(rng.randint(40, 62))]
            if crc8([SOF] + data) & 0x30:
                break
        words += frame(data)
    return words


def scenario_slip(rng):
    words = [IDLE] * 8
    slips = []
    halves = []
    for _ in range(12):
        block = halves_of(flat_frames(rng, 20))
        cut = rng.randrange(len(block) // 4, 3 * len(block) // 4)
        start = len(halves_of(words)) + len(halves)
        if rng.randrange(2):
            block = block[:cut] + block[cut + 1:]
        else:
            block = block[:cut] + [block[cut]] + block[cut:]
        slips.append(start + cut)
        halves += block + halves_of([IDLE] * rng.randint(4, 8))
    return halves_of(words) + halves + halves_of([IDLE] * 16), {"slips": slips}


def event_stream(rng, events, pads, bad_percent=0):
    words = [IDLE] * 8
    for number in range(events):
        words += framed(rng, event_words(rng, number + 1, pads), idle_choices=(0, 0, 1),
                        bad_percent=bad_percent)
        words += [IDLE] * rng.randint(4, 8)
    return words + [IDLE] * 16


def scenario_high_water(rng):
    return halves_of(event_stream(rng, 14, 6)), {}


def scenario_high_water_crc(rng):
    # A dropped frame takes its truncation marker with it, so the next
    # truncated frame must write a new one.
    return halves_of(event_stream(rng, 14, 6, bad_percent=15)), {}


def scenario_overflow(rng):
    return halves_of(event_stream(rng, 150, 1)), {}


def scenario_reset(rng):
    return halves_of(event_stream(rng, 30, 4)), {}


def scenario_markers(rng):
    """Markers that wait for room in a full FIFO, two of them at a time.

    Each block stalls the reader while the FIFO is empty, fills it with whole
    frames to a set number of free entries, and then ends frames with bad
    CRCs while the frame state is truncating, so no frame word needs room.
    With three free entries the fourth failure in a row leaves its
    frame-dropped and lock-lost markers both waiting. With four only the
    lock-lost marker waits. With none, a framing error outside a frame, or a
    frame that starts while the frame-dropped marker waits, loses lock. Such
    a frame has no room, and a lock loss is the only marker that can account
    for it. The reader comes back in the idles after the errors, one link
    clock later in each block, so the waiting markers meet both word phases.
    The fill, the truncation and the markers follow from the stream alone,
    so the entries are exact."""
    words = [IDLE] * 8
    expected = [MARKER | ACQUIRED]
    stalls = []
    blocks = []
    plan = [("crc", 3), ("framing", 0), ("start", 0), ("crc", 4), ("crc", 3),
            ("framing", 0), ("start", 0), ("crc", 3), ("framing", 0), ("crc", 3)]
    for offset, (kind, room) in enumerate(plan):
        # Stall in an idle run, well after the last block has drained
        words += [IDLE] * 700
        stall_first = 2 * len(words)
        words += [IDLE] * 50

        # Whole frames, each starting below the high-water mark
        entries = 0
        while entries < HIGH_WATER:
            data = [0x400 | rng.randrange(1024) for _ in range(62)]
            words += frame(data)
            expected += data
            entries += 62

        # A truncated frame writes one marker, and event headers are still written
        words += frame([0x400 | rng.randrange(1024)])
        expected.append(MARKER | TRUNCATED)
        entries += 1
        headers = [0x800 | rng.randrange(256) for _ in range(STALLED_CAPACITY - room - entries)]
        for start in range(0, len(headers), 62):
            words += frame(headers[start:start + 62])
        expected += headers

        # Errors with no room left for some of their markers
        words += [IDLE] * rng.randint(0, 2)
        if kind == "crc":
            for _ in range(4):
                words += frame([0x400 | rng.randrange(1024) for _ in range(rng.randint(1, 20))], bad_crc=True)
            loss = len(words) - 1
            markers = [DROPPED] * 4 + [LOST]
        else:
            words += frame([0x400 | rng.randrange(1024) for _ in range(rng.randint(1, 20))], bad_crc=True)
            words += [IDLE] * rng.randint(0, 2)
            loss = len(words)
            if kind == "framing":
                words += [0x400 | rng.randrange(1024)]
            else:
                words += frame([0x800 | rng.randrange(256) for _ in range(rng.randint(1, 20))])
            markers = [DROPPED, LOST]
        expected += [MARKER | code for code in markers + [ACQUIRED]]

        # Reader back after at least eight idles, then the relock
        stall_end = 2 * len(words) + 2 * 8 + offset
        words += [IDLE] * 300
        stalls.append((stall_first, stall_end))
        blocks.append({"kind": kind, "stall_end": stall_end, "markers": markers, "waiting": len(markers) - room,
                       "loss": 2 * loss + 1})

        # The data that follow start below the high-water mark and end truncation
        data = event_words(rng, offset + 1, 2)
        words += framed(rng, data, idle_choices=(0, 0, 1))
        expected += data
    words += [IDLE] * 1500
    return halves_of(words), {"expected": expected, "blocks": blocks, "stalls": stalls}


SCENARIOS = {
    "frames": scenario_frames,
    "slip": scenario_slip,
    "high_water": scenario_high_water,
    "high_water_crc": scenario_high_water_crc,
    "overflow": scenario_overflow,
    "link_reset": scenario_reset,
    "core_reset": scenario_reset,
    "markers": scenario_markers,
}


# REFERENCE

def reference(halves):
    """Entries, lock changes (half index, state) and counters for a clean reader."""
    entries = []
    changes = []
    runs = [0, 0]
    locked = False
    lock_phase = 0
    in_frame = False
    pending = []
    crc_words = []
    failures = 0
    crc_errors = 0
    frames = 0

    def lose(index):
        nonlocal locked, in_frame, failures
        locked = False
        in_frame = False
        failures = 0
        runs[0] = runs[1] = 0
        entries.append(MARKER | LOST)
        changes.append((index, 0))

    for index in range(1, len(halves)):
        word = (halves[index - 1] << 6) | halves[index]
        phase = index & 1
        if not locked:
            runs[phase] = min(runs[phase] + 1, 4) if word == IDLE else 0
            if runs[phase] == 4:
                locked = True
                lock_phase = phase
                runs[0] = runs[1] = 0
                entries.append(MARKER | ACQUIRED)
                changes.append((index, 1))
            continue
        if phase != lock_phase:
            continue
        kind = word >> 10
        if not in_frame:
            if word == SOF:
                in_frame = True
                crc_words = [SOF]
                pending = []
            elif word != IDLE:
                lose(index)
        elif word >> 8 == 0b0010:
            in_frame = False
            frames += 1
            if crc8(crc_words) == word & 0xFF:
                entries += pending
                failures = 0
            else:
                crc_errors += 1
                entries.append(MARKER | DROPPED)
                failures += 1
                if failures == 4:
                    lose(index)
        elif kind == 0 or len(crc_words) == 63:
            lose(index)
        else:
            crc_words.append(word)
            pending.append(word)
    return entries, changes, crc_errors, frames


# CHECKS

def read_output(path):
    entries, changes, counters, errors, fill_peak = [], [], None, None, None
    writes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "D":
                entries.append(int(fields[1], 16))
            elif fields[0] == "M":
                writes.append((int(fields[1]), int(fields[2], 16)))
            elif fields[0] == "L":
                changes.append((int(fields[1]), int(fields[2])))
            elif fields[0] == "C":
                counters = (int(fields[1]), int(fields[2]))
            elif fields[0] == "F":
                fill_peak = int(fields[1])
                print(f"peak FIFO fill: {fill_peak} entries")
            elif fields[0] == "E":
                errors = int(fields[1])
            else:
                raise SystemExit(f"unparsed line in {path}: {line!r}")
    if errors is None or counters is None or fill_peak is None:
        raise SystemExit(f"{path} is incomplete, the simulation did not finish")
    return entries, changes, counters, errors, fill_peak, writes


def is_event_word(entry):
    return entry < MARKER and (entry >> 9) == 0b100


def check_exact(expected, observed, messages):
    if expected != observed:
        for position, (want, got) in enumerate(zip(expected, observed)):
            if want != got:
                messages.append(f"entry {position}: expected {want:04x}, got {got:04x}")
                break
        messages.append(f"{len(expected)} entries expected, {len(observed)} read")


def check_truncation(expected, observed, messages, complete=True):
    """Observed may skip data words of expected only after a truncation marker."""
    position = 0
    truncating = False
    markers = 0
    for got in observed:
        if got == MARKER | TRUNCATED:
            truncating = True
            markers += 1
            continue
        while position < len(expected) and expected[position] != got:
            if not truncating or expected[position] >= MARKER or is_event_word(expected[position]):
                messages.append(f"entry {expected[position]:04x} at {position} missing before {got:04x}")
                return
            position += 1
        if position == len(expected):
            messages.append(f"entry {got:04x} not in the reference")
            return
        position += 1
        if got < MARKER and (got >> 8) == 0b1001:
            truncating = False
    if complete and position != len(expected):
        messages.append(f"{len(expected) - position} reference entries never read")
    if markers == 0:
        messages.append("no truncation marker, the high-water mark was never reached")
    print(f"truncation markers: {markers}, entries read: {len(observed)} of {len(expected)} sent")


def check_overflow(expected, observed, messages):
    """Truncation up to a full FIFO, lock lost, then a suffix after relock."""
    if MARKER | LOST not in observed:
        messages.append("lock was not lost on the full FIFO")
        return
    lost = observed.index(MARKER | LOST)
    check_truncation(expected, observed[:lost], messages, complete=False)
    after = observed[lost + 1:]
    if not after or after[0] != MARKER | ACQUIRED:
        messages.append("no lock acquired marker follows the lock-lost marker")
        return
    # the FIFO is still above the mark at relock, so the tail may be truncated too
    after = after[1:]
    first = next((entry for entry in after if entry < MARKER), None)
    starts = [index for index, entry in enumerate(expected) if entry == first]
    for start in starts:
        trial = []
        check_truncation(expected[start:], after, trial)
        if not [message for message in trial if not message.startswith("no truncation")]:
            break
    else:
        messages.append("entries after the relock are not a suffix of the reference")
    print(f"overflow: {lost} entries before the lock loss, {len(after)} after the relock")


def check_reset(expected, observed, messages):
    """A prefix of the reference, lock markers, then a suffix of it."""
    kept = 0
    while kept < min(len(expected), len(observed)) and expected[kept] == observed[kept]:
        kept += 1
    after = observed[kept:]
    markers = 0
    while after and after[0] in (MARKER | LOST, MARKER | ACQUIRED):
        after = after[1:]
        markers += 1
    if after != expected[len(expected) - len(after):]:
        messages.append("entries after the reset are not a suffix of the reference")
    if kept + len(after) >= len(expected) or kept == 0 or not after:
        messages.append("the reset did not fall in mid-traffic")
    if kept + len(after) < len(expected) // 2:
        messages.append(f"only {kept + len(after)} of {len(expected)} entries kept")
    print(f"reset: {kept} entries before, {markers} markers, {len(after)} after, "
          f"{len(expected) - kept - len(after)} lost, {len(expected)} sent")


def check_markers(meta, writes, changes, messages):
    """In each block lock was lost at the word that breaks it, the markers that
    found no room were written only after the stall and the others before
    it, and the relock came after the lock-lost marker and within a word and
    the pipeline of it."""
    codes = [(cycle, entry & 0xFFF) for cycle, entry in writes if entry & 0xFFF != TRUNCATED]
    blocks = meta["blocks"]
    states = [state for _, state in changes]
    if states != [1] + [0, 1] * len(blocks):
        messages.append(f"lock changes {states}, expected a loss and a relock in each of {len(blocks)} blocks")
        return
    # the losses against the half that completes their word, as for the lock changes of "frames"
    offsets = {changes[1 + 2 * number][0] - block["loss"] for number, block in enumerate(blocks)}
    if len(offsets) != 1 or not 0 < min(offsets) <= PIPELINE_CLOCKS:
        messages.append(f"lock loss latency not constant: {sorted(offsets)}")
    position = 1
    for number, block in enumerate(blocks):
        markers = block["markers"]
        written = codes[position:position + len(markers)]
        position += len(markers) + 1
        if [code for _, code in written] != markers:
            messages.append(f"block {number}: markers written {written}, expected codes {markers}")
            continue
        waited = [cycle >= block["stall_end"] for cycle, _ in written]
        if waited != [False] * (len(markers) - block["waiting"]) + [True] * block["waiting"]:
            messages.append(f"block {number}: {sum(waited)} markers written after the stall ended at "
                            f"link clock {block['stall_end']}, expected {block['waiting']} "
                            f"({[cycle for cycle, _ in written]})")
        lost = written[-1][0]
        relock = changes[2 + 2 * number][0]
        if not 0 < relock - lost <= HALF_WORD_CLOCKS + PIPELINE_CLOCKS:
            messages.append(f"block {number}: relock at link clock {relock}, lock-lost marker written at {lost}")
        print(f"block {number} ({block['kind']}): {block['waiting']} of {len(markers)} markers waited, "
              f"written {written[-block['waiting']][0] - block['stall_end']} link clocks after the stall, "
              f"relock {relock - lost} link clocks after the lock-lost marker")


def check(arguments):
    with open(arguments.meta) as handle:
        meta = json.load(handle)
    halves = [int(line, 16) for line in open(arguments.stimulus)]
    expected, reference_changes, crc_errors, frames = reference(halves)
    observed, changes, counters, errors, fill_peak, writes = read_output(arguments.output)
    messages = []
    if errors:
        messages.append(f"{errors} testbench assertion failures")
    scenario = meta["scenario"]

    if scenario in ("frames", "slip"):
        check_exact(expected, observed, messages)
        if counters != (crc_errors, frames):
            messages.append(f"counters {counters}, expected {(crc_errors, frames)}")
        if [state for _, state in changes] != [state for _, state in reference_changes]:
            messages.append(f"lock changes {changes} differ from {reference_changes}")
        else:
            # the first lock depends on when the testbench releases reset
            pairs = list(zip(changes, reference_changes))[1:]
            offsets = {cycle - index for (cycle, _), (index, _) in pairs}
            if len(offsets) != 1 or not 0 < offsets.pop() <= PIPELINE_CLOCKS:
                messages.append(f"lock change latency not constant: {sorted(offsets)}")
        # the receiver's own lock-loss clock, against the slip's half index
        limit = DETECTION_WORDS * HALF_WORD_CLOCKS + PIPELINE_CLOCKS
        for slip in meta.get("slips", []):
            losses = [cycle for cycle, state in changes if state == 0 and cycle > slip]
            if not losses or losses[0] - slip > limit:
                messages.append(f"slip at half {slip} not seen within {DETECTION_WORDS} words")
            else:
                print(f"slip at half {slip}: lock lost {losses[0] - slip} link clocks later (limit {limit})")
        print(f"entries: {len(observed)}, lock changes: {len(changes)}, counters: {counters}")
    elif scenario == "markers":
        check_exact(meta["expected"], observed, messages)
        # a frame that starts while a marker waits is lost with the lock, never closed
        frames -= sum(block["kind"] == "start" for block in meta["blocks"])
        if counters != (crc_errors, frames):
            messages.append(f"counters {counters}, expected {(crc_errors, frames)}")
        check_markers(meta, writes, changes, messages)
        print(f"entries: {len(observed)}, marker writes: {len(writes)}, lock changes: {len(changes)}")
    elif scenario == "overflow":
        check_overflow(expected, observed, messages)
        if fill_peak != 1024:
            messages.append(f"peak fill {fill_peak}, the FIFO never filled")
    elif scenario in ("high_water", "high_water_crc"):
        check_truncation(expected, observed, messages)
        if any(state == 0 for _, state in changes):
            messages.append("lock lost during the high-water test")
    else:
        check_reset(expected, observed, messages)
        # the core discards the link's data during its reset, so the link keeps lock
        if scenario == "core_reset" and any(state == 0 for _, state in changes):
            messages.append("lock lost during the core-side reset")

    for message in messages:
        print("MISMATCH:", message)
    return 1 if messages else 0


def generate(arguments):
    rng = random.Random(arguments.seed)
    halves, meta = SCENARIOS[arguments.scenario](rng)
    if len(halves) % 2:
        halves.append(halves[-2])
    meta["scenario"] = arguments.scenario
    link_clocks = len(halves)
    plusargs = {
        "high_water": [f"+stall_from={link_clocks // 8}", f"+stall_until={link_clocks // 2}"],
        "high_water_crc": [f"+stall_from={link_clocks // 8}", f"+stall_until={link_clocks // 2}"],
        "overflow": [f"+stall_from={link_clocks // 16}", f"+stall_until={link_clocks // 2}"],
        "link_reset": [f"+link_reset_at={2 * link_clocks // 5}"],
        "core_reset": [f"+core_reset_at={link_clocks // 4}"],
    }.get(arguments.scenario, [])
    if "stalls" in meta:
        stall_file = os.path.join(os.path.dirname(os.path.abspath(arguments.plusargs)), "stalls.txt")
        with open(stall_file, "w") as handle:
            handle.writelines(f"{first} {end}\n" for first, end in meta["stalls"])
        plusargs.append(f"+stall_file={stall_file}")
    with open(arguments.plusargs, "w") as handle:
        handle.write(" ".join(plusargs) + "\n")
    with open(arguments.stimulus, "w") as handle:
        handle.writelines(f"{half:02x}\n" for half in halves)
    with open(arguments.meta, "w") as handle:
        json.dump(meta, handle)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["generate", "check"])
    parser.add_argument("--scenario", choices=sorted(SCENARIOS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--meta", required=True)
    parser.add_argument("--output")
    parser.add_argument("--plusargs")
    arguments = parser.parse_args()
    if arguments.command == "generate":
        return generate(arguments)
    if not arguments.output:
        parser.error("check needs --output")
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
