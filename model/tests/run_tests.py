#!/usr/bin/env python3
import math
import os
import random
import shutil
import signal
import subprocess
import sys
import unittest
from collections import namedtuple

# Keep the source folder free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import link_words as link  # noqa: E402
import reference_finder  # noqa: E402
from link_words import frame, pad, pad_header, sequence  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TPCMODEL = os.path.join(ROOT, "build", "model", "tpcmodel")
TPCGEN = os.path.join(ROOT, "build", "model", "tpcgen")
WORK = os.path.join(ROOT, "build", "model-tests")
CASES = os.path.join(ROOT, "tests", "cases")
TEST_SECONDS = 90

Cluster = namedtuple("Cluster", "row first_pad tmin q t1 t2 p1 p2 qpeak peak_channel "
                                "saturated merged time_cap pad_cap")
Fragment = namedtuple("Fragment", "event entries end")


class Words(tuple):
    def __repr__(self):
        return "(%s)" % " ".join("%08x" % word for word in self)


def setUpModule():
    for tool in (TPCMODEL, TPCGEN):
        if not os.access(tool, os.X_OK):
            raise RuntimeError("%s is missing, build it with make -C model" % tool)


# OUTPUT FILES
def read_lines(path):
    with open(path) as stream:
        return [line.split() for line in stream.read().split("\n") if line]


def parse_items(path):
    items = []
    for fields in read_lines(path):
        if fields[0] == "X" and len(fields) == 2:
            items.append(("X", int(fields[1], 16)))
        elif (fields[0], len(fields)) in (("B", 2), ("P", 4), ("S", 4)):
            items.append((fields[0],) + tuple(int(value) for value in fields[1:]))
        else:
            raise ValueError("%s: unparsed line %r" % (path, " ".join(fields)))
    return items


def parse_fragments(path, entry_tag, entry_width, parse_entry, event_base):
    fragments = []
    event, entries = None, []
    for fields in read_lines(path):
        tag = fields[0]
        if tag == {10: "B", 16: "F"}[event_base] and len(fields) == 2 and event is None:
            event, entries = int(fields[1], event_base), []
        elif tag == entry_tag and len(fields) == entry_width + 1 and event is not None:
            entries.append(parse_entry(fields[1:]))
        elif tag == "X" and len(fields) == 4 and event is not None:
            end = (int(fields[1], 16), int(fields[2]), int(fields[3]))
            fragments.append(Fragment(event, entries, end))
            event = None
        else:
            raise ValueError("%s: unparsed line %r" % (path, " ".join(fields)))
    if event is not None:
        raise ValueError("%s: fragment %d has no end line" % (path, event))
    return fragments


def parse_sums(path):
    return parse_fragments(path, "C", 14, lambda fields: Cluster(*map(int, fields)), 10)


def parse_records(path):
    return parse_fragments(path, "R", 3, lambda fields: Words(int(word, 16) for word in fields), 16)


def parse_counters(path):
    counters = {}
    for fields in read_lines(path):
        if len(fields) != 3:
            raise ValueError("%s: unparsed line %r" % (path, " ".join(fields)))
        counters[(fields[0], int(fields[1]))] = int(fields[2])
    return counters


def parse_histogram(path):
    rows = [list(map(int, fields)) for fields in read_lines(path)]
    if len(rows) != 512 or any(len(row) != 16 for row in rows):
        raise ValueError("%s: not 512 lines of 16 counts" % path)
    return rows


class Result:
    def __init__(self, folder):
        self.folder = folder

    def path(self, name):
        return os.path.join(self.folder, "expected", name)

    def items(self, link_number=0):
        return parse_items(self.path("items%d.txt" % link_number))

    def sums(self, link_number=0):
        return parse_sums(self.path("sums%d.txt" % link_number))

    def records(self, link_number=0):
        return parse_records(self.path("records%d.txt" % link_number))

    def counters(self):
        return parse_counters(self.path("counters.txt"))

    def histogram(self, link_number=0):
        return parse_histogram(self.path("histogram%d.txt" % link_number))


def run_model(folder):
    expected = os.path.join(folder, "expected")
    shutil.rmtree(expected, ignore_errors=True)
    run = subprocess.run([TPCMODEL, folder, expected], capture_output=True, text=True, timeout=60)
    if run.returncode != 0:
        raise AssertionError("tpcmodel failed on %s: %s" % (folder, run.stderr.strip()))
    return Result(folder)


def cluster(row, first_pad, tmin, q, t1, t2, p1, p2, qpeak, peak_channel,
            saturated=0, merged=0, time_cap=0, pad_cap=0):
    return Cluster(row, first_pad, tmin, q, t1, t2, p1, p2, qpeak, peak_channel,
                   saturated, merged, time_cap, pad_cap)


def candidate_comb(channel, count):
    return pad_header(channel) + sum((sequence(2 * index, [30]) for index in range(count)), [])


