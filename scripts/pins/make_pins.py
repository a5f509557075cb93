#!/usr/bin/env python3
"""Derive the tpc_top pin and bank plan from the Trellis I/O database.

Writes constraints/tpc_top.lpf and doc/pins.rst. Every port of tpc_top must
receive a pin, and every assumption about the package is checked against the
database. A check that fails without a legal alternative stops the script
with a non-zero exit status.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
REPO = Path(__file__).resolve().parents[2]

LVDS_VCCIO = "2.5 V"
CMOS_VCCIO = "3.3 V"
CMOS_TYPE = "LVCMOS33"
TOP_BANKS = (0, 1)
TOP_PIN_CLAIM = 69

# LINK BANKS
# Two links per bank, link clock j of the bank on PCLKT<bank>_<j>.
LINK_BANKS = {7: (0, 1), 6: (2, 3), 2: (4, 5), 3: (6, 7)}
LINK_PAIRS_PER_LINK = 3
LVDS_INPUTS = {6: ["trigger_in"]}
LVDS_OUTPUTS = {6: ["busy_out"], 3: [f"fe_command[{i}]" for i in range(4)]}
SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom",
        6: "left", 7: "left", 8: "bottom"}

# CLOCK FREQUENCIES
PORT_CLOCKS = {"clk50": 50, "rgmii_rxc": 125}
PORT_CLOCKS.update({f"link_clk[{k}]": 120 for k in range(8)})
NET_CLOCKS = {"core_clk": 75, "memory_clk": 100, "capture_clk": 100,
              "control_clk": 50, "tx_clk": 125}

# TOP BANKS
SDRAM_COMMAND = (["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n",
                  "sdram_cas_n", "sdram_we_n"]
                 + [f"sdram_ba[{i}]" for i in range(2)]
                 + [f"sdram_a[{i}]" for i in range(12)]
                 + [f"sdram_dqm[{i}]" for i in range(4)])
SDRAM_DATA = [f"sdram_dq[{i}]" for i in range(32)]
RGMII = (["rgmii_rx_ctl"] + [f"rgmii_rxd[{i}]" for i in range(4)]
         + ["rgmii_txc", "rgmii_tx_ctl"] + [f"rgmii_txd[{i}]" for i in range(4)])
BOTTOM = (["phy_mdc", "phy_mdio", "phy_reset_n", "programn_out"]
          + [f"led[{i}]" for i in range(4)])
# MDIO is released between frames and must not float
PULL_UP = ("phy_mdio",)
FLASH = {"flash_cs_n": "SN/CSN", "flash_mosi": "D0/MOSI/IO0",
         "flash_miso": "D1/MISO/IO1"}


class PlanError(Exception):
    pass


class Pin:
    def __init__(self, name, row, col, pio, bank, function):
        self.name = name
        self.row = row
        self.col = col
        self.pio = pio
        self.bank = bank
        self.function = function

    def site(self):
        return (self.row, self.col)


def load_pins(iodb_path):
    try:
        with open(iodb_path) as handle:
            database = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise PlanError(f"cannot read I/O database {iodb_path}: {error}")
    if PACKAGE not in database.get("packages", {}):
        raise PlanError(f"package {PACKAGE} not in {iodb_path}")
    metadata = {}
    for entry in database.get("pio_metadata", []):
        metadata[(entry["row"], entry["col"], entry["pio"])] = entry
    pins = {}
    for name, place in database["packages"][PACKAGE].items():
        key = (place["row"], place["col"], place["pio"])
        if key not in metadata:
            raise PlanError(f"pin {name} has no PIO metadata")
        entry = metadata[key]
        pins[name] = Pin(name, place["row"], place["col"], place["pio"],
                         entry["bank"], entry.get("function", ""))
    return pins


def read_ports(top_path):
    """Return the scalar port bits of the module header, with directions."""
    try:
        text = Path(top_path).read_text()
    except OSError as error:
        raise PlanError(f"cannot read top level {top_path}: {error}")
    header = re.search(r"module\s+tpc_top\b.*?\)\s*\(\s*(.*?)\);", text, re.S)
    if not header:
        raise PlanError(f"no tpc_top module header in {top_path}")
    ports = {}
    declaration = re.compile(
        r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*"
        r"(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(?://.*)?$")
    for line in header.group(1).splitlines():
        if not line.strip() or line.strip().startswith("//"):
            continue
        match = declaration.match(line)
        if not match:
            raise PlanError(f"unparsed port line in {top_path}: {line.strip()}")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for index in range(int(low), int(high) + 1):
                ports[f"{name}[{index}]"] = direction
    return ports


class Plan:
    def __init__(self, pins):
        self.pins = pins
        self.by_bank = collections.defaultdict(list)
        for pin in pins.values():
            self.by_bank[pin.bank].append(pin)
        self.by_function = {pin.function: pin for pin in pins.values()
                            if pin.function}
        self.assigned = {}
        self.used = set()
        self.checks = []
        self.deviations = []
        last_row = max(pin.row for pin in pins.values())
        last_col = max(pin.col for pin in pins.values())
        self.side = {}
        for bank, bank_pins in self.by_bank.items():
            if all(pin.col == 0 for pin in bank_pins):
                self.side[bank] = "left"
            elif all(pin.col == last_col for pin in bank_pins):
                self.side[bank] = "right"
            elif all(pin.row == 0 for pin in bank_pins):
                self.side[bank] = "top"
            elif all(pin.row == last_row for pin in bank_pins):
                self.side[bank] = "bottom"
            else:
                self.side[bank] = "mixed"

    # CHECKS
    def check(self, claim, holds, detail=""):
        self.checks.append((claim, "holds" if holds else "fails", detail))
        if not holds:
            print(f"make_pins: FAILED CHECK: {claim} ({detail})", file=sys.stderr)

    def deviate(self, claim, alternative):
        print(f"make_pins: DEVIATION: {claim}, using {alternative}",
              file=sys.stderr)
        self.deviations.append((claim, alternative))
        self.checks.append((claim, "alternative", alternative))

    def place(self, port, pin, io_type, role):
        if pin.name in self.used:
            raise PlanError(f"pin {pin.name} given to {port} is already in use")
        if port in self.assigned:
            raise PlanError(f"port {port} placed twice")
        self.used.add(pin.name)
        self.assigned[port] = (pin, io_type, role)

    # PAIRS
    def complement(self, pin):
        partner = {"A": "B", "C": "D"}.get(pin.pio)
        if partner is None:
            return None
        for other in self.by_bank[pin.bank]:
            if other.site() == pin.site() and other.pio == partner:
                return other
        return None

    def free_pairs(self, bank, true_pio):
        pairs = []
        for pin in self.by_bank[bank]:
            if pin.pio not in true_pio or pin.name in self.used:
                continue
            partner = self.complement(pin)
            if partner is None or partner.name in self.used:
                continue
            pairs.append((pin, partner))
        return pairs

    def take_pair(self, port, pin, role):
        partner = self.complement(pin)
        self.place(port, pin, "LVDS", role)
        self.used.add(partner.name)

    # LINK BANKS
    def plan_lvds_bank(self, bank, links):
        pins = self.by_bank[bank]
        side = self.side.get(bank, "absent")
        self.check(f"bank {bank} is on the {SIDE[bank]} side", side == SIDE[bank],
                   f"{side}, {len(pins)} pins")
        if not pins:
            raise PlanError(f"bank {bank} has no pins in {PACKAGE}")

        # Outputs first, because only A/B pairs have true LVDS drivers
        outputs = LVDS_OUTPUTS.get(bank, [])
        clock_sites = set()
        for j, link in enumerate(links):
            clock = self.by_function.get(f"PCLKT{bank}_{j}")
            if clock is not None:
                clock_sites.add(clock.site())
        candidates = [pair for pair in self.free_pairs(bank, "A")
                      if pair[0].site() not in clock_sites]
        if outputs:
            self.check(f"bank {bank} has free A/B pairs for its "
                       f"{len(outputs)} LVDS outputs", len(candidates) >= len(outputs),
                       f"{len(candidates)} free A/B pairs")
        if len(candidates) < len(outputs):
            raise PlanError(f"bank {bank}: not enough A/B pairs for outputs")
        candidates.sort(key=lambda pair: (-pair[0].row, pair[0].col))
        for port, (pin, _) in zip(outputs, candidates):
            self.take_pair(port, pin, "LVDS output, A/B pair")

        # Link clocks on the bank's PCLK pairs
        clocks = {}
        for j, link in enumerate(links):
            port = f"link_clk[{link}]"
            name = f"PCLKT{bank}_{j}"
            pin = self.by_function.get(name)
            partner = self.complement(pin) if pin else None
            good = (pin is not None and pin.bank == bank and partner is not None
                    and partner.function == f"PCLKC{bank}_{j}")
            claim = (f"{name} is a true pin in bank {bank} with "
                     f"PCLKC{bank}_{j} as its complement")
            if good:
                self.check(claim, True, pin.name)
            else:
                reserved = {f"PCLKT{bank}_{i}" for i in range(len(links))}
                spare = [p for p in self.by_bank[bank]
                         if p.function.startswith(("PCLKT", "GR_PCLK"))
                         and p.function not in reserved
                         and p.pio in "AC" and p.name not in self.used
                         and self.complement(p) is not None]
                spare.sort(key=lambda p: (not p.function.startswith("PCLKT"),
                                          p.function))
                if not spare:
                    raise PlanError(f"no clock-capable pair left for {port}")
                pin = spare[0]
                self.deviate(claim, f"{port} on {pin.name} ({pin.function})")
            self.take_pair(port, pin, f"link {link} clock, {pin.function}")
            clocks[link] = pin

        # Data pairs nearest to their own clock, links taking turns
        wanted = {link: list(range(LINK_PAIRS_PER_LINK)) for link in links}
        while any(wanted.values()):
            for link in links:
                if not wanted[link]:
                    continue
                pair_index = wanted[link].pop(0)
                pair = self.nearest_pair(bank, clocks[link])
                if pair is None:
                    raise PlanError(f"bank {bank}: no pair left for link "
                                    f"{link} data pair {pair_index}")
                self.take_pair(f"link_data[{3 * link + pair_index}]", pair[0],
                               f"link {link} data pair {pair_index}")

        for port in LVDS_INPUTS.get(bank, []):
            pair = self.nearest_pair(bank, clocks[links[-1]])
            if pair is None:
                raise PlanError(f"bank {bank}: no pair left for {port}")
            self.take_pair(port, pair[0], "LVDS input")

    def nearest_pair(self, bank, anchor):
        pairs = self.free_pairs(bank, "AC")
        if not pairs:
            return None
        return min(pairs, key=lambda pair: (abs(pair[0].row - anchor.row),
                                            pair[0].row, pair[0].pio))

    # TOP BANKS
    def plan_top(self):
        top = [pin for bank in TOP_BANKS for pin in self.by_bank[bank]]
        for bank in TOP_BANKS + (4, 8):
            self.check(f"bank {bank} is on the {SIDE[bank]} side",
                       self.side.get(bank) == SIDE[bank],
                       self.side.get(bank, "absent"))
        ports = 1 + len(RGMII) + 1 + len(SDRAM_COMMAND) + len(SDRAM_DATA)
        self.check(f"the top banks hold {ports} of {len(top)} pins",
                   ports == TOP_PIN_CLAIM and len(top) >= ports,
                   f"{ports} needed, {len(top)} available, "
                   f"{TOP_PIN_CLAIM} claimed")
        if len(top) < ports:
            raise PlanError("top banks are too small for SDRAM and RGMII")

        # Oscillator on a PLL input of the top banks
        oscillator = [pin for pin in top if pin.function.endswith("GPLL1T_IN")]
        self.check("a GPLL input pin lies in a top bank", bool(oscillator),
                   ", ".join(pin.name for pin in oscillator))
        if not oscillator:
            raise PlanError("no GPLL input in the top banks for clk50")
        oscillator.sort(key=lambda pin: pin.col)
        self.place("clk50", oscillator[0], CMOS_TYPE,
                   f"50 MHz oscillator, {oscillator[0].function}")

        # RGMII receive clock on a PCLK pin, the interface around it
        rxc = [pin for pin in top if pin.function.startswith("PCLKT")]
        self.check("a PCLK input pin lies in a top bank", bool(rxc),
                   ", ".join(pin.name for pin in rxc))
        if not rxc:
            raise PlanError("no PCLK pin in the top banks for rgmii_rxc")
        rxc.sort(key=lambda pin: (-pin.bank, pin.col))
        anchor = rxc[0]
        self.place("rgmii_rxc", anchor, CMOS_TYPE, f"RGMII RXC, {anchor.function}")

        # Function pins go to RGMII so SDRAM keeps plain pins together
        function_pins = sorted((pin for pin in top if pin.function
                                and pin.name not in self.used
                                and "GPLL" not in pin.function),
                               key=lambda pin: abs(pin.col - anchor.col))
        plain = sorted((pin for pin in top if not pin.function),
                       key=lambda pin: (pin.bank, pin.col, pin.pio))
        pool = function_pins + [pin for pin in plain
                                if pin not in function_pins]
        pool.sort(key=lambda pin: (0 if pin in function_pins else 1,
                                   abs(pin.col - anchor.col)))
        for port, pin in zip(RGMII, pool):
            self.place(port, pin, CMOS_TYPE, "RGMII")

        plain = [pin for pin in plain if pin.name not in self.used]
        command = [pin for pin in plain if pin.bank == TOP_BANKS[0]]
        data = [pin for pin in plain if pin.bank == TOP_BANKS[1]]
        if len(command) < len(SDRAM_COMMAND) or len(data) < len(SDRAM_DATA):
            self.deviate("SDRAM command in bank 0 and data in bank 1",
                         "SDRAM pins taken in column order across both banks")
            command, data = plain[:len(SDRAM_COMMAND)], plain[len(SDRAM_COMMAND):]
        for port, pin in zip(SDRAM_COMMAND, command):
            self.place(port, pin, CMOS_TYPE, "SDRAM command and address")
        for port, pin in zip(SDRAM_DATA, data):
            self.place(port, pin, CMOS_TYPE, "SDRAM data")
        missing = [port for port in SDRAM_COMMAND + SDRAM_DATA
                   if port not in self.assigned]
        if missing:
            raise PlanError(f"no pin left for {', '.join(missing)}")

    # BOTTOM BANKS
    def plan_bottom(self):
        pins = sorted(self.by_bank[4], key=lambda pin: (pin.col, pin.pio))
        self.check(f"bank 4 has {len(BOTTOM)} pins for PHY management, "
                   "PROGRAMN and LEDs", len(pins) >= len(BOTTOM),
                   f"{len(pins)} pins")
        if len(pins) < len(BOTTOM):
            raise PlanError("bank 4 is too small")
        clock_capable = [pin for pin in pins if "PCLK" in pin.function]
        self.check("bank 4 has no clock-capable input", not clock_capable,
                   ", ".join(pin.name for pin in clock_capable))
        for port, pin in zip(BOTTOM, pins):
            self.place(port, pin, CMOS_TYPE, "PHY management, reload and status")

        for port, function in FLASH.items():
            pin = self.by_function.get(function)
            good = pin is not None and pin.bank == 8
            self.check(f"{function} is a bank 8 configuration pin", good,
                       pin.name if pin else "not found")
            if not good:
                raise PlanError(f"no configuration pin {function} for {port}")
            self.place(port, pin, CMOS_TYPE, f"configuration flash, {function}")


def bank_voltage(bank):
    return LVDS_VCCIO if bank in LINK_BANKS else CMOS_VCCIO


def write_lpf(plan, path):
    groups = collections.OrderedDict()
    groups["CLOCKS"] = ["clk50", "rgmii_rxc"] + [f"link_clk[{k}]" for k in range(8)]
    for k in range(8):
        groups[f"LINK {k}"] = [f"link_data[{3 * k + p}]" for p in range(3)]
    groups["TRIGGER AND COMMAND LINES"] = (["trigger_in", "busy_out"]
                                           + [f"fe_command[{i}]" for i in range(4)])
    groups["SDRAM"] = SDRAM_COMMAND + SDRAM_DATA
    groups["RGMII"] = [port for port in RGMII]
    groups["PHY MANAGEMENT, RELOAD AND STATUS"] = BOTTOM
    groups["CONFIGURATION FLASH"] = list(FLASH)

    lines = ["# Generated by scripts/pins/make_pins.py from the Trellis I/O "
             "database. Do not edit.", ""]
    lines.append("# CLOCK NETS")
    for net, mhz in NET_CLOCKS.items():
        lines.append(f'FREQUENCY NET "{net}" {mhz} MHZ;')
    for title, ports in groups.items():
        lines += ["", f"# {title}"]
        for port in ports:
            pin, io_type, _ = plan.assigned[port]
            lines.append(f'LOCATE COMP "{port}" SITE "{pin.name}";')
            attributes = f"IO_TYPE={io_type}"
            if io_type == "LVDS" and port not in ("busy_out",) \
                    and not port.startswith("fe_command"):
                attributes += " DIFFRESISTOR=100"
            lines.append(f'IOBUF PORT "{port}" {attributes};')
            if port in PULL_UP:
                lines[-1] = lines[-1][:-1] + " PULLMODE=UP;"
            if port in PORT_CLOCKS:
                lines.append(f'FREQUENCY PORT "{port}" {PORT_CLOCKS[port]} MHZ;')
    path.write_text("\n".join(lines) + "\n")


def table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" for cell in row[1:]]
    return out + [""]


def write_doc(plan, ports, path):
    lines = [".. Generated by scripts/pins/make_pins.py from the Trellis I/O "
             "database. Do not edit.", "",
             "Pin and bank plan", "=================", "",
             "The link pairs sit on the left and right sides at 2.5 V, where "
             "the device has true LVDS", "outputs on A/B pairs and the eight "
             "dedicated PCLK input pairs of the package. The SDRAM,",
             "the RGMII interface and the 50 MHz oscillator share the two top "
             "banks at 3.3 V. PHY",
             "management, the PROGRAMN drive and the LEDs use bank 4, and the "
             "flash uses the dedicated", "configuration pins of bank 8. Its "
             "clock goes through USRMCLK and has no port.", "",
             "Every LVDS port names the true pin of its pair, and the "
             "complement is implied. Inputs use", "the on-chip 100 ohm "
             "differential termination.", "", "Banks", "-----", ""]
    bank_rows = []
    for bank in sorted(plan.by_bank):
        used = sorted(port for port, (pin, _, _) in plan.assigned.items()
                      if pin.bank == bank)
        pairs = sum(1 for port in used
                    if plan.assigned[port][1] == "LVDS")
        single = len(used) - pairs
        pins_used = 2 * pairs + single
        contents = describe_bank(bank, used)
        bank_rows.append([str(bank), plan.side[bank], bank_voltage(bank),
                          str(len(plan.by_bank[bank])), str(pins_used),
                          contents])
    lines += table(["Bank", "Side", "VCCIO", "Pins", "Used", "Contents"],
                   bank_rows)

    lines += ["Checks", "------", "",
              "The script checks each assumption of the plan against the "
              "database and stops on a", "failure that has no legal "
              "alternative.", ""]
    lines += table(["Check", "Result", "Detail"],
                   [[claim, result, detail or "-"]
                    for claim, result, detail in plan.checks])
    if plan.deviations:
        lines += ["Deviations from the plan:", ""]
        lines += [f"* {claim}: {alternative}."
                  for claim, alternative in plan.deviations]
        lines.append("")
    else:
        lines += ["Every claim of the plan holds, so no pin deviates from it.",
                  ""]

    lines += ["Pins", "----", ""]
    rows = []
    for port in ports:
        pin, io_type, role = plan.assigned[port]
        complement = plan.complement(pin).name if io_type == "LVDS" else "-"
        rows.append([f"``{port}``", ports[port], pin.name, complement,
                     str(pin.bank), io_type, role])
    lines += table(["Port", "Direction", "Pin", "Complement", "Bank",
                    "I/O type", "Use"], rows)
    path.write_text("\n".join(lines))


def describe_bank(bank, used):
    if not used:
        return "unused"
    groups = collections.OrderedDict()
    for port in used:
        base = port.split("[")[0]
        groups[base] = groups.get(base, 0) + 1
    return ", ".join(f"{base} ({count})" if count > 1 else base
                     for base, count in groups.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("iodb", nargs="?", default=DEFAULT_IODB)
    parser.add_argument("--top", default=str(REPO / "rtl/top/tpc_top.sv"))
    parser.add_argument("--lpf", default=str(REPO / "constraints/tpc_top.lpf"))
    parser.add_argument("--doc", default=str(REPO / "doc/pins.rst"))
    args = parser.parse_args()

    try:
        ports = read_ports(args.top)
        plan = Plan(load_pins(args.iodb))
        for bank, links in LINK_BANKS.items():
            plan.plan_lvds_bank(bank, links)
        plan.plan_top()
        plan.plan_bottom()

        unplaced = [port for port in ports if port not in plan.assigned]
        unknown = [port for port in plan.assigned if port not in ports]
        if unplaced:
            raise PlanError(f"ports without a pin: {', '.join(unplaced)}")
        if unknown:
            raise PlanError(f"pins for ports that tpc_top lacks: "
                            f"{', '.join(unknown)}")
        for port in PORT_CLOCKS:
            if ports.get(port) != "input":
                raise PlanError(f"clock {port} is not an input of tpc_top")
        failed = [claim for claim, result, _ in plan.checks if result == "fails"]
        if failed:
            raise PlanError(f"{len(failed)} check(s) failed")
    except PlanError as error:
        print(f"make_pins: ERROR: {error}", file=sys.stderr)
        return 1

    write_lpf(plan, Path(args.lpf))
    write_doc(plan, ports, Path(args.doc))
    print(f"make_pins: {len(ports)} ports placed, {len(plan.checks)} checks, "
          f"{len(plan.deviations)} deviations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
