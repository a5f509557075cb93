import os

# WORDS
IDLE = 0x0BC
START_OF_FRAME = 0x15A
END_OF_FRAME = 0x200
MAX_DATA_WORDS = 62

MARKER_FRAME_DROPPED = 1
MARKER_LOCK_LOST = 2
MARKER_TRUNCATED = 3
MARKER_LOCK_ACQUIRED = 4

FLAG_CRC = 0x0001
FLAG_LOCK_LOST = 0x0002
FLAG_HIGH_WATER = 0x0004
FLAG_FORMAT = 0x0008
FLAG_CANDIDATE_OVERFLOW = 0x0010
FLAG_RECORD_LIMIT = 0x0040
FLAG_FRONT_END = 0x0200

UNUSED_ENTRY = (0, 0x400, 63, 255)


# CRC-8
def crc8(words):
    crc = 0xFF
    for word in words:
        for bit in range(11, -1, -1):
            feedback = ((crc >> 7) ^ (word >> bit)) & 1
            crc = (crc << 1) & 0xFF
            if feedback:
                crc ^= 0x07
    return crc


def crc8_by_division(words):
    # Remainder of M(x) x^8 + 0xFF x^n modulo x^8 + x^2 + x + 1, which is what
    # the shift register computes with its preset.
    message = 0
    for word in words:
        message = (message << 12) | word
    remainder = (message << 8) ^ (0xFF << (12 * len(words)))
    for bit in range(remainder.bit_length() - 1, 7, -1):
        if (remainder >> bit) & 1:
            remainder ^= 0x107 << (bit - 8)
    return remainder


# DATA WORDS
def event_header(event):
    return [0x800 | ((event >> shift) & 0xFF) for shift in (16, 8, 0)]


def event_trailer(status=0):
    return [0x900 | status]


def pad_header(channel):
    return [0xA00 | channel]


def sequence(time, raws):
    return [0xC00 | time] + [0x400 | raw for raw in raws]


def pad(channel, time, raws):
    return pad_header(channel) + sequence(time, raws)


def fragment(event, body, status=0):
    return event_header(event) + body + event_trailer(status)


def frame(data, crc_error=0):
    words = [START_OF_FRAME] + list(data)
    return words + [END_OF_FRAME | (crc8(words) ^ crc_error)]


def frames(data, length=MAX_DATA_WORDS):
    words = []
    for start in range(0, len(data), length):
        words += frame(data[start:start + length])
    return words


# CASE FOLDER
class CaseFolder:
    def __init__(self, links=1):
        self.tables = [{} for _ in range(links)]
        self.streams = [[IDLE] * 8 for _ in range(links)]
        self.events = [0] * links
        self.config = {"peak_threshold": 20, "split_fraction": 8,
                       "record_limit": 1024, "hist_shift": 6}

    def channel(self, channel, row, pad_number, pedestal=0, gain=0x400, link=0):
        self.tables[link][channel] = (pedestal, gain, row, pad_number)

    def event(self, event, link=0):
        self.streams[link].append("E %06x" % event)
        self.events[link] += 1

    def words(self, words, link=0):
        self.streams[link] += list(words)

    def idles(self, count=8, link=0):
        self.streams[link] += [IDLE] * count

    def send(self, event, body, status=0, length=MAX_DATA_WORDS, gap=8, link=0):
        self.event(event, link)
        self.words(frames(fragment(event, body, status), length), link)
        self.idles(gap, link)

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        config = dict(self.config, events=max(self.events),
                      links=len(self.streams))
        with open(os.path.join(folder, "config.txt"), "w") as out:
            for key, value in config.items():
                out.write("%s %d\n" % (key, value))
        for link, table in enumerate(self.tables):
            with open(os.path.join(folder, "table%d.hex" % link), "w") as out:
                for channel in range(512):
                    pedestal, gain, row, pad_number = table.get(channel, UNUSED_ENTRY)
                    entry = (pedestal << 26) | (gain << 14) | (row << 8) | pad_number
                    out.write("%09x\n" % entry)
        for link, stream in enumerate(self.streams):
            with open(os.path.join(folder, "link%d.txt" % link), "w") as out:
                for word in stream:
                    out.write(word + "\n" if isinstance(word, str) else "%03x\n" % word)


