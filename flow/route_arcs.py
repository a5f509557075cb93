# nextpnr --post-route script: every routed arc with its delay, and every
# cell's type, clocks and source line, for flow/crossing_paths.py.
import gzip
import json
import os

CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "ECLK", "SCLK"}

cells = {}
for name, cell in ctx.cells:
    clocks = {}
    for port, info in cell.ports:
        if str(port) in CLOCK_PORTS and info.net is not None:
            clocks[str(port)] = info.net.name
    params = {key: str(cell.params[key]) for key in ("CLKMUX", "MODE", "REGMODE_A", "REGMODE_B") if key in cell.params}
    src = cell.attrs["src"] if "src" in cell.attrs else ""
    cells[name] = [cell.type, clocks, params, str(src)]

arcs = []
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    for user in net.users:
        arcs.append([name, net.driver.cell.name, str(net.driver.port), user.cell.name, str(user.port),
                     ctx.getNetinfoRouteDelay(net, user)])

path = os.environ.get("PNR_ARCS", "arcs.json.gz")
with gzip.open(path, "wt") as out:
    json.dump({"cells": cells, "arcs": arcs}, out)
print(f"route_arcs: {len(arcs)} arcs of {len(cells)} cells written to {path}")
