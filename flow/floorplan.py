import collections
import json
import os
import re
import sys

# nextpnr runs this script with its own folder off the module path.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_owners import owners, unit_of

# DEVICE
# LFE5U-85F tiles: logic in columns 2 to 124 and rows 2 to 93, except the
# multiplier rows 10, 34 and 58 and the EBR rows 22, 46, 70 and 82. Every
# hard row has 28 sites left of the centre column gap (x 65 to 68) and 24
# right of it. Link pins are on the left (links 0 to 3) and right (links 4
# to 7) edges, rows 35 to 56, the SDRAM and RGMII pins along the top.
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF")
HARD_TYPES = ("DP16KD", "MULT18X18D")
SITE_TYPES = LOGIC_TYPES + ("TRELLIS_RAMW",) + HARD_TYPES
FILL_LIMIT = 0.75

# REGIONS
# Logic rectangles (x0, y0, x1, y1, inclusive) may overlap: the normalizer of
# each pair lies across its two finders and the receivers across the outer
# finders, because the images fill 84% and 87% of the logic cells and a
# partition into regions of at most 75% each cannot hold them. EBR and
# multiplier sites are never shared (HARD_ROWS).
UPPER = (10, 46)
LOWER = (47, 82)
SLOTS = {0: (2, 33), 1: (34, 64), 2: (2, 33), 3: (34, 64),
         4: (95, 124), 5: (65, 94), 6: (95, 124), 7: (65, 94)}
REGIONS = {}
for link, (x0, x1) in SLOTS.items():
    y0, y1 = UPPER if link in (0, 1, 4, 5) else LOWER
    REGIONS["link%d" % link] = [(x0, y0, x1, y1)]
REGIONS["pair0"] = [(18, 23, 49, 45)]
REGIONS["pair1"] = [(18, 47, 49, 69)]
REGIONS["pair2"] = [(80, 23, 109, 45)]
REGIONS["pair3"] = [(80, 47, 109, 69)]
REGIONS["receivers_left"] = [(2, 34, 13, 58)]
REGIONS["receivers_right"] = [(113, 34, 124, 58)]
REGIONS["shell_top"] = [(2, 2, 124, 11), (48, 12, 76, 21)]
REGIONS["shell_bottom"] = [(2, 78, 124, 93)]

# HARD SITES
# Each hard row is handed out from left to right, so many sites to each
# region in turn. The calibration image uses 207 of the 208 EBRs (the shell
# 35, each link 20, each pair 3), so every EBR row is given out in full, with
# the one spare site in link 0. Multiplier row 10 is left to nobody, because rows 34 and 58 hold the 80
# multipliers of the core, and the builder's one multiplier is placed freely.
HARD_ROWS = {
    ("DP16KD", 22): [("link0", 14), ("link1", 6), ("shell_top", 9), ("link5", 11), ("link4", 12)],
    ("DP16KD", 46): [("receivers_left", 4), ("link0", 6), ("pair0", 3), ("link0", 1), ("link1", 14),
                     ("link5", 9), ("pair2", 3), ("link4", 8), ("receivers_right", 4)],
    ("DP16KD", 70): [("link2", 13), ("pair1", 3), ("link3", 12), ("link7", 12), ("pair3", 3), ("link6", 9)],
    ("DP16KD", 82): [("link2", 7), ("shell_bottom", 13), ("link3", 8), ("link7", 8), ("shell_bottom", 5),
                     ("link6", 11)],
    ("MULT18X18D", 34): [("link0", 12), ("pair0", 4), ("link1", 12), ("link5", 10), ("pair2", 4), ("link4", 10)],
    ("MULT18X18D", 58): [("link2", 12), ("pair1", 4), ("link3", 12), ("link7", 10), ("pair3", 4), ("link6", 10)],
}

# FINDER ROWS (FLOORPLAN_FINDER_ROWS=1)
# A share named REGION.finder holds the EBRs of that link's finder, and the
# region's other units take its remaining sites. Left to choose among all 20
# sites of its link, the placer split six calibration finders over two EBR
# rows 12 to 24 rows apart, and the finder's logic spread between them. With
# these shares each finder has 13 sites in one row, except links 3 and 6,
# whose rows are shared with shell sites of the reference placement (12 + 1
# and 11 + 2). Routing these placements took much longer
# (runs/locked_shell_pnr.md, round 5), so they are not the default.
FINDER_ROWS = {
    ("DP16KD", 22): [("link0.finder", 13), ("link0", 1), ("link1", 6), ("shell_top", 9), ("link5", 7),
                     ("link4", 3), ("link4.finder", 13)],
    ("DP16KD", 46): [("receivers_left", 4), ("link0", 6), ("pair0", 3), ("link0", 1), ("link1", 1),
                     ("link1.finder", 13), ("link5.finder", 13), ("pair2", 3), ("link4", 4),
                     ("receivers_right", 4)],
    ("DP16KD", 70): [("link2.finder", 13), ("pair1", 3), ("link3.finder", 12), ("link7.finder", 13),
                     ("pair3", 3), ("link6", 6), ("link6.finder", 2)],
    ("DP16KD", 82): [("link2", 7), ("shell_bottom", 13), ("link3.finder", 1), ("link3", 7), ("link7", 7),
                     ("link6", 1), ("shell_bottom", 5), ("link6.finder", 11)],
}
if os.environ.get("FLOORPLAN_FINDER_ROWS", "0") == "1":
    HARD_ROWS.update(FINDER_ROWS)
