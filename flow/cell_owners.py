import collections
import json
import re
import sys

# UNITS BY HIERARCHY NAME, FIRST MATCH WINS
# Units that are left out (core registers, clocks, the builder's multiplier)
# are placed freely.
UNITS = [
    (r"core\.g_link\[(\d)\]\.(finder|finder_reset)\.", "finder{0}", "link{0}"),
    (r"core\.g_link\[(\d)\]\.(decoder|decoder_reset|word_slice)\.", "decoder{0}", "link{0}"),
    (r"core\.g_link\[(\d)\]\.g_histogram\.", "histogrammer{0}", "link{0}"),
    (r"core\.g_pair\[(\d)\]\.", "normalizer{0}", "pair{0}"),
    (r"link\[([0-3])\]\.", "receiver{0}", "receivers_left"),
    (r"link\[([4-7])\]\.", "receiver{0}", "receivers_right"),
    (r"(ethernet|buffer|buffer_core_reset|buffer_tx_reset)\.", "{0}", "shell_top"),
    (r"(builder|control)\.", "{0}", "shell_bottom"),
    (r"core\.(registers)\.", "core_{0}", None),
]


def unit_of(name):
    for pattern, unit, region in UNITS:
        match = re.match(pattern, name)
        if match:
            return unit.format(match.group(1)), region and region.format(match.group(1))
    return None, None


def most_common(votes):
    return sorted(votes.items(), key=lambda item: (-item[1], str(item[0])))[0][0]


# NAMES YOSYS DERIVES
# autoname gives an unnamed cell the name of a net on one of its pins plus
# _TYPE_PORT, and an unnamed net the name of a cell plus _PORT, in rounds, so
# names grow along chains of cells (a_LUT4_Z_C_LUT4_B names a LUT reading the
# C input net of the LUT that drives a). A chain that only steps to drivers
# (a cell by the net it drives, a net by the cell input it feeds) stays in the
# fan-in of the named signal. A step to a reader can cross into any unit that
# reads the net, and the longest chains in the images wander across links.
# Packing appends $CCU2_COMB0 and the like, which is dropped first.
CELL_TYPES = "LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|DP16KD|MULT18X18D|ALU54B|PFUMX|L6MUX21"
FIRST_STEP = re.compile(r"_(%s)_" % CELL_TYPES)
STEP = re.compile(r"_(?:(%s)_)?([A-Z]+[0-9]*)(?:_\d+)?(?=_|$)" % CELL_TYPES)
OUTPUT_PORT = re.compile(r"(Z|Q|F[01]?|OFX[01]?|S[01]|COUT|FCO|DO[AB]?\d+|P\d+|S?RO[AB]\d+|SIGNEDP)$")


def named_by_drivers(name):
    """True for an RTL name and for one derived from it through drivers only."""
    base = name.split("$")[0]
    if not base:
        return False
    first = FIRST_STEP.search(base)
    if first is None:
        return True
    position = first.start()
    while position < len(base):
        step = STEP.match(base, position)
        if step is None:
            return False
        cell_type, port = step.groups()
        if bool(cell_type) != bool(OUTPUT_PORT.match(port)):
            return False
        position = step.end()
    return True


# OWNERS BY CONNECTIVITY
# A placement group takes the unit of most of its cells that are named by
# drivers. A group without one takes the unit of most of its labelled
# neighbours, nearest first. Clock pins and the packer's constant nets join
# unrelated units, so they are left out. A net with more than fanout_limit
# pins (a clock enable, reset or register broadcast) only gives its driver's
# unit to its readers, because its readers can sit in many units while its
# driver sits in one (the finders' 32-bit statistic counters are found only
# through the clock enable and reset of their own finder). A group that no
# labelled group reaches takes the unit of most of its named cells.
CLOCK_PORTS = {"CLK", "WCK"}


def owners(groups, nets, fanout_limit=16):
    """Unit and region of every group. groups maps a root to its cells, and
    nets lists (driver, readers), each pin a (cell, port) pair."""
    group_of = {cell: root for root, cells in groups.items() for cell in cells}
    owner = {}
    for root, cells in groups.items():
        votes = collections.Counter(unit_of(cell) for cell in cells if named_by_drivers(cell))
        if votes:
            owner[root] = most_common(votes)

    neighbours = collections.defaultdict(list)
    for driver, readers in nets:
        if driver is not None and driver[0].startswith("$PACKER"):
            continue
        pins = ([driver] if driver is not None else []) + list(readers)
        if len(pins) <= fanout_limit:
            roots = {group_of[cell] for cell, port in pins if cell in group_of and port not in CLOCK_PORTS}
            for root in roots:
                neighbours[root].extend(other for other in roots if other != root)
        elif driver is not None and driver[0] in group_of and driver[1] not in CLOCK_PORTS:
            source = group_of[driver[0]]
            for cell, port in readers:
                if cell in group_of and port not in CLOCK_PORTS and group_of[cell] != source:
                    neighbours[group_of[cell]].append(source)

    waiting = {root for root in groups if root not in owner}
    while waiting:
        reached = {}
        for root in waiting:
            votes = collections.Counter(owner[other] for other in neighbours[root] if other in owner)
            if votes:
                reached[root] = most_common(votes)
        if not reached:
            break
        owner.update(reached)
        waiting -= set(reached)

    for root in waiting:
        votes = collections.Counter(unit_of(cell) for cell in groups[root] if not cell.startswith("$"))
        owner[root] = most_common(votes) if votes else (None, None)
    return owner


# CHECK ON A CONSTRUCTED NETLIST (python3 flow/cell_owners.py CASE.json)
if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: flow/cell_owners.py CASE.json")
    with open(sys.argv[1]) as handle:
        case = json.load(handle)
    nets = [(tuple(net["driver"]) if net["driver"] else None, [tuple(pin) for pin in net["readers"]])
            for net in case["nets"]]
    found = owners(case["groups"], nets, case.get("fanout_limit", 16))
    unit = {cell: found[root][0] for root, cells in case["groups"].items() for cell in cells}
    if not case.get("expect"):
        raise SystemExit("cell_owners: %s expects nothing" % sys.argv[1])
    misses = 0
    for cell, wanted in case["expect"].items():
        got = unit.get(cell, "no group")
        if got != wanted:
            print("cell_owners: %s goes to %s, expected %s" % (cell, got, wanted))
            misses += 1
    print("cell_owners: %d of %d expected owners found" % (len(case["expect"]) - misses, len(case["expect"])))
    sys.exit(1 if misses else 0)
