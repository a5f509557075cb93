# nextpnr-ecp5 --pre-route script: moves core flip-flops that the static
# placer's legalisation left far from every cell they connect to.
#
# At 86 to 91% of the logic cells the legaliser finds no slice near a
# flip-flop whose clock enable or reset it can share, and puts the flip-flop
# wherever one is free, up to 106 tiles from its logic (a time split register
# of calibration seed 4 in runs/locked_shell_pnr.md). Each such flip-flop that
# stands alone (data on M, not paired with a LUT) is tried on the free
# flip-flop sites around the middle of its connections, nearest first, and
# kept on the first one that the slice's control sets allow. Shell cells are
# bound by the shell placement and never moved.
import collections
import os

DISTANCE = int(os.environ.get("SPILL_DISTANCE", "20"))   # tiles to the farthest connection
RADIUS = int(os.environ.get("SPILL_RADIUS", "12"))
GAIN = 4                                                 # tiles a move must save
FANOUT = 64                                              # loads of a net taken into account

# FREE SITES
sites = collections.defaultdict(list)
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF" and ctx.checkBelAvail(bel):
        loc = ctx.getBelLocation(bel)
        sites[(loc.x, loc.y)].append(bel)


def location(cell):
    loc = ctx.getBelLocation(cell.bel)
    return loc.x, loc.y


def neighbours(cell):
    points = []
    for port_name, port in cell.ports:
        net = port.net
        if net is None or port_name == "CLK" or net.name.startswith("$glbnet$"):
            continue
        if port_name == "Q":
            for user in list(net.users)[:FANOUT]:
                if user.cell is not None and user.cell.bel is not None and user.cell.name != cell.name:
                    points.append(location(user.cell))
        elif net.driver.cell is not None and net.driver.cell.bel is not None:
            points.append(location(net.driver.cell))
    return points


def cost(point, points):
    return max(abs(point[0] - x) + abs(point[1] - y) for x, y in points)


def ring(centre, radius):
    cx, cy = centre
    if radius == 0:
        yield centre
        return
    for dx in range(-radius, radius + 1):
        dy = radius - abs(dx)
        yield cx + dx, cy + dy
        if dy:
            yield cx + dx, cy - dy


# CANDIDATES
candidates = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or not name.startswith("core.") or cell.bel is None:
        continue
    if cell.belStrength not in (STRENGTH_WEAK, STRENGTH_STRONG):
        continue
    paired = False
    for port_name, port in cell.ports:
        paired = paired or (port_name == "DI" and port.net is not None)
    if paired:
        continue
    points = neighbours(cell)
    if not points:
        continue
    here = location(cell)
    if cost(here, points) > DISTANCE:
        candidates.append((cost(here, points), name, points))
candidates.sort(reverse=True)

# MOVES
report = open(os.environ["SPILL_REPORT"], "w") if os.environ.get("SPILL_REPORT") else None
moved = 0
saved = 0
worst_before = candidates[0][0] if candidates else 0
worst_after = 0
for before, name, points in candidates:
    cell = ctx.cells[name]
    old_bel = cell.bel
    old_strength = cell.belStrength
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    centre = ((xs[0] + xs[-1]) // 2, (ys[0] + ys[-1]) // 2)
    placed = None
    for radius in range(RADIUS + 1):
        for tile in ring(centre, radius):
            if cost(tile, points) > before - GAIN:
                continue
            for bel in sites.get(tile, []):
                if not ctx.checkBelAvail(bel):
                    continue
                ctx.unbindBel(old_bel)
                ctx.bindBel(bel, cell, STRENGTH_WEAK)
                if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old_bel, False):
                    placed = (bel, cost(tile, points))
                    break
                ctx.unbindBel(bel)
                ctx.bindBel(old_bel, cell, old_strength)
            if placed:
                break
        if placed:
            break
    if report:
        report.write("%d\t%s\t%s\n" % (before, placed[1] if placed else "-", name))
    if placed:
        moved += 1
        saved += before - placed[1]
        worst_after = max(worst_after, placed[1])
    else:
        worst_after = max(worst_after, before)

print("spill_refine: %d core flip-flops more than %d tiles from a connection, %d moved, %d tiles saved, "
      "farthest %d tiles before and %d after" % (len(candidates), DISTANCE, moved, saved, worst_before, worst_after))