# RECEIVER
def receive(words):
    """Return the elastic FIFO entries, as ("D", word) or ("M", code), and counters."""
    entries = []
    counters = {"frames": 0, "crc_errors": 0, "lock_losses": 0}
    locked = False
    idle_run = 0
    in_frame = False
    failures = 0
    collected = []

    def lose_lock():
        entries.append(("M", MARKER_LOCK_LOST))
        counters["lock_losses"] += 1
        return False

    for word in words:
        if not locked:
            idle_run = idle_run + 1 if word == IDLE else 0
            if idle_run == 4:
                locked, in_frame, failures = True, False, 0
                entries.append(("M", MARKER_LOCK_ACQUIRED))
            continue

        if not in_frame:
            if word == START_OF_FRAME:
                in_frame, collected = True, [word]
            elif word != IDLE:
                locked = lose_lock()
                idle_run = 0
            continue

        if word >> 10 == 0 and (word >> 8) & 3 == 2:
            in_frame = False
            counters["frames"] += 1
            if crc8(collected) == word & 0xFF:
                entries += [("D", data) for data in collected[1:]]
                failures = 0
            else:
                counters["crc_errors"] += 1
                entries.append(("M", MARKER_FRAME_DROPPED))
                failures += 1
                if failures == 4:
                    locked = lose_lock()
                    idle_run = 0
        elif word >> 10 == 0 or len(collected) == 63:
            in_frame = False
            locked = lose_lock()
            idle_run = 0
        else:
            collected.append(word)
    return entries, counters


# DECODER
def correct(raw, entry):
    pedestal, gain = entry[0], entry[1]
    difference = raw - pedestal
    if difference <= 0:
        return 0
    return min(1023, (difference * gain) >> 10)


def decode(entries, table):
    """Return decoder items as tuples and the format-error count."""
    items = []
    errors = 0
    header = []
    state = {"open": False}

    def close(flags):
        items.append(("X", state["flags"] | flags))
        state["open"] = False

    def error():
        nonlocal errors
        errors += 1
        state["flags"] |= FLAG_FORMAT
        state["resync"] = True

    marker_flags = {MARKER_FRAME_DROPPED: FLAG_CRC, MARKER_LOCK_LOST: FLAG_LOCK_LOST,
                    MARKER_TRUNCATED: FLAG_HIGH_WATER}
    dropping = False
    for kind, word in entries:
        is_header_word = kind == "D" and word >> 8 == 0x8
        if header and not is_header_word:
            header = []
            if kind == "D":
                errors += 1
                if state["open"]:
                    state["flags"] |= FLAG_FORMAT
                    state["resync"] = True
                continue
        if kind == "M":
            if word in marker_flags and state["open"]:
                state["flags"] |= marker_flags[word]
                state["resync"] = True
            continue

        if is_header_word:
            header.append(word & 0xFF)
            if len(header) == 3:
                if state["open"]:
                    errors += 1
                    close(FLAG_FORMAT)
                event = (header[0] << 16) | (header[1] << 8) | header[2]
                header = []
                dropping = False
                state = {"open": True, "flags": 0, "resync": False, "last": None,
                         "pad": None, "sequence": False, "next": 0, "previous": -1}
                items.append(("B", event))
            continue

        if not state["open"]:
            if not dropping:
                errors += 1
                dropping = True
            continue

        word_type = word >> 10
        if word_type == 2 and (word >> 8) & 3 == 1:
            close(FLAG_FRONT_END if word & 0xFF else 0)
        elif word_type == 2:
            channel = word & 0x1FF
            entry = table.get(channel, UNUSED_ENTRY)
            address = (entry[2], entry[3])
            if state["last"] is not None and address <= state["last"]:
                if not state["resync"]:
                    error()
                continue
            state.update(resync=False, last=address, pad=(channel, entry),
                         sequence=False, previous=-1)
            items.append(("P", entry[2], entry[3], channel))
        elif state["resync"]:
            continue
        elif word_type == 3:
            time = word & 0x3FF
            if state["pad"] is None or time <= state["previous"]:
                error()
            else:
                state.update(sequence=True, next=time)
        elif word_type == 1:
            if not state["sequence"] or state["next"] > 1023:
                error()
                continue
            raw = word & 0x3FF
            charge = correct(raw, state["pad"][1])
            if charge:
                items.append(("S", state["next"], charge, int(raw == 1023)))
            state["previous"] = state["next"]
            state["next"] += 1
        else:
            error()
    return items, errors


def read_link(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream.read().split("\n")
                if line and not line.startswith("E ")]


def read_table(path):
    table = {}
    with open(path) as stream:
        lines = stream.read().split()
    if len(lines) != 512:
        raise ValueError("%s: %d table lines" % (path, len(lines)))
    for channel, line in enumerate(lines):
        entry = int(line, 16)
        table[channel] = (entry >> 26, (entry >> 14) & 0xFFF, (entry >> 8) & 0x3F, entry & 0xFF)
    return table
