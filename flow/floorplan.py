# nextpnr-ecp5 --pre-place script: each link's decoder and finder in a box of
# its own, and the link receivers beside their pins.
import collections
import re

# BOXES
# Tile coordinates of the LFE5U-85F: x 0 to 126, y 0 to 95 from the top.
# Multipliers lie in rows 10, 34 and 58 and EBRs in rows 22, 46, 70 and 82,
# so every finder box holds one multiplier row and at least one EBR row. The
# left boxes take links 0 to 3, whose pins sit on the left edge at rows 35 to
# 56, and the right boxes links 4 to 7. Neighbouring boxes overlap.
LEFT = (1, 63)
RIGHT = (62, 125)
SLOTS = [(10, 33), (30, 52), (50, 71), (57, 93)]

boxes = {}
for link in range(8):
    x0, x1 = LEFT if link < 4 else RIGHT
    y0, y1 = SLOTS[link % 4]
    boxes["finder%d" % link] = (x0, y0, x1, y1)
boxes["links_left"] = (1, 30, 14, 60)
boxes["links_right"] = (112, 30, 125, 60)

for name, (x0, y0, x1, y1) in boxes.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# CELLS BY NAME
LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}


def unit_of(name):
    if name.startswith("$"):
        return None
    parts = name.split(".")
    depth = 3 if parts[0] == "core" and len(parts) > 3 else 2
    return ".".join(parts[:depth]) if len(parts) > depth else parts[0]


def box_of(unit):
    if unit is None:
        return None
    match = re.match(r"core\.g_link\[(\d)\]\.", unit)
    if match:
        return "finder" + match.group(1)
    match = re.match(r"link\[(\d)\]", unit)
    if match:
        return "links_left" if int(match.group(1)) < 4 else "links_right"
    return None


cells = {}
for name, ci in ctx.cells:
    if ci.type in LOGIC and ci.bel is None:
        cells[name] = ci
unit = {name: unit_of(name) for name in cells}

# CARRY CHAINS AND UNNAMED CELLS
# Packing names carry cells $nextpnr_CCU2C_*, so they take the box that most
# of their neighbours have, one chain at a time, because a chain is placed
# whole.
chain_parent = {}


def chain_root(name):
    while chain_parent.get(name, name) != name:
        name = chain_parent[name]
    return name


for name, ci in cells.items():
    for port_name, port in ci.ports:
        if port_name == "FCI" and port.net is not None and port.net.driver.cell is not None:
            driver = port.net.driver.cell.name
            if driver in cells:
                chain_parent[chain_root(name)] = chain_root(driver)

members = collections.defaultdict(list)
for name in cells:
    members[chain_root(name)].append(name)

for _ in range(2):
    for root, group in members.items():
        if all(unit[name] is not None for name in group):
            continue
        votes = collections.Counter()
        for name in group:
            for _, port in cells[name].ports:
                net = port.net
                if net is None or len(net.users) > 16:
                    continue
                neighbours = []
                for user in net.users:
                    neighbours.append(user.cell.name)
                if net.driver.cell is not None:
                    neighbours.append(net.driver.cell.name)
                for other in neighbours:
                    other_unit = unit.get(other)
                    if other_unit is not None and other not in group:
                        votes[other_unit] += 1
        if votes:
            best, count = votes.most_common(1)[0]
            if 2 * count > sum(votes.values()):
                for name in group:
                    unit[name] = best

# CONSTRAINTS
count = collections.Counter()
for name in cells:
    box = box_of(unit[name])
    if box is not None:
        ctx.constrainCellToRegion(name, box)
        count[box] += 1
for box in sorted(count):
    print("floorplan: %5d cells in %s %s" % (count[box], box, boxes[box]))