SUBREGIONS = ("finder",)

def in_rectangles(rectangles, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles)


def hard_sites(bels):
    """Share (region or region.unit) of every EBR and multiplier site, from HARD_ROWS."""
    owner = {}
    rows = collections.defaultdict(list)
    for bel, bel_type, x, y in bels:
        if bel_type in HARD_TYPES:
            rows[(bel_type, y)].append((x, bel))
    for key, shares in HARD_ROWS.items():
        sites = sorted(rows[key])
        if sum(count for _, count in shares) > len(sites):
            raise SystemExit("floorplan: %s row %d has %d sites, fewer than its shares" % (key[0], key[1], len(sites)))
        position = 0
        for share, count in shares:
            for x, bel in sites[position:position + count]:
                owner[bel] = share
            position += count
    return owner


def region_sites(bels, owner):
    sites = collections.defaultdict(collections.Counter)
    members = collections.defaultdict(list)
    for bel, bel_type, x, y in bels:
        if bel_type in HARD_TYPES:
            if bel in owner:
                region = owner[bel].split(".")[0]
                sites[region][bel_type] += 1
                members[region].append(bel)
                members[owner[bel] if "." in owner[bel] else region + ".rest"].append(bel)
            continue
        for region, rectangles in REGIONS.items():
            if in_rectangles(rectangles, x, y):
                sites[region][bel_type] += 1
                members[region].append(bel)
    return sites, members


