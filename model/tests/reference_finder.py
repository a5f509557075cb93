from collections import namedtuple

Candidate = namedtuple("Candidate", "lo hi q t1 t2 qmax saturated time_cap")

MAX_SAMPLES = 64
MAX_CANDIDATES = 256
MAX_PADS = 8
MAX_TIME = 64
FLAG_CANDIDATE_OVERFLOW = 0x0010


# TIME SPLIT
def candidate(samples, time_cap):
    return Candidate(samples[0][0], samples[-1][0], sum(q for _, q, _ in samples),
                     sum(q * t for t, q, _ in samples), sum(q * t * t for t, q, _ in samples),
                     max(q for _, q, _ in samples), sum(saturated for _, _, saturated in samples),
                     time_cap)


def split_run(run, fraction):
    pieces = []
    piece, tail = [run[0]], []
    maximum, valley = run[0][1], False
    for sample in run[1:]:
        time, q = sample[0], sample[1]
        if time - piece[0][0] == MAX_SAMPLES:
            pieces.append(candidate(piece + tail, True))
            piece, tail = [sample], []
            maximum, valley = q, False
        elif not valley:
            piece.append(sample)
            if q > maximum:
                maximum = q
            elif q < maximum:
                valley, minimum, tail_maximum = True, q, 0
        elif q < minimum:
            piece += tail + [sample]
            tail, minimum, tail_maximum = [], q, 0
        else:
            tail.append(sample)
            tail_maximum = max(tail_maximum, q)
            if 16 * minimum < fraction * min(maximum, tail_maximum):
                pieces.append(candidate(piece, False))
                piece, tail = tail, []
                maximum, valley = tail_maximum, False
            elif tail_maximum >= maximum:
                piece += tail
                tail, maximum, valley = [], tail_maximum, False
    pieces.append(candidate(piece + tail, False))
    return pieces


def split_pad(samples, fraction):
    pieces, run = [], []
    for sample in samples:
        if run and sample[0] != run[-1][0] + 1:
            pieces += split_run(run, fraction)
            run = []
        run.append(sample)
    if run:
        pieces += split_run(run, fraction)
    return pieces


# STORED CLUSTERS
class Entry:
    def __init__(self, row, pad, channel, piece, peak):
        self.row, self.first_pad, self.last_pad = row, pad, pad
        self.tmin, self.tmax = piece.lo, piece.hi
        self.q, self.t1, self.t2 = piece.q, piece.t1, piece.t2
        self.p1, self.p2 = piece.q * pad, piece.q * pad * pad
        self.qpeak, self.peak_channel = piece.qmax, channel
        self.saturated, self.merged = piece.saturated, 0
        self.time_cap, self.pad_cap = int(piece.time_cap), 0
        self.lo, self.hi = piece.lo, piece.hi
        self.q_last = self.q_max_pad = piece.q
        self.q_last_max = piece.qmax
        self.peak, self.peaked, self.provisional = peak, False, False
        self.cancelled = self.continued = False
        self.last_overlap = self.continuation = None

    def add_sums(self, other):
        self.q += other.q
        self.t1 += other.t1
        self.t2 += other.t2
        self.p1 += other.p1
        self.p2 += other.p2
        self.saturated += other.saturated

    def add(self, other):
        self.add_sums(other)
        self.time_cap |= other.time_cap
        self.pad_cap |= other.pad_cap
        self.merged |= other.merged
        self.first_pad = min(self.first_pad, other.first_pad)
        self.last_pad = max(self.last_pad, other.last_pad)
        self.tmin, self.tmax = min(self.tmin, other.tmin), max(self.tmax, other.tmax)
        if other.qpeak > self.qpeak:
            self.qpeak, self.peak_channel = other.qpeak, other.peak_channel

    def sums(self):
        return (self.row, self.first_pad, self.tmin, self.q, self.t1, self.t2, self.p1, self.p2,
                self.qpeak, self.peak_channel, min(63, self.saturated), self.merged,
                self.time_cap, self.pad_cap)


