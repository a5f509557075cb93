"""Shell and core cells of a Yosys or nextpnr JSON netlist of tpc_top."""
import collections
import json
import pathlib
import re

CORE = "core"

# nextpnr packs a LUT and the flip-flop on its output, the halves of a carry
# cell, a carry chain, the wide-LUT multiplexers and a distributed RAM with its
# write port into one cluster, which it places as a unit. Its JSON does not
# name the cluster, so groups are rebuilt from the ports only a cluster uses,
# where a logic cell or a RAM write port drives them.
CLUSTER_PORTS = {"DI", "FCI", "F1", "FXA", "FXB", "WD", "WD0", "WD1", "WAD0", "WAD1", "WAD2", "WAD3"}
CLUSTER_DRIVERS = {"TRELLIS_COMB", "TRELLIS_RAMW"}

# The packer's constant drivers serve both parts.
SHARED = {"$PACKER_GND", "$PACKER_VCC"}

# Cells that the packer creates under a running number, whose number can
# change with the rest of the image.
NUMBERED = re.compile(r"\$nextpnr_[A-Za-z0-9]+_\d+")


class NetlistError(Exception):
    pass


def load(path):
    path = pathlib.Path(path)
    if not path.exists():
        raise NetlistError(f"{path} missing")
    try:
        modules = json.loads(path.read_text()).get("modules", {})
    except json.JSONDecodeError as error:
        raise NetlistError(f"{path} is not JSON: {error}")
    # nextpnr writes its one module as "top", Yosys keeps the RTL name.
    for name in ("tpc_top", "top"):
        if name in modules:
            return modules[name]
    raise NetlistError(f"no tpc_top module in {path}")


def is_core_name(name):
    return name == CORE or name.startswith(CORE + ".") or name.startswith("$flatten\\" + CORE + ".")


def groups(cells):
    parent = {name: name for name in cells}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if cell["type"] in CLUSTER_DRIVERS and cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = name
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if port not in CLUSTER_PORTS:
                continue
            for bit in bits:
                driver = drivers.get(bit)
                if driver is not None:
                    parent[root(name)] = root(driver)

    members = collections.defaultdict(list)
    for name in cells:
        members[root(name)].append(name)
    return list(members.values())


def classify(cells):
    """Owner of every placed cell: shell, core or shared, and the groups that hold shell and core cells."""
    owner = {}
    mixed = []
    for members in groups(cells):
        parts = set()
        for name in members:
            if name not in SHARED and not NUMBERED.match(name):
                parts.add("core" if is_core_name(name) else "shell")
        if len(parts) > 1:
            mixed.append(sorted(members))
        for name in members:
            if name in SHARED or NUMBERED.match(name):
                # The packer's cells go with the named cells of their cluster.
                # A constant driver shares a slice with the flip-flop whose
                # data input it ties, so it is bound where that one is.
                owner[name] = "core" if parts == {"core"} else "shell" if parts == {"shell"} else "shared"
            else:
                owner[name] = "core" if is_core_name(name) else "shell"
    return owner, mixed


def site(cell):
    return cell.get("attributes", {}).get("NEXTPNR_BEL")


def stable_names(cells):
    """Name of every cell that holds in every image.

    A numbered carry cell is named after the nearest named cell of its chain
    and the steps to it: carry+2:NAME is two cells after NAME in carry order,
    carry-1:NAME the cell before it.
    """
    drivers = {}
    for name, cell in cells.items():
        for bit in cell.get("connections", {}).get("FCO", []):
            drivers[bit] = name
    before, after = {}, {}
    for name, cell in cells.items():
        for bit in cell.get("connections", {}).get("FCI", []):
            if bit in drivers:
                before[name] = drivers[bit]
                after[drivers[bit]] = name

    names = {}
    for name in cells:
        names[name] = name
        if not NUMBERED.match(name):
            continue
        for link, sign in ((before, "+"), (after, "-")):
            steps, current = 0, name
            while NUMBERED.match(current) and current in link:
                current = link[current]
                steps += 1
            if not NUMBERED.match(current):
                names[name] = f"carry{sign}{steps}:{current}"
                break
    return names


def placed_image(path):
    """Shell digest, cells, owners and stable names of a placed image, which must hold no mixed cluster."""
    module = load(path)
    cells = module["cells"]
    digest = module.get("attributes", {}).get("shell_digest")
    if not digest:
        raise NetlistError(f"{path} carries no shell digest")
    unplaced = [name for name, cell in cells.items() if not site(cell)]
    if unplaced:
        raise NetlistError(f"{path} has {len(unplaced)} unplaced cells, first {unplaced[0]}")

    # A cluster of shell and core cells could be bound in one image only.
    owner, mixed = classify(cells)
    if mixed:
        raise NetlistError(f"{path} has {len(mixed)} clusters of shell and core cells, first {mixed[0][:3]}")
    return digest, cells, owner, stable_names(cells)