def table(counts):
    """RST table of every region against its sites, from the reports of the images."""
    images = list(counts)
    first = counts[images[0]]
    lines = [".. Generated by flow/floorplan.py from the pre-place reports of %s. Do not edit." % " and ".join(images), ""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    header = ["Region", "Tiles x0 y0 x1 y1", "Units"]
    for label in ("Logic cells", "FFs", "EBRs", "Multipliers"):
        header.append("%s (%s) of sites" % (label, " / ".join(images)))
    lines.append("   * - " + "\n     - ".join(header))
    for region in list(REGIONS) + ["free"]:
        units = sorted({unit for image in images for unit in counts[image]["units"].get(region, {})},
                       key=lambda unit: (re.sub(r"\d", "", unit), unit))
        row = [region, "; ".join("%d %d %d %d" % rectangle for rectangle in REGIONS.get(region, [])) or "-",
               ", ".join(compress(units)) or "-"]
        for bel_type in SITE_TYPES:
            if bel_type == "TRELLIS_RAMW":
                continue
            used = [counts[image]["used"].get(region, {}).get(bel_type, 0) for image in images]
            available = first["sites"].get(region, {}).get(bel_type, 0)
            text = " / ".join("{:,}".format(value) for value in used)
            if region != "free":
                text += " of {:,}".format(available)
                if bel_type in LOGIC_TYPES and available:
                    text += " (%s)" % " / ".join("%d%%" % round(100 * value / available) for value in used)
            row.append(text)
        lines.append("   * - " + "\n     - ".join(row))
    return "\n".join(lines) + "\n"


def compress(units):
    """finder0, finder1, ... as finder 0 to 7."""
    groups = collections.OrderedDict()
    for unit in units:
        match = re.match(r"([a-z_]+?)(\d)$", unit)
        if match:
            groups.setdefault(match.group(1), []).append(match.group(2))
        else:
            groups.setdefault(unit, [])
    text = []
    for base, numbers in groups.items():
        if not numbers:
            text.append(base)
        elif len(numbers) == 1:
            text.append("%s %s" % (base, numbers[0]))
        else:
            text.append("%s %s to %s" % (base, numbers[0], numbers[-1]))
    return text


# TABLE FROM THE REPORTS (python3 flow/floorplan.py IMAGE=REPORT.json ...)
if "ctx" not in globals():
    reports = collections.OrderedDict()
    for argument in sys.argv[1:]:
        image, path = argument.split("=", 1)
        with open(path) as handle:
            reports[image] = json.load(handle)
    if not reports:
        raise SystemExit("usage: flow/floorplan.py IMAGE=REPORT.json ...")
    sys.stdout.write(table(reports))
    raise SystemExit(0)

# SITES PER REGION
bels = []
for bel in ctx.getBels():
    bel_type = ctx.getBelType(bel)
    if bel_type in SITE_TYPES:
        loc = ctx.getBelLocation(bel)
        bels.append((bel, bel_type, loc.x, loc.y))
owner = hard_sites(bels)
sites, members = region_sites(bels, owner)
for region in REGIONS:
    ctx.createRectangularRegion(region, 1, 1, 0, 0)
    for bel in members[region]:
        ctx.addBelToRegion(region, bel)

# A region with a finder share keeps its other hard sites in REGION.rest.
hard_regions = {}
for region in REGIONS:
    if not any(share.startswith(region + ".") for share in owner.values()):
        continue
    for part in SUBREGIONS + ("rest",):
        name = "%s.%s" % (region, part)
        ctx.createRectangularRegion(name, 1, 1, 0, 0)
        for bel in members[name]:
            ctx.addBelToRegion(name, bel)
        hard_regions[name] = collections.Counter(ctx.getBelType(bel) for bel in members[name])


def hard_region(unit_name, region, cell_type):
    part = re.sub(r"\d+$", "", unit_name or "")
    for name in ("%s.%s" % (region, part), region + ".rest"):
        if hard_regions.get(name, {}).get(cell_type):
            return name
    return region

cells = {}
for name, ci in ctx.cells:
    if ci.type in SITE_TYPES and ci.bel is None:
        cells[name] = ci

# PLACEMENT GROUPS
# nextpnr packs a LUT and the flip-flop on its output, the two halves of a
# carry cell, a whole carry chain and a distributed RAM with its write port
# into one cluster, which is placed as a unit, so every cell of a cluster must
# get the same region or it cannot be legalised. The Python API does not
# expose the cluster, so the groups are rebuilt from the ports that only a
# cluster uses: DI of a paired flip-flop, FCI of a carry cell, F1, FXA and FXB
# of the wide-LUT multiplexers and the write address and data of a RAM.
CLUSTER_PORTS = {"DI", "FCI", "F1", "FXA", "FXB", "WD", "WD0", "WD1", "WAD0", "WAD1", "WAD2", "WAD3"}
parent = {name: name for name in cells}


def root_of(name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


for name, ci in cells.items():
    for port_name, port in ci.ports:
        if port_name not in CLUSTER_PORTS or port.net is None or port.net.driver.cell is None:
            continue
        driver = port.net.driver.cell.name
        if driver in cells:
            parent[root_of(name)] = root_of(driver)

groups = collections.defaultdict(list)
for name in cells:
    groups[root_of(name)].append(name)

# UNIT PER GROUP, BY NAME
# A group takes the unit of most of its named cells. Packing names carry
# cells $nextpnr_CCU2C_*, so a group without a named cell takes the unit of
# most of its neighbours, and stays free if they do not agree. The
# constraints follow these units, which are exact for the block RAMs and
# multipliers (instances that keep their names), and they must not move,
# because the shell placement was made with them.
unit = {}
split_groups = 0
for group in groups.values():
    votes = collections.Counter(unit_of(name) for name in group if not name.startswith("$"))
    if len(votes) > 1:
        split_groups += 1
    choice = (None, None)
    if votes:
        choice = votes.most_common(1)[0][0]
    else:
        neighbours = collections.Counter()
        for name in group:
            for _, port in cells[name].ports:
                net = port.net
                if net is None or len(net.users) > 16:
                    continue
                others = []
                for user in net.users:
                    others.append(user.cell.name)
                if net.driver.cell is not None:
                    others.append(net.driver.cell.name)
                for other in others:
                    if other not in group and not other.startswith("$"):
                        neighbours[unit_of(other)] += 1
        if neighbours:
            best, votes_for = neighbours.most_common(1)[0]
            if 2 * votes_for > sum(neighbours.values()):
                choice = best
    for name in group:
        unit[name] = choice

# UNIT PER GROUP, BY CONNECTIVITY
# Yosys derives most names from a neighbouring net, and 4,200 to 4,700 cells of
# each image carry a name from another unit (the finders' statistic counters
# under link 2's decoder in the physics image), so the report counts each
# group for the owner that flow/cell_owners.py finds from its connections.
# nextpnr's user list cannot be iterated inside a list comprehension, so the
# loops are written out.
nets = []
for _, net in ctx.nets:
    driver = None
    if net.driver.cell is not None:
        driver = (net.driver.cell.name, str(net.driver.port))
    readers = []
    for user in net.users:
        readers.append((user.cell.name, str(user.port)))
    nets.append((driver, readers))
group_owner = owners(groups, nets)
owner = {name: group_owner[root] for root, group in groups.items() for name in group}
moved = sum(1 for name in cells if owner[name] != unit[name])

# CONSTRAINTS
# Only the EBRs and multipliers are held in their regions unless
# FLOORPLAN_LOGIC=1. The static placer ignores regions until it legalises, and
# with the logic constrained too its strict legalisation did not end, while
# the logic follows its block RAMs and multipliers well enough on its own
# (runs/floorplan.md). A cell whose type has no site in its region stays free
# (the builder's multiplier).
# FLOORPLAN_LOGIC_UNITS=REGEX holds the logic of the matching units only
# (finder, say), whose one-cycle loops crossed 20 tiles when free.
logic = os.environ.get("FLOORPLAN_LOGIC", "0") == "1"
logic_units = re.compile(os.environ.get("FLOORPLAN_LOGIC_UNITS", "$^"))
used = collections.defaultdict(collections.Counter)
units = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
held = collections.defaultdict(collections.Counter)
constrained = collections.defaultdict(list)
hard_used = collections.defaultdict(collections.Counter)
for name, ci in cells.items():
    unit_name, region = unit[name]
    if region is not None and sites[region][ci.type] == 0:
        print("floorplan: %s (%s) left free, no %s site in %s" % (name, ci.type, ci.type, region))
        region = None
    if region is not None and ci.type in HARD_TYPES:
        share = hard_region(unit_name, region, ci.type)
        hard_used[share][ci.type] += 1
        ctx.constrainCellToRegion(name, share)
        constrained[region].append(name)
        held[region][ci.type] += 1
    elif region is not None and (logic or logic_units.match(unit_name or "")):
        ctx.constrainCellToRegion(name, region)
        constrained[region].append(name)
        held[region][ci.type] += 1

    owner_name, owner_region = owner[name]
    if owner_region is not None and sites[owner_region][ci.type] == 0:
        owner_region = None
    used[owner_region or "free"][ci.type] += 1
    units[owner_region or "free"][owner_name or "other"][ci.type] += 1

# REPORT
print("floorplan: %d placement groups, %d with cells of more than one unit, %s constrained" %
      (len(groups), split_groups, "every cell" if logic else
       "EBRs, multipliers and the logic of units matching " + logic_units.pattern
       if "FLOORPLAN_LOGIC_UNITS" in os.environ else "EBRs and multipliers"))
print("floorplan: %d cells counted for another unit than their names give" % moved)
print("floorplan: %-16s %15s %15s %9s %7s %7s" % ("region", "LUT", "FF", "RAMW", "EBR", "MULT"))
for region in list(REGIONS) + ["free"]:
    columns = []
    for bel_type in SITE_TYPES:
        if region == "free":
            columns.append("%d" % used[region][bel_type])
        else:
            columns.append("%d/%d" % (used[region][bel_type], sites[region][bel_type]))
    print("floorplan: %-16s %15s %15s %9s %7s %7s" % tuple([region] + columns))
for share in sorted(hard_regions):
    print("floorplan: %-16s EBR %d/%d, MULT %d/%d" % (share, hard_used[share]["DP16KD"], hard_regions[share]["DP16KD"],
                                                   hard_used[share]["MULT18X18D"], hard_regions[share]["MULT18X18D"]))

report = os.environ.get("FLOORPLAN_REPORT")
if report:
    with open(report, "w") as handle:
        json.dump({"sites": sites, "used": used, "units": units}, handle, indent=1, sort_keys=True)

# CHECKS
# An empty region means that a hierarchy name has changed, and a region with
# more constrained cells of a type than sites never legalises, so both stop
# the run. A region above the fill limit is only reported, and so is one
# whose units hold more logic cells than it has, while the logic is free.
errors = []
for region in REGIONS:
    if not used[region]:
        errors.append("no cell in region %s" % region)
    for bel_type, count in held[region].items():
        if count > sites[region][bel_type]:
            errors.append("%d %s cells in region %s, which has %d sites" % (count, bel_type, region, sites[region][bel_type]))
    for bel_type in LOGIC_TYPES:
        if sites[region][bel_type] and used[region][bel_type] > FILL_LIMIT * sites[region][bel_type]:
            print("floorplan: %s fills %d%% of its %s sites" %
                  (region, round(100 * used[region][bel_type] / sites[region][bel_type]), bel_type))
for share, counts in hard_used.items():
    for bel_type, count in counts.items():
        if share in hard_regions and count > hard_regions[share][bel_type]:
            errors.append("%d %s cells in %s, which has %d sites" % (count, bel_type, share, hard_regions[share][bel_type]))
if errors:
    raise SystemExit("floorplan: " + "; ".join(errors))
if os.environ.get("FLOORPLAN_STOP") == "1":
    raise SystemExit("floorplan: stopped after the report, as FLOORPLAN_STOP asks")