def fits(first_pad, last_pad, tmin, tmax):
    return last_pad - first_pad < MAX_PADS and tmax - tmin < MAX_TIME


# FINDER
class Finder:
    def __init__(self, threshold, fraction):
        self.threshold, self.fraction = threshold, fraction
        self.fragments = []

    def feed(self, item):
        kind = item[0]
        if kind == "B":
            self.event, self.clusters, self.lost, self.flags = item[1], [], 0, 0
            self.stored, self.previous, self.pad = [], None, None
        elif kind == "P":
            self.close_pad()
            self.pad, self.samples = item[1:], []
        elif kind == "S":
            self.samples.append(item[1:])
        elif kind == "X":
            self.close_pad()
            self.finish(self.stored)
            self.fragments.append((self.event, self.clusters, (item[1] | self.flags, 0, min(self.lost, 2**32 - 1))))

    def finish(self, stored):
        for entry in stored:
            if entry.continued:
                continue
            if entry.peaked or (entry.peak and not entry.cancelled):
                self.clusters.append(entry.sums())
                continue
            target = entry.last_overlap
            if target is not None and fits(min(entry.first_pad, target.first_pad),
                                           max(entry.last_pad, target.last_pad),
                                           min(entry.tmin, target.tmin),
                                           max(entry.tmax, target.tmax)):
                target.add(entry)
                target.merged = 1
            elif entry.qpeak > self.threshold:
                entry.qpeak = 0
                self.clusters.append(entry.sums())
            else:
                self.lost += entry.q

    def close_pad(self):
        if self.pad is None:
            return
        row, pad_number, channel = self.pad
        self.pad = None
        pieces = split_pad(self.samples, self.fraction)
        if len(pieces) > MAX_CANDIDATES:
            self.lost += sum(piece.q for piece in pieces[MAX_CANDIDATES:])
            self.flags |= FLAG_CANDIDATE_OVERFLOW
            pieces = pieces[:MAX_CANDIDATES]

        if self.previous != (row, pad_number - 1):
            self.finish(self.stored)
            self.stored = []
        self.previous = (row, pad_number)

        placed = []
        for piece in pieces:
            overlaps = [entry for entry in self.stored
                        if entry.lo <= piece.hi and piece.lo <= entry.hi]
            peak = piece.qmax > self.threshold and all(piece.qmax > entry.q_last_max
                                                       for entry in overlaps)
            for entry in overlaps:
                if piece.qmax > entry.q_last_max:
                    entry.cancelled = True
                if entry.cancelled and placed and entry.continuation is placed[-1] and placed[-1].provisional:
                    placed[-1].peaked = placed[-1].provisional = False
            target = next((entry for entry in overlaps if not entry.continued), None)
            new = Entry(row, pad_number, channel, piece, peak)
            continued = target is not None
            if continued:
                if pad_number - target.first_pad >= MAX_PADS:
                    target.pad_cap, continued = 1, False
                if max(target.tmax, piece.hi) - min(target.tmin, piece.lo) >= MAX_TIME:
                    target.time_cap, continued = 1, False
                if peak and 16 * target.q_last < self.fraction * min(target.q_max_pad, piece.q):
                    continued = False
            if continued:
                target.continued = True
                target.continuation = new
                new.first_pad = target.first_pad
                new.time_cap |= target.time_cap
                new.pad_cap |= target.pad_cap
                new.tmin, new.tmax = min(target.tmin, piece.lo), max(target.tmax, piece.hi)
                new.add_sums(target)
                new.merged = target.merged
                if target.qpeak >= piece.qmax:
                    new.qpeak, new.peak_channel = target.qpeak, target.peak_channel
                new.provisional = not target.peaked and target.peak and not target.cancelled
                new.peaked = target.peaked or new.provisional
                new.q_max_pad = max(target.q_max_pad, piece.q)
            for entry in overlaps:
                entry.last_overlap = new
            placed.append(new)
        self.finish(self.stored)
        self.stored = placed