# NORMALIZER AND HISTOGRAM FROM THE SPECIFICATION
def record_words(sums):
    reference_time, reference_pad, q = sums.tmin, sums.first_pad, sums.q
    s1t = sums.t1 - reference_time * q
    s2t = sums.t2 - 2 * reference_time * sums.t1 + reference_time * reference_time * q
    s1p = sums.p1 - reference_pad * q
    s2p = sums.p2 - 2 * reference_pad * sums.p1 + reference_pad * reference_pad * q
    mean_time = 64 * s1t // q
    mean_pad = 64 * s1p // q
    variance_time = max(0, 4096 * s2t // q - mean_time * mean_time)
    variance_pad = max(0, 4096 * s2p // q - mean_pad * mean_pad)
    flags = (sums.merged << 3) | (int(sums.saturated > 0 or q > 0xFFFF) << 2) \
        | (sums.time_cap << 1) | sums.pad_cap
    word0 = ((64 * reference_time + mean_time) << 16) | ((64 * reference_pad + mean_pad) << 2)
    word1 = (min(math.isqrt(variance_time), 2047) << 21) \
        | (min(math.isqrt(variance_pad), 511) << 12) | (sums.row << 6) | (flags << 2)
    word2 = (min(q, 0xFFFF) << 16) | (sums.qpeak << 6)
    return Words((word0, word1, word2))


def reference_sums(items, config):
    finder = reference_finder.Finder(config["peak_threshold"], config["split_fraction"])
    for item in items:
        finder.feed(item)
    return [Fragment(event, [Cluster(*sums) for sums in clusters], end)
            for event, clusters, end in finder.fragments]


def reference_records(sums, limit):
    fragments = []
    for fragment in sums:
        flags = fragment.end[0] | (link.FLAG_RECORD_LIMIT if len(fragment.entries) > limit else 0)
        fragments.append(Fragment(fragment.event, [record_words(entry) for entry in fragment.entries[:limit]],
                                  (flags,) + fragment.end[1:]))
    return fragments


def histogram_from_sums(fragments, shift, histogram):
    for fragment in fragments:
        for sums in fragment.entries:
            row = histogram[sums.peak_channel]
            bin_number = min(15, sums.q >> shift)
            row[bin_number] = min(8191, row[bin_number] + 1)


def first_difference(actual, expected):
    for index, (left, right) in enumerate(zip(actual, expected)):
        if left == right:
            continue
        if isinstance(left, Fragment) and isinstance(right, Fragment) and left.event == right.event:
            if left.entries != right.entries:
                return "in event %d, %s" % (left.event, first_difference(left.entries, right.entries))
            return "in event %d end: model %r, expected %r" % (left.event, left.end, right.end)
        return "at %d: model %r, expected %r" % (index, left, right)
    return "in length: model %d, expected %d" % (len(actual), len(expected))


def time_out(number, frame_object):
    raise TimeoutError("test ran past %d seconds" % TEST_SECONDS)


class ModelTest(unittest.TestCase):
    maxDiff = None

    def setUp(self):
        signal.signal(signal.SIGALRM, time_out)
        signal.alarm(TEST_SECONDS)

    def tearDown(self):
        signal.alarm(0)

    def new_case(self, links=1):
        return link.CaseFolder(links)

    def run_case(self, case):
        folder = os.path.join(WORK, self.id().split(".")[-1])
        shutil.rmtree(folder, ignore_errors=True)
        case.write(folder)
        return run_model(folder)

    def plane(self, case, row, pads, channel_base):
        for pad_number in pads:
            case.channel(channel_base + pad_number, row, pad_number)

    def assert_same(self, actual, expected, label):
        # Long lists are compared without difflib, which takes minutes on them
        if actual != expected:
            self.fail("%s differs %s" % (label, first_difference(actual, expected)))

    def assert_event(self, fragments, index, event, entries, end=(0, 0, 0)):
        entries = [entry if isinstance(entry, Cluster) else Words(entry) for entry in entries]
        self.assertEqual(fragments[index], Fragment(event, entries, end))


# CRC AND LINK
class LinkTests(ModelTest):
    def test_crc8_worked_values(self):
        # Start of frame alone, register after each bit 11..0:
        # f9 f5 ed da b3 66 cc 98 30 60 c7 89
        self.assertEqual(link.crc8([0x15A]), 0x89)
        self.assertEqual(link.crc8_by_division([0x15A]), 0x89)
        # Both forms agree on a whole empty fragment of event 1
        words = [0x15A, 0x800, 0x800, 0x801, 0x900]
        self.assertEqual(link.crc8(words), 0x9E)
        self.assertEqual(link.crc8_by_division(words), 0x9E)

    def test_crc8_accepted_by_model(self):
        case = self.new_case()
        case.channel(10, 1, 3)
        case.event(1)
        # Event header frame with its CRC typed in: 0xf2 by both forms
        case.words([0x15A, 0x800, 0x800, 0x801] + [0x200 | 0xF2])
        case.words(frame(pad(10, 5, [50]) + link.event_trailer()))
        case.words([0x15A, 0x289])  # empty frame, legal
        case.idles()
        result = self.run_case(case)
        self.assertEqual(result.items(), [("B", 1), ("P", 1, 3, 10), ("S", 5, 50, 0), ("X", 0)])
        counters = result.counters()
        self.assertEqual((counters[("frames", 0)], counters[("crc_errors", 0)]), (3, 0))

    def test_bad_crc_frame_dropped_and_flagged(self):
        case = self.new_case()
        self.plane(case, 1, (3, 4, 5), 7)
        case.event(2)
        case.words(frame(link.event_header(2) + pad(10, 5, [50, 60])))
        case.words(frame(pad(11, 5, [70]), crc_error=0x01))
        case.words(frame([0x400 | 80] + pad(12, 6, [90]) + link.event_trailer()))
        case.idles()
        result = self.run_case(case)
        # Pad 4 is lost with its frame, its last sample is dropped until pad 5
        self.assertEqual(result.items(), [("B", 2), ("P", 1, 3, 10), ("S", 5, 50, 0),
                                          ("S", 6, 60, 0), ("P", 1, 5, 12), ("S", 6, 90, 0),
                                          ("X", link.FLAG_CRC)])
        counters = result.counters()
        self.assertEqual((counters[("frames", 0)], counters[("crc_errors", 0)]), (3, 1))
        self.assertEqual(result.records()[0].end, (link.FLAG_CRC, 0, 0))

    def test_lock_loss_flags_fragment(self):
        case = self.new_case()
        self.plane(case, 0, (1, 2, 3), 20)
        # Event 0: reserved type-00 word inside a frame
        case.event(0)
        case.words(frame(link.event_header(0) + pad(21, 4, [30])))
        case.words(frame(pad(22, 4, [40]) + [0x300]))
        case.idles()
        case.words(frame(pad(23, 4, [50]) + link.event_trailer()))
        case.idles()
        # Event 1: 63 data words, so the 64th word is not an end of frame
        case.event(1)
        case.words(frame(link.event_header(1) + pad(21, 4, [30])))
        case.words(frame(pad(22, 0, [40] * 61)))
        case.idles()
        case.words(frame(pad(23, 4, [50]) + link.event_trailer()))
        case.idles()
        # Event 2: four CRC failures in a row
        case.event(2)
        case.words(frame(link.event_header(2) + pad(21, 4, [30])))
        for _ in range(4):
            case.words(frame(pad(22, 4, [40]), crc_error=0x80))
        case.idles()
        case.words(frame(pad(23, 4, [50]) + link.event_trailer()))
        case.idles()
        # Event 3: three failures, a good frame, one more failure
        case.event(3)
        case.words(frame(link.event_header(3) + pad(21, 4, [30])))
        for _ in range(3):
            case.words(frame(pad(22, 4, [40]), crc_error=0x80))
        case.words(frame(pad(23, 4, [50])))
        case.words(frame([0x400 | 60], crc_error=0x80))
        case.words(frame(link.event_trailer()))
        case.idles()
        result = self.run_case(case)
        kept = [("P", 0, 1, 21), ("S", 4, 30, 0), ("P", 0, 3, 23), ("S", 4, 50, 0)]
        self.assertEqual(result.items(),
                         [("B", 0)] + kept + [("X", link.FLAG_LOCK_LOST)]
                         + [("B", 1)] + kept + [("X", link.FLAG_LOCK_LOST)]
                         + [("B", 2)] + kept + [("X", link.FLAG_LOCK_LOST | link.FLAG_CRC)]
                         + [("B", 3)] + kept + [("X", link.FLAG_CRC)])
        counters = result.counters()
        self.assertEqual(counters[("lock_losses", 0)], 3)
        self.assertEqual(counters[("crc_errors", 0)], 8)

    def test_lock_needs_four_idles(self):
        case = self.new_case()
        case.channel(21, 0, 1)
        case.streams[0] = [link.IDLE] * 3
        case.send(0, pad(21, 4, [30]), gap=4)
        case.send(1, pad(21, 4, [30]))
        result = self.run_case(case)
        # Three idles do not lock, so the first fragment is never seen
        self.assertEqual(result.items(), [("B", 1), ("P", 0, 1, 21), ("S", 4, 30, 0), ("X", 0)])
        self.assertEqual(result.counters()[("frames", 0)], 1)


# DECODER
class DecoderTests(ModelTest):
    def decoder_case(self):
        case = self.new_case()
        case.channel(20, 0, 1, pedestal=50, gain=0x400)
        case.channel(21, 0, 2, pedestal=10, gain=0x4CD)
        case.channel(22, 0, 3, pedestal=0, gain=0x3FF)
        case.channel(23, 0, 4, pedestal=0, gain=0x800)
        case.channel(24, 1, 0, pedestal=100, gain=0xFFF)
        return case

    def test_correction(self):
        case = self.decoder_case()
        case.send(0, pad(20, 100, [100, 50, 51, 1023]) + pad(21, 200, [47, 11, 30])
                  + pad(22, 300, [1, 2, 5]) + pad(23, 400, [600, 1000, 1023])
                  + pad(24, 0, [101, 1023]))
        result = self.run_case(case)
        self.assertEqual(result.items(), [
            ("B", 0),
            # pedestal 50: 100-50 = 50, 50-50 = 0 dropped, 51-50 = 1, 1023-50 = 973 saturated
            ("P", 0, 1, 20), ("S", 100, 50, 0), ("S", 102, 1, 0), ("S", 103, 973, 1),
            # gain 0x4cd = 1229: 37*1229 = 45473 >> 10 = 44, 1*1229 >> 10 = 1, 20*1229 >> 10 = 24
            ("P", 0, 2, 21), ("S", 200, 44, 0), ("S", 201, 1, 0), ("S", 202, 24, 0),
            # gain 0x3ff: 1*1023 >> 10 = 0 dropped, 2046 >> 10 = 1, 5115 >> 10 = 4
            ("P", 0, 3, 22), ("S", 301, 1, 0), ("S", 302, 4, 0),
            # gain 2.0: 1200, 2000 and 2046 clip to 1023, only raw 1023 is saturated
            ("P", 0, 4, 23), ("S", 400, 1023, 0), ("S", 401, 1023, 0), ("S", 402, 1023, 1),
            # pedestal 100, gain 0xfff: 4095 >> 10 = 3, 923*4095 >> 10 = 3691 clips to 1023
            ("P", 1, 0, 24), ("S", 0, 3, 0), ("S", 1, 1023, 1),
            ("X", 0)])

    def test_dropped_sample_breaks_run(self):
        case = self.new_case()
        case.channel(300, 2, 7)
        case.send(0, pad(300, 10, [30, 50, 0, 60, 25]))
        result = self.run_case(case)
        # Raw 0 at t12 is dropped, leaving runs t10-11 and t13-14:
        # Q 80, T1 300+550, T2 3000+6050 and Q 85, T1 780+350, T2 10140+4900
        self.assert_event(result.sums(), 0, 0, [
            cluster(2, 7, 10, 80, 850, 9050, 560, 3920, 50, 300),
            cluster(2, 7, 13, 85, 1130, 15040, 595, 4165, 60, 300)])

    def test_format_errors(self):
        case = self.decoder_case()
        # Sequence starting at the previous sequence's last bin
        case.send(1, pad(20, 10, [60, 61, 62]) + sequence(12, [63]) + pad(21, 5, [47]))
        # Pad below the last one, then an equal one, both dropped
        case.send(2, pad(21, 5, [47]) + pad(20, 5, [60]) + pad(21, 9, [47]) + pad(22, 0, [5]))
        # Sample right after a pad header
        case.send(3, pad_header(20) + [0x400 | 70] + sequence(20, [70]) + pad(21, 5, [47]))
        # Sample past time bin 1023
        case.send(4, pad(22, 1022, [5, 5, 5]) + pad(23, 0, [600]))
        # Sequence header before any pad header
        case.send(5, sequence(3, [100]) + pad(20, 3, [100]))
        # Clean fragment with front-end status
        case.send(6, pad(20, 3, [100]), status=0x01)
        result = self.run_case(case)
        error = ("X", link.FLAG_FORMAT)
        self.assertEqual(result.items(), [
            ("B", 1), ("P", 0, 1, 20), ("S", 10, 10, 0), ("S", 11, 11, 0), ("S", 12, 12, 0),
            ("P", 0, 2, 21), ("S", 5, 44, 0), error,
            ("B", 2), ("P", 0, 2, 21), ("S", 5, 44, 0), ("P", 0, 3, 22), ("S", 0, 4, 0), error,
            ("B", 3), ("P", 0, 1, 20), ("P", 0, 2, 21), ("S", 5, 44, 0), error,
            ("B", 4), ("P", 0, 3, 22), ("S", 1022, 4, 0), ("S", 1023, 4, 0),
            ("P", 0, 4, 23), ("S", 0, 1023, 0), error,
            ("B", 5), ("P", 0, 1, 20), ("S", 3, 50, 0), error,
            ("B", 6), ("P", 0, 1, 20), ("S", 3, 50, 0), ("X", link.FLAG_FRONT_END)])
        self.assertEqual(result.counters()[("format_errors", 0)], 5)
        self.assertEqual([fragment.end[0] for fragment in result.records()],
                         [link.FLAG_FORMAT] * 5 + [link.FLAG_FRONT_END])


# TIME SPLIT
class TimeSplitTests(ModelTest):
    def single_pad(self, raws, split_fraction=8, time=10):
        case = self.new_case()
        case.config["split_fraction"] = split_fraction
        case.channel(300, 2, 7)
        case.send(0, pad(300, time, raws))
        return self.run_case(case)

    def test_shallow_dip_not_cut(self):
        # 16*50 = 800 is not below 8*min(100, 100) = 800
        result = self.single_pad([40, 100, 50, 100, 40])
        # T1 400+1100+600+1300+560, T2 4000+12100+7200+16900+7840, P1 330*7, P2 330*49
        self.assert_event(result.sums(), 0, 0, [
            cluster(2, 7, 10, 330, 3960, 48040, 2310, 16170, 100, 300)])

    def test_deep_dip_cut_at_minimum(self):
        # 16*49 = 784 < 800, cut at t12 with the valley sample in the earlier piece
        result = self.single_pad([40, 100, 49, 100, 40])
        # Q 40+100+49, T1 400+1100+588, T2 4000+12100+7056; Q 100+40, T1 1300+560, T2 16900+7840
        self.assert_event(result.sums(), 0, 0, [
            cluster(2, 7, 10, 189, 2088, 23156, 1323, 9261, 100, 300),
            cluster(2, 7, 13, 140, 1860, 24740, 980, 6860, 100, 300)])
        # mt 64*198/189 = 67, vt 4096*296/189 - 67^2 = 6414 - 4489 = 1925, width 43
        self.assertEqual(result.records()[0].entries,
                         [(0x02C30700, 0x05600080, 0x00BD1900),
                          (0x03520700, 0x03A00080, 0x008C1900)])

    def test_zero_fraction_disables_split(self):
        result = self.single_pad([40, 100, 49, 100, 40], split_fraction=0)
        # 329 = 40+100+49+100+40, T1 400+1100+588+1300+560
        self.assert_event(result.sums(), 0, 0, [
            cluster(2, 7, 10, 329, 3948, 47896, 2303, 16121, 100, 300)])

    def test_plateau_opens_no_valley(self):
        result = self.single_pad([50, 100, 100, 100, 50])
        # T1 500+1100+1200+1300+700, T2 5000+12100+14400+16900+9800
        self.assert_event(result.sums(), 0, 0, [
            cluster(2, 7, 10, 400, 4800, 58200, 2800, 19600, 100, 300)])

    def test_flat_valley_cut_at_first_minimum(self):
        # The valley opens at t11 and the rise to 100 at t14 cuts there: 16*40 < 8*100
        result = self.single_pad([100, 40, 40, 40, 100])
        self.assert_event(result.sums(), 0, 0, [
            cluster(2, 7, 10, 140, 1440, 14840, 980, 6860, 100, 300),
            cluster(2, 7, 12, 180, 2400, 32120, 1260, 8820, 100, 300)])

    def test_valley_moves_to_deeper_minimum(self):
        # 60 does not cut at 40 (640 vs 480), 30 deepens the valley, 100 cuts at t13
        result = self.single_pad([100, 40, 60, 30, 100])
        # T1 1000+440+720+390, T2 10000+4840+8640+5070
        self.assert_event(result.sums(), 0, 0, [
            cluster(2, 7, 10, 230, 2550, 28550, 1610, 11270, 100, 300),
            cluster(2, 7, 14, 100, 1400, 19600, 700, 4900, 100, 300)])

    def test_rise_above_maximum_rejoins(self):
        # 100 closes the valley at 40 and sets M = 100, so 45 then 95 cuts: 720 < 8*95
        result = self.single_pad([60, 40, 100, 45, 95])
        # T1 600+440+1200+585, T2 6000+4840+14400+7605
        self.assert_event(result.sums(), 0, 0, [
            cluster(2, 7, 10, 245, 2825, 32845, 1715, 12005, 100, 300),
            cluster(2, 7, 14, 95, 1330, 18620, 665, 4655, 95, 300)])

    def test_repeated_valleys(self):
        result = self.single_pad([100, 20, 100, 20, 100])
        self.assert_event(result.sums(), 0, 0, [
            cluster(2, 7, 10, 120, 1220, 12420, 840, 5880, 100, 300),
            cluster(2, 7, 12, 120, 1460, 17780, 840, 5880, 100, 300),
            cluster(2, 7, 14, 100, 1400, 19600, 700, 4900, 100, 300)])

    def test_full_fraction_cuts_any_dip(self):
        # f = 16: 16*99 < 16*100. T1 1000+1089, T2 10000+11979
        result = self.single_pad([100, 99, 100], split_fraction=16)
        self.assert_event(result.sums(), 0, 0, [
            cluster(2, 7, 10, 199, 2089, 21979, 1393, 9751, 100, 300),
            cluster(2, 7, 12, 100, 1200, 14400, 700, 4900, 100, 300)])

    def test_cap_counts_from_piece_start(self):
        # Cut at t1, so the second piece starts at t2 and reaches 64 samples at t65
        result = self.single_pad([100, 10] + [100] * 98, time=0)
        # t2-65: T1 100*2144, T2 100*(93665-1); t66-99: T1 100*2805, T2 100*(328350-93665)
        self.assert_event(result.sums(), 0, 0, [
            cluster(2, 7, 0, 110, 10, 10, 770, 5390, 100, 300),
            cluster(2, 7, 2, 6400, 214400, 9366400, 44800, 313600, 100, 300, time_cap=1),
            cluster(2, 7, 66, 3400, 280500, 23468500, 23800, 166600, 100, 300)])

    def test_candidate_cap_64_samples(self):
        result = self.single_pad([30] * 70, time=0)
        # t0-63: Q 30*64, T1 30*2016, T2 30*85344; t64-69: T1 30*399, T2 30*26551
        self.assert_event(result.sums(), 0, 0, [
            cluster(2, 7, 0, 1920, 60480, 2560320, 13440, 94080, 30, 300, time_cap=1),
            cluster(2, 7, 64, 180, 11970, 796530, 1260, 8820, 30, 300)])
        # mt 64*60480/1920 = 2016, vt 4096*1333.5 - 2016^2 = 1397760, width 1182;
        # second piece mt 64*450/180 = 160, vt 4096*1650/180 - 160^2 = 11946, width 109
        self.assertEqual(result.records()[0].entries,
                         [(0x07E00700, 0x93C00088, 0x07800780),
                          (0x10A00700, 0x0DA00080, 0x00B40780)])


# HAND-WORKED CLUSTERS
class ClusterTests(ModelTest):
    three_pads = pad(141, 10, [10, 30, 10]) + pad(142, 10, [30, 80, 40]) + pad(143, 10, [15, 35, 20])

    def test_single_pad_cluster(self):
        case = self.new_case()
        case.channel(55, 3, 7)
        case.send(0x123456, pad(55, 20, [30, 90, 40]))
        result = self.run_case(case)
        self.assertEqual(result.items()[0], ("B", 0x123456))
        # Q 160, T1 600+1890+880, T2 12000+39690+19360, P1 160*7, P2 160*49
        self.assert_event(result.sums(), 0, 0x123456, [
            cluster(3, 7, 20, 160, 3370, 71050, 1120, 7840, 90, 55)])
        # S1t 3370-20*160 = 170, mt 64*170/160 = 68, centroid 1280+68 = 0x544
        # S2t 71050-134800+64000 = 250, vt 4096*250/160 - 68^2 = 1776, width 42
        # pad centroid 64*7 = 448 at bit 2, width 0, row 3 at bit 6
        self.assert_event(result.records(), 0, 0x123456, [(0x05440700, 0x054000C0, 0x00A01680)])
        # 160 >> 6 = bin 2 of channel 55
        histogram = result.histogram()
        self.assertEqual(histogram[55], [0, 0, 1] + [0] * 13)
        self.assertEqual(sum(map(sum, histogram)), 1)

    def test_three_pads_by_three_bins(self):
        case = self.new_case()
        case.config["hist_shift"] = 5
        self.plane(case, 1, (4, 5, 6), 137)
        case.send(0, self.three_pads)
        result = self.run_case(case)
        # Q 50+150+70, T1 550+1660+775, T2 6070+18440+8615, P1 200+750+420, P2 800+3750+2520
        self.assert_event(result.sums(), 0, 0, [
            cluster(1, 4, 10, 270, 2985, 33125, 1370, 7070, 80, 142)])
        # mt 64*285/270 = 67, vt 4096*425/270 - 67^2 = 6447-4489 = 1958, width 44
        # mp 64*290/270 = 68, vp 4096*430/270 - 68^2 = 6523-4624 = 1899, width 43
        # centroids 640+67 = 707, 256+68 = 324, row 1
        self.assert_event(result.records(), 0, 0, [(0x02C30510, 0x0582B040, 0x010E1400)])
        # 270 >> 5 = bin 8 of channel 142
        self.assertEqual(result.histogram()[142][8], 1)

    def test_fragment_in_one_word_frames(self):
        case = self.new_case()
        self.plane(case, 1, (4, 5, 6), 137)
        case.send(0, self.three_pads, length=1)
        result = self.run_case(case)
        # Event header, pads and sequences all span frames: 19 data words, 19 frames
        self.assertEqual(result.counters()[("frames", 0)], 19)
        self.assert_event(result.sums(), 0, 0, [
            cluster(1, 4, 10, 270, 2985, 33125, 1370, 7070, 80, 142)])

    def test_plane_corner(self):
        case = self.new_case()
        self.plane(case, 63, (254, 255), 0)
        case.send(0, pad(254, 1022, [40, 40]) + pad(255, 1022, [40, 40]))
        result = self.run_case(case)
        # Equal maxima on both pads give one peak, and the peak channel stays on pad 254.
        # T1 80*(1022+1023), T2 80*(1022^2+1023^2), P1 80*(254+255), P2 80*(254^2+255^2)
        self.assert_event(result.sums(), 0, 0, [
            cluster(63, 254, 1022, 160, 163600, 167281040, 40720, 10363280, 40, 254)])
        # mt = mp = 32, vt = vp = 4096*80/160 - 32^2 = 1024, widths 32;
        # centroids 64*1022+32 = 0xffa0 and 64*254+32 = 0x3fa0 at bit 2, row 63
        self.assert_event(result.records(), 0, 0, [(0xFFA0FE80, 0x04020FC0, 0x00A00A00)])

    def test_links_use_own_tables(self):
        case = self.new_case(links=2)
        case.channel(5, 0, 5)
        case.channel(5, 4, 9, pedestal=10, link=1)
        for link_number in (0, 1):
            case.send(0, pad(5, 10, [50]), link=link_number)
        result = self.run_case(case)
        # Link 1: 50-10 = 40 on row 4 pad 9, centroids 640 and 576
        self.assert_event(result.records(0), 0, 0, [(0x02800500, 0x00000000, 0x00320C80)])
        self.assert_event(result.records(1), 0, 0, [(0x02800900, 0x00000100, 0x00280A00)])

    def test_histogram_saturates(self):
        case = self.new_case()
        case.channel(9, 0, 9)
        for event in range(33):
            case.send(event, candidate_comb(9, 256))
        result = self.run_case(case)
        # 33*256 = 8448 clusters of charge 30 (bin 0) on channel 9, counted up to 8191
        self.assertEqual(result.counters()[("clusters_out", 0)], 8448)
        self.assertEqual(result.histogram()[9], [8191] + [0] * 15)

    def test_saturated_sample_and_charge(self):
        case = self.new_case()
        self.plane(case, 0, (4, 5, 6), 0)
        case.send(0, pad(4, 0, [1000] * 40) + pad(5, 0, [1000] * 40) + pad(6, 50, [500, 1023, 400]))
        result = self.run_case(case)
        self.assert_event(result.sums(), 0, 0, [
            # two pads of 40 x 1000: T1 2*1000*780, T2 2*1000*20540
            cluster(0, 4, 0, 80000, 1560000, 41080000, 360000, 1640000, 1000, 4),
            # 500+1023+400, T1 25000+52173+20800
            cluster(0, 6, 50, 1923, 97973, 4992423, 11538, 69228, 1023, 6, saturated=1)])
        # Charge 80000 saturates at 0xffff, flag bit 4 for both
        self.assert_event(result.records(), 0, 0, [(0x04E00480, 0x5C420010, 0xFFFFFA00),
                                                   (0x0CBC0600, 0x05800010, 0x0783FFC0)])
        self.assertEqual(result.histogram()[4][15], 1)


    def test_saturated_count_saturates(self):
        case = self.new_case()
        self.plane(case, 0, (4, 5), 0)
        case.send(0, pad(4, 0, [1023] * 40) + pad(5, 0, [1023] * 40))
        result = self.run_case(case)
        # 80 saturated samples in a 6-bit count that stops at 63 (cluster_sums_t).
        # Q 80*1023, T1 2*1023*780, T2 2*1023*20540, P1 40920*9, P2 40920*41
        self.assert_event(result.sums(), 0, 0, [
            cluster(0, 4, 0, 81840, 1595880, 42024840, 368280, 1677720, 1023, 4, saturated=63)])

# PAD SPLIT
class PadSplitTests(ModelTest):
    def split_case(self, third_pad):
        case = self.new_case()
        self.plane(case, 2, (10, 11, 12), 200)
        case.send(0, pad(210, 10, [100, 200, 100]) + pad(211, 11, [50]) + pad(212, 10, third_pad))
        return self.run_case(case)

    def test_flat_third_pad_continues(self):
        # 40 is not above 50, so no backward peak and no split: 400+50+120 = 570
        result = self.split_case([40, 40, 40])
        # T1 4400+550+1320, T2 48600+6050+14600, P1 4000+550+1440, P2 40000+6050+17280
        self.assert_event(result.sums(), 0, 0, [
            cluster(2, 10, 10, 570, 6270, 69250, 5990, 63330, 200, 210)])
        # mt 64, vt 4096*850/570 - 4096 = 2012, width 44; mp 64*290/570 = 32,
        # vp 4096*530/570 - 1024 = 2784, width 52
        self.assert_event(result.records(), 0, 0, [(0x02C00A80, 0x05834080, 0x023A3200)])

    def test_rising_third_pad_splits(self):
        # 300 > 50 and 16*50 < 8*min(400, 380)
        result = self.split_case([40, 300, 40])
        self.assert_event(result.sums(), 0, 0, [
            cluster(2, 10, 10, 450, 4950, 54650, 4550, 46050, 200, 210),
            cluster(2, 12, 10, 380, 4180, 46060, 4560, 54720, 300, 212)])
        # mp 64*50/450 = 7, vp 4096*50/450 - 49 = 406, width 20; second: vt 4096*460/380 - 4096 = 862
        self.assert_event(result.records(), 0, 0, [(0x02C00A1C, 0x05414080, 0x01C23200),
                                                   (0x02C00C00, 0x03A00080, 0x017C4B00)])


# TIE RULES, MERGES AND CAPS
class MergeTests(ModelTest):
    def test_candidate_overlapping_two_stored(self):
        case = self.new_case()
        self.plane(case, 0, (3, 4), 30)
        case.send(0, pad_header(33) + sequence(10, [40, 100, 40]) + sequence(16, [30, 60, 30])
                  + pad(34, 10, [30, 50, 80, 70, 60, 50, 40, 30, 20]))
        result = self.run_case(case)
        # The candidate continues the first cluster (t10-12). The second (t16-18) is cancelled
        # by 80 > 60 and merged, so one record of 180+120+430 = 730.
        # T1 1980+2040+5820, T2 21860+34740+80800, P1 300*3+430*4, P2 300*9+430*16
        self.assert_event(result.sums(), 0, 0, [
            cluster(0, 3, 10, 730, 9840, 137400, 2620, 9580, 100, 33, merged=1)])
        # mt 64*2540/730 = 222, vt 4096*13600/730 - 222^2 = 27025, width 164
        # mp 64*430/730 = 37, vp 4096*430/730 - 37^2 = 1043, width 32, merged flag bit 5
        self.assert_event(result.records(), 0, 0, [(0x035E0394, 0x14820020, 0x02DA1900)])

    def test_two_candidates_overlapping_one_stored(self):
        case = self.new_case()
        self.plane(case, 0, (20, 21), 20)
        case.send(0, pad(40, 10, [20, 40, 60, 80, 100, 80, 60, 40, 20])
                  + pad_header(41) + sequence(10, [30, 50, 30]) + sequence(16, [60, 120, 60]))
        result = self.run_case(case)
        # The first candidate continues the cluster and takes its peak provisionally. The
        # second finds it taken and starts its own, a peak since 120 > 100, and cancels the
        # pad 20 peak while the continuation is still open, which withdraws that peak. The
        # continuation leaves at the event end as a peakless record, peak charge 0.
        # 500+110: T1 7000+1210, T2 97000+16370, P1 500*20+110*21, P2 500*400+110*441
        self.assert_event(result.sums(), 0, 0, [
            cluster(0, 20, 10, 610, 8210, 113370, 12310, 248510, 0, 40),
            cluster(0, 21, 16, 240, 4080, 69480, 5040, 105840, 120, 41)])
        self.assert_event(result.records(), 0, 0, [(0x035D142C, 0x11618000, 0x02620000),
                                                   (0x04401500, 0x05A00000, 0x00F01E00)])

    def test_cancel_before_continuation(self):
        case = self.new_case()
        self.plane(case, 0, (10, 11), 60)
        case.send(0, pad_header(70) + sequence(10, [20, 50, 20]) + sequence(14, [30, 60, 80, 100, 80, 60, 30])
                  + pad_header(71) + sequence(11, [40, 90, 150, 90, 40]) + sequence(17, [30, 60, 30]))
        result = self.run_case(case)
        # The 150 candidate continues the t10-12 cluster and cancels the t14-20 one (150 > 100).
        # The t17-19 candidate then continues t14-20, which was cancelled before, so it gets no
        # peak and leaves at the event end as a peakless record.
        # First: 90+410, T1 990+5330, T2 10930+69790, P1 900+4510, P2 9000+49610
        # Second: 440+120, T1 7480+2160, T2 128340+38940, P1 4400+1320, P2 44000+14520
        self.assert_event(result.sums(), 0, 0, [
            cluster(0, 10, 10, 500, 6320, 80720, 5410, 58610, 150, 71),
            cluster(0, 10, 14, 560, 9640, 167280, 5720, 58520, 0, 70)])
        self.assertEqual(result.counters()[("noise_clusters", 0)], 0)

    def test_late_cancel_keeps_peak(self):
        case = self.new_case()
        self.plane(case, 0, (10, 11), 60)
        case.send(0, pad(70, 10, [40] * 10 + [100] + [40] * 10)
                  + pad_header(71) + sequence(10, [30, 50, 30]) + sequence(15, [30, 40, 30])
                  + sequence(20, [60, 150, 60]))
        result = self.run_case(case)
        # The t10-12 candidate continues the pad 10 cluster with a provisional peak. The
        # t15-17 candidate (40) is taken and peakless, and its entry is the open one when
        # the t20-22 candidate cancels the pad 10 peak, so that peak stays.
        # First: 900+110, T1 18000+1210, T2 390800+13370, P1 9000+1210, P2 90000+13310
        # Second: 100 at t15-17, P1 1100, P2 12100. Third: 270 at t20-22, P1 2970, P2 32670
        self.assert_event(result.sums(), 0, 0, [
            cluster(0, 10, 10, 1010, 19210, 404170, 10210, 103310, 100, 70),
            cluster(0, 11, 15, 100, 1600, 25660, 1100, 12100, 0, 71),
            cluster(0, 11, 20, 270, 5670, 119190, 2970, 32670, 150, 71)])

    def test_peakless_piece_merged(self):
        case = self.new_case()
        self.plane(case, 1, (10, 11), 64)
        case.send(0, pad(74, 8, [20, 50, 90, 30, 80, 40, 10])
                  + pad(75, 8, [40, 100, 200, 150, 120, 60, 20]))
        result = self.run_case(case)
        # Pad 10 is cut at t11 (16*30 < 8*80) into 190 and 130. The 130 piece is cancelled
        # by 200 > 80 and merged into the pad 11 entry: 190+130+690 = 1010.
        # P1 320*10+690*11, P2 320*100+690*121
        self.assert_event(result.sums(), 0, 0, [
            cluster(1, 10, 8, 1010, 10830, 118350, 10790, 115490, 200, 75, merged=1)])
        # mt 64*2750/1010 = 174, vt 4096*9710/1010 - 174^2 = 9102, width 95
        # mp 64*690/1010 = 43, vp 4096*690/1010 - 43^2 = 949, width 30
        self.assert_event(result.records(), 0, 0, [(0x02AE0AAC, 0x0BE1E060, 0x03F23200)])

    def test_peakless_merged_into_last_overlapping_candidate(self):
        case = self.new_case()
        self.plane(case, 0, (0, 1, 2), 0)
        case.send(0, pad_header(0) + sequence(8, [30, 60, 30]) + sequence(14, [15, 20, 15])
                  + pad_header(1) + sequence(8, [20, 40, 20]) + sequence(14, [5, 10, 5])
                  + pad_header(2) + sequence(9, [20, 30, 25, 20, 15, 10]) + sequence(16, [30, 50, 30]))
        result = self.run_case(case)
        # The low cluster (50 then 20, never above the threshold) overlaps both pad 2
        # candidates. The first continues the 60 cluster, the second splits by 16*20 < 8*50,
        # and the low cluster is merged into the second: 110+50+20 = 180.
        # First: 120+80+120, P1 80*1+120*2, P2 80*1+120*4
        # Second: P1 20*1+110*2, P2 20*1+110*4
        self.assert_event(result.sums(), 0, 0, [
            cluster(0, 0, 8, 320, 3130, 31320, 320, 560, 60, 0),
            cluster(0, 0, 14, 180, 2920, 47640, 240, 460, 50, 2, merged=1)])
        self.assert_event(result.records(), 0, 0, [(0x02720100, 0x0BC37000, 0x01400F00),
                                                   (0x040E0154, 0x09C38020, 0x00B40C80)])

    def test_adjacency_by_row_and_pad(self):
        case = self.new_case()
        case.channel(300, 0, 5)
        case.channel(12, 0, 6)
        case.channel(7, 0, 8)
        case.channel(400, 1, 9)
        case.send(0, pad(300, 10, [20, 50, 20]) + pad(12, 10, [10, 30, 10])
                  + pad(7, 10, [20, 40, 20]) + pad(400, 10, [20, 45, 20]))
        result = self.run_case(case)
        # Pads 5 and 6 join whatever their channels. Pad 8 follows a gap and row 1 pad 9
        # is in another row, so each is a cluster of its own.
        self.assert_event(result.sums(), 0, 0, [
            cluster(0, 5, 10, 140, 1540, 17000, 750, 4050, 50, 300),
            cluster(0, 8, 10, 80, 880, 9720, 640, 5120, 40, 7),
            cluster(1, 9, 10, 85, 935, 10325, 765, 6885, 45, 400)])

    def test_event_end_finishes_clusters(self):
        case = self.new_case()
        self.plane(case, 0, (5, 6), 0)
        case.send(0, pad(5, 10, [20, 50, 20]))
        case.send(1, pad(6, 10, [20, 40, 20]))
        result = self.run_case(case)
        sums = result.sums()
        self.assert_event(sums, 0, 0, [cluster(0, 5, 10, 90, 990, 10930, 450, 2250, 50, 5)])
        self.assert_event(sums, 1, 1, [cluster(0, 6, 10, 80, 880, 9720, 480, 2880, 40, 6)])

    def test_peak_threshold_register(self):
        case = self.new_case()
        case.config["peak_threshold"] = 100
        self.plane(case, 0, (5, 9), 0)
        case.send(0, pad(5, 10, [50, 100, 50]) + pad(9, 10, [50, 101, 50]))
        result = self.run_case(case)
        self.assert_event(result.sums(), 0, 0, [
            cluster(0, 9, 10, 201, 2211, 24421, 1809, 16281, 101, 9)], end=(0, 0, 200))

    def test_peakless_without_overlap_dropped_as_noise(self):
        case = self.new_case()
        self.plane(case, 0, (5, 9), 0)
        case.send(0, pad(5, 10, [10, 20, 15]) + pad(9, 10, [10, 21, 15]))
        result = self.run_case(case)
        # A maximum of 20 is not above the threshold: 45 counts of noise. 21 is a peak.
        self.assert_event(result.sums(), 0, 0, [
            cluster(0, 9, 10, 46, 511, 5701, 414, 3726, 21, 9)], end=(0, 0, 45))
        self.assert_event(result.records(), 0, 0, [(0x02C60900, 0x06000000, 0x002E0540)],
                          end=(0, 0, 45))
        counters = result.counters()
        self.assertEqual((counters[("noise_clusters", 0)], counters[("clusters_out", 0)]), (1, 1))

    def test_pad_cap(self):
        case = self.new_case()
        charges = [100, 90, 80, 70, 60, 50, 40, 30, 25, 60]
        self.plane(case, 0, range(10), 100)
        case.send(0, sum((pad(100 + number, 10, [charge]) for number, charge in enumerate(charges)), []))
        result = self.run_case(case)
        # Pads 0-7 close with pad_cap, P1 90+160+210+240+250+240+210, P2 90+320+...+1470.
        # Pads 8-9 form a second cluster with its peak at pad 9: 25+60, P1 200+540, P2 1600+4860
        self.assert_event(result.sums(), 0, 0, [
            cluster(0, 0, 10, 520, 5200, 52000, 1400, 6160, 100, 100, pad_cap=1),
            cluster(0, 8, 10, 85, 850, 8500, 740, 6460, 60, 109)])
        # mp 64*1400/520 = 172, vp 4096*6160/520 - 172^2 = 18937, width 137, pad_cap bit 2
        self.assert_event(result.records(), 0, 0, [(0x028002B0, 0x00089004, 0x02081900),
                                                   (0x028008B4, 0x0001D000, 0x00550F00)])

    def time_cap_case(self, start, charge):
        case = self.new_case()
        self.plane(case, 0, (2, 3), 50)
        case.send(0, pad(52, 0, [30] * 40) + pad(53, start, [charge] * 40))
        return self.run_case(case)

    def test_time_cap_closes_target(self):
        # t0-39 and t30-69 would span 70 bins. The pad 3 piece (25 < 30) has no peak, but 25
        # is above the threshold, so it leaves as a peakless record.
        result = self.time_cap_case(30, 25)
        # Q 40*30, T1 30*780, T2 30*20540. Peakless: Q 40*25, T1 25*1980, T2 25*103340
        self.assert_event(result.sums(), 0, 0, [
            cluster(0, 2, 0, 1200, 23400, 616200, 2400, 4800, 30, 52, time_cap=1),
            cluster(0, 3, 30, 1000, 49500, 2583500, 3000, 9000, 0, 53)])
        # mt 64*23400/1200 = 1248, vt 4096*513.5 - 1248^2 = 545792, width 738. The peakless
        # record has the same widths, time centroid 1920+1248, pad centroid 192, peak charge 0.
        self.assert_event(result.records(), 0, 0, [(0x04E00200, 0x5C400008, 0x04B00780),
                                                   (0x0C600300, 0x5C400000, 0x03E80000)])

    def test_time_cap_blocks_peakless_merge(self):
        # Pad 2 is cancelled by 40 > 30, and merging it would span 70 bins, so it leaves as
        # a peakless record when the pad 3 walk passes it.
        result = self.time_cap_case(30, 40)
        # Q 40*40, T1 40*1980, T2 40*103340
        self.assert_event(result.sums(), 0, 0, [
            cluster(0, 2, 0, 1200, 23400, 616200, 2400, 4800, 0, 52, time_cap=1),
            cluster(0, 3, 30, 1600, 79200, 4133600, 4800, 14400, 40, 53)])
        self.assertEqual(result.counters()[("noise_clusters", 0)], 0)

    def test_hidden_peak_kept_at_each_end(self):
        case = self.new_case()
        self.plane(case, 0, (5, 6, 7, 9, 10, 20, 21), 0)
        self.plane(case, 1, (0,), 100)
        # A 200 cluster on the first pad, its continuation and a 90 candidate that touches it
        # at t14 on the second. The 90 is no backward peak and its cluster was continued, so
        # it starts a peakless cluster that nothing takes: at a row change, a pad gap, a
        # short next pad and the event end.
        pair = lambda first: (pad(first, 10, [40, 100, 200, 100, 40])
                              + pad_header(first + 1) + sequence(9, [30, 80, 30, 10])
                              + sequence(14, [60, 90, 60]))
        case.send(0, pair(5) + pad(100, 30, [50]))
        case.send(1, pair(5) + pad(9, 30, [50]))
        case.send(2, pair(5) + pad(7, 2, [50]))
        case.send(3, pair(20))
        result = self.run_case(case)
        # 480+150 on pads p and p+1, T1 5760+1520, T2 69640+15500, and the peakless 210 at
        # t14-16 on p+1, T1 840+1350+960, T2 11760+20250+15360
        for event, first in ((0, 5), (1, 5), (2, 5), (3, 20)):
            sums = result.sums()[event]
            self.assertEqual(sums.entries[:2], [
                cluster(0, first, 9, 630, 7280, 85140, 480 * first + 150 * (first + 1),
                        480 * first ** 2 + 150 * (first + 1) ** 2, 200, first),
                cluster(0, first + 1, 14, 210, 3150, 47370, 210 * (first + 1), 210 * (first + 1) ** 2,
                        0, first + 1)], "event %d" % event)
            self.assertEqual(sums.end, (0, 0, 0))
        self.assertEqual(result.counters()[("noise_clusters", 0)], 0)

    def test_time_extent_of_64_bins_continues(self):
        result = self.time_cap_case(24, 25)
        # t0-63: Q 1200+1000, T1 23400+25*1740, T2 616200+25*81020
        self.assert_event(result.sums(), 0, 0, [
            cluster(0, 2, 0, 2200, 66900, 2641700, 5400, 13800, 30, 52)])
        self.assert_event(result.records(), 0, 0, [(0x079A0274, 0x84E1F000, 0x08980780)])


# INCLINED TRACKS AND DIPS
class TrackTests(ModelTest):
    def test_inclined_track(self):
        case = self.new_case()
        self.plane(case, 3, range(4), 200)
        case.send(0, pad(200, 8, [10, 30, 50, 30, 10]) + pad(201, 10, [20, 60, 100, 60, 20])
                  + pad(202, 12, [20, 60, 90, 60, 20]) + pad(203, 14, [10, 25, 40, 25, 10]))
        result = self.run_case(case)
        # Peak time moves two bins a pad, all 130+260+250+110 = 750 in one cluster
        self.assert_event(result.sums(), 0, 0, [
            cluster(3, 0, 8, 750, 9680, 128430, 1090, 2250, 100, 201)])
        # mt 64*3680/750 = 314, vt 4096*21550/750 - 314^2 = 19095, width 138
        # mp 64*1090/750 = 93, vp 4096*2250/750 - 93^2 = 3639, width 60
        self.assert_event(result.records(), 0, 0, [(0x033A0174, 0x1143C0C0, 0x02EE1900)])

    def dip_case(self, peak_pad):
        case = self.new_case()
        self.plane(case, 0, (10, 11, 12), 300)
        case.send(0, pad(310, 8, [10, 40, 60, 55, 30, 10]) + pad(311, 8, peak_pad)
                  + pad(312, 8, [20, 50, 80, 70, 40, 15]))
        return self.run_case(case)

    def test_shallow_dip_on_peak_pad(self):
        # 16*190 is not below 8*195, so the peak pad stays one candidate
        result = self.dip_case([30, 120, 200, 190, 195, 60])
        # 205+795+275 = 1275, every sample in the record
        self.assert_event(result.sums(), 0, 0, [
            cluster(0, 10, 8, 1275, 13520, 145490, 14095, 156295, 200, 311)])
        self.assert_event(result.records(), 0, 0, [(0x02A60B0C, 0x0A627000, 0x04FB3200)])

    def test_deep_dip_on_peak_pad(self):
        case = self.new_case()
        self.plane(case, 0, (10, 11, 12), 300)
        case.send(0, pad(310, 8, [20, 60, 90, 80, 50, 20]) + pad(311, 8, [40, 120, 200, 60, 190, 60])
                  + pad(312, 8, [20, 60, 90, 80, 50, 20]))
        result = self.run_case(case)
        # 16*60 < 8*190 cuts pad 11 after t11. The later piece (190) is a peak of its own and
        # is finished during the pad 12 walk, ahead of the main cluster 320+420+320 = 1060.
        self.assert_event(result.sums(), 0, 0, [
            cluster(0, 11, 12, 250, 3060, 37500, 2750, 30250, 190, 311),
            cluster(0, 10, 8, 1060, 10740, 110340, 11660, 128900, 200, 311)])
        records = result.records()[0].entries
        self.assertEqual(sum(words[2] >> 16 for words in records), 1310)


# RECORD LIMIT AND FLAGS
class FragmentTests(ModelTest):
    def test_record_limit(self):
        case = self.new_case()
        case.config["record_limit"] = 2
        self.plane(case, 0, (1, 3, 5), 0)
        single = [pad(1, 10, [50]), pad(3, 10, [50]), pad(5, 10, [50])]
        case.send(0, sum(single, []))
        case.send(1, sum(single[:2], []))
        result = self.run_case(case)
        self.assertEqual(len(result.sums()[0].entries), 3)
        # One sample of 50 at t10 on pad p: centroids 640 and 64p, widths 0, w2 50<<16 | 50<<6
        records = result.records()
        self.assert_event(records, 0, 0, [(0x02800100, 0, 0x00320C80), (0x02800300, 0, 0x00320C80)],
                          end=(link.FLAG_RECORD_LIMIT, 0, 0))
        self.assert_event(records, 1, 1, [(0x02800100, 0, 0x00320C80), (0x02800300, 0, 0x00320C80)])
        self.assertEqual(result.counters()[("records_over_limit", 0)], 1)

    def test_candidate_overflow(self):
        case = self.new_case()
        case.channel(9, 0, 9)
        case.send(0, candidate_comb(9, 257))
        result = self.run_case(case)
        # Candidates at t0, t2 .. t510 are kept, the one at t512 is dropped with its 30
        sums = result.sums()[0]
        self.assertEqual(len(sums.entries), 256)
        self.assertEqual(sums.entries[-1], cluster(0, 9, 510, 30, 15300, 7803000, 270, 2430, 30, 9))
        self.assertEqual(sums.end, (link.FLAG_CANDIDATE_OVERFLOW, 0, 30))
        records = result.records()[0]
        self.assertEqual(len(records.entries), 256)
        self.assertEqual(records.end, (link.FLAG_CANDIDATE_OVERFLOW, 0, 30))


# GENERATED CASES
class GeneratedCaseTests(ModelTest):
    NAMES = ("basic_clusters", "dense_clusters", "plane_edges", "peak_pad_dip", "zigzag_samples",
             "lost_last_sample", "candidate_overflow", "format_errors", "link_errors",
             "long_short_pads", "pads_1000_1000_1_1", "pad_split_400_50_120", "hidden_peak_ends",
             "late_higher_candidate", "physics_full")
    LIMITED = ("record_limit",)
    DEFAULTS = {"peak_threshold": 20, "split_fraction": 8, "record_limit": 1024, "hist_shift": 6}

    @classmethod
    def setUpClass(cls):
        cls.folders = {}
        for name in cls.NAMES + cls.LIMITED:
            folder = os.path.join(WORK, "generated", name)
            shutil.rmtree(folder, ignore_errors=True)
            run = subprocess.run([TPCGEN, os.path.join(CASES, name + ".case"), folder],
                                 capture_output=True, text=True, timeout=60)
            if run.returncode != 0:
                raise AssertionError("tpcgen failed on %s: %s" % (name, run.stderr.strip()))
            cls.folders[name] = (folder, run_model(folder))

    def decoded(self, name):
        folder, result = self.folders[name]
        links = {}
        with open(os.path.join(folder, "config.txt")) as stream:
            config = dict(line.split() for line in stream if line.strip())
        for link_number in range(int(config["links"])):
            words = link.read_link(os.path.join(folder, "link%d.txt" % link_number))
            entries, counters = link.receive(words)
            table = link.read_table(os.path.join(folder, "table%d.hex" % link_number))
            items, errors = link.decode(entries, table)
            counters["format_errors"] = errors
            links[link_number] = (items, counters)
        return result, links

    def test_decoder_items_match(self):
        for name in self.NAMES:
            result, links = self.decoded(name)
            model_counters = result.counters()
            for link_number, (items, counters) in links.items():
                with self.subTest(case=name, link=link_number):
                    self.assert_same(result.items(link_number), items, "items")
                    for counter, value in counters.items():
                        self.assertEqual(model_counters[(counter, link_number)], value, counter)

    def test_charge_conserved(self):
        for name in self.NAMES:
            result, links = self.decoded(name)
            for link_number, (items, _) in links.items():
                with self.subTest(case=name, link=link_number):
                    self.check_conservation(items, result.sums(link_number),
                                            result.records(link_number))

    def config(self, name):
        with open(os.path.join(self.folders[name][0], "config.txt")) as stream:
            return {key: int(value) for key, value in (line.split() for line in stream if line.strip())}

    def test_records_follow_from_sums(self):
        for name in self.NAMES + self.LIMITED:
            config = self.config(name)
            result = self.folders[name][1]
            for link_number in range(config["links"]):
                with self.subTest(case=name, link=link_number):
                    self.assert_same(result.records(link_number),
                                     reference_records(result.sums(link_number), config["record_limit"]),
                                     "records")

    def test_case_folders_follow_case_files(self):
        for name in self.NAMES + self.LIMITED:
            with self.subTest(case=name):
                with open(os.path.join(CASES, name + ".case")) as stream:
                    lines = [line.split("#")[0].split("=") for line in stream]
                keys = {fields[0].strip(): fields[1].strip() for fields in lines if len(fields) == 2}
                config = self.config(name)
                for key, default in self.DEFAULTS.items():
                    self.assertEqual(config[key], int(keys.get(key, default)), key)
                self.assertEqual((config["events"], config["links"]),
                                 (int(keys["events"]), int(keys["links"])))
                for link_number in range(config["links"]):
                    self.check_link_file(name, link_number, config["events"],
                                         "crc_errors" not in keys and "lock_losses" not in keys)

    def check_link_file(self, name, link_number, events, clean):
        folder = self.folders[name][0]
        link.read_table(os.path.join(folder, "table%d.hex" % link_number))
        with open(os.path.join(folder, "link%d.txt" % link_number)) as stream:
            lines = stream.read().split()
        self.assertEqual(lines[:8], ["0bc"] * 8)
        # Every trigger line falls between frames
        in_frame, triggers = False, 0
        for index, line in enumerate(lines):
            if line == "E":
                self.assertFalse(in_frame, "trigger line inside a frame")
                triggers += 1
            elif index and lines[index - 1] != "E":
                word = int(line, 16)
                in_frame = word == link.START_OF_FRAME or (in_frame and word >> 8 != 2)
        self.assertEqual(triggers, events)
        if clean:
            _, counters = link.receive(link.read_link(os.path.join(folder, "link%d.txt" % link_number)))
            self.assertEqual((counters["crc_errors"], counters["lock_losses"]), (0, 0))

    def test_committed_worked_cases(self):
        charges = {}
        for name in ("pad_split_400_50_120", "peak_pad_dip"):
            charges[name] = [[words[2] >> 16 for words in fragment.entries]
                             for fragment in self.folders[name][1].records()]
        # 400+50+120 in one, then 450 and a rising 30/60/30 of 120
        self.assertEqual(charges["pad_split_400_50_120"], [[570], [450, 120]])
        # Dip beside the peak pad: 69+387+710+320+41. Shallow dip on it: 320+817+320.
        # Deep dip on it: the 190/60 piece of 250 first, then 320+420+320.
        self.assertEqual(charges["peak_pad_dip"], [[1527], [1457], [250, 1060]])

        # Peak charge 0 marks a peakless record
        records = {name: [[(words[2] >> 16, (words[2] >> 6) & 0x3FF) for words in fragment.entries]
                          for fragment in self.folders[name][1].records()]
                   for name in ("hidden_peak_ends", "late_higher_candidate")}
        # 480+150 with its peak of 200, the hidden 90 piece of 210, and a 50 on the other pad
        self.assertEqual(records["hidden_peak_ends"], [[(630, 200), (210, 0), (50, 50)]] * 3
                         + [[(630, 200), (210, 0)]])
        # Withdrawn (610 and 240), cancelled before the continuation (500 and 560), and a
        # late cancel that leaves the 100 peak of 1010, beside the peakless 40 piece of 100
        self.assertEqual(records["late_higher_candidate"], [[(610, 0), (240, 120)], [(500, 150), (560, 0)],
                                                            [(1010, 100), (100, 0), (270, 150)]])

    def test_sums_match_reference_finder(self):
        for name in self.NAMES + self.LIMITED:
            config = self.config(name)
            result = self.folders[name][1]
            for link_number in range(config["links"]):
                with self.subTest(case=name, link=link_number):
                    self.assert_same(result.sums(link_number),
                                     reference_sums(result.items(link_number), config), "sums")

    def test_histogram_follows_from_sums(self):
        for name in self.NAMES + self.LIMITED:
            config = self.config(name)
            result = self.folders[name][1]
            for link_number in range(config["links"]):
                with self.subTest(case=name, link=link_number):
                    histogram = [[0] * 16 for _ in range(512)]
                    histogram_from_sums(result.sums(link_number), config["hist_shift"], histogram)
                    self.assert_same(result.histogram(link_number), histogram, "histogram")

    def check_conservation(self, items, sums, records):
        fragments = []
        for item in items:
            if item[0] == "B":
                fragments.append([item[1], 0, False])
            elif item[0] == "S":
                fragments[-1][1] += item[2]
            elif item[0] == "X":
                fragments[-1][2] = True
        closed = [fragment for fragment in fragments if fragment[2]]
        self.assertEqual([(fragment.event, fragment.end[0] & ~link.FLAG_RECORD_LIMIT,
                           fragment.end[1:]) for fragment in records],
                         [(fragment.event, fragment.end[0], fragment.end[1:]) for fragment in sums])
        self.assertEqual(len(records), len(closed))
        for (event, charge, _), summed, recorded in zip(closed, sums, records):
            self.assertEqual(recorded.event, event)
            lost = recorded.end[2]
            self.assertEqual(sum(entry.q for entry in summed.entries) + summed.end[2], charge,
                             "sums of event %d" % event)
            self.assertFalse(recorded.end[0] & link.FLAG_RECORD_LIMIT, "event %d" % event)
            charges = [words[2] >> 16 for words in recorded.entries]
            if max(charges, default=0) < 0xFFFF:
                self.assertEqual(sum(charges) + lost, charge, "records of event %d" % event)
            else:
                self.assertLessEqual(sum(charges) + lost, charge, "records of event %d" % event)


# RANDOM STREAMS
class RandomStreamTests(ModelTest):
    SEEDS = range(1, 201)
    VALUES = (1, 2, 5, 10, 19, 20, 21, 30, 40, 50, 60, 99, 100, 101, 200, 400, 1000, 1023)

    def random_case(self, seed):
        rng = random.Random(seed)
        case = self.new_case()
        case.config.update(peak_threshold=rng.choice((0, 5, 20, 50)),
                           split_fraction=rng.choice((0, 4, 8, 12, 16)),
                           record_limit=rng.choice((2, 5, 1024)), hist_shift=rng.choice((0, 3, 6)))
        channels = rng.sample(range(512), 48)
        for index, channel in enumerate(channels):
            case.channel(channel, index // 16, index % 16, pedestal=rng.choice((0, 0, 10)),
                         gain=rng.choice((0x400, 0x400, 0x300, 0x4CD, 0x800)))
        for event in range(3):
            body = []
            for index, channel in enumerate(channels):
                if rng.random() < 0.35:
                    continue
                body += pad_header(channel)
                time = rng.randrange(0, 40)
                for _ in range(rng.randint(1, 3)):
                    length = rng.choice((1, 2, 3, 4, 6, 9, 14, 30, 70))
                    if time + length > 1023:
                        break
                    level = rng.choice(self.VALUES)
                    raws = []
                    for _ in range(length):
                        if rng.random() < 0.4:
                            level = rng.choice(self.VALUES)
                        raws.append(level)
                    body += sequence(time, raws)
                    time += length + rng.randint(1, 4)
            case.send(event, body, length=rng.randint(1, 62))
        return case

    def test_random_streams_against_reference(self):
        for seed in self.SEEDS:
            case = self.random_case(seed)
            folder = os.path.join(WORK, "random", "seed%03d" % seed)
            shutil.rmtree(folder, ignore_errors=True)
            case.write(folder)
            result = run_model(folder)
            entries, _ = link.receive([word for word in case.streams[0] if not isinstance(word, str)])
            items, _ = link.decode(entries, case.tables[0])
            with self.subTest(seed=seed):
                self.assert_same(result.items(), items, "items")
                sums = reference_sums(items, case.config)
                self.assert_same(result.sums(), sums, "sums")
                self.assert_same(result.records(), reference_records(sums, case.config["record_limit"]),
                                 "records")
                histogram = [[0] * 16 for _ in range(512)]
                histogram_from_sums(sums, case.config["hist_shift"], histogram)
                self.assert_same(result.histogram(), histogram, "histogram")


if __name__ == "__main__":
    os.makedirs(WORK, exist_ok=True)
    unittest.main(verbosity=2)
