#!/usr/bin/env python3
"""Checks that the committed pin plan is current and that bad inputs are refused."""

import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
SCRIPT = REPO / "scripts/pins/make_pins.py"
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
TOP = REPO / "rtl/top/tpc_top.sv"
PLLS = REPO / "rtl/top/clock_generator.sv"
# EHXPLLL VCO range, ECP5 and ECP5-5G Family Data Sheet, "sysCLOCK PLL Timing"
VCO_MHZ = (400, 800)


def run(work, *arguments, top=TOP):
    lpf = work / "tpc_top.lpf"
    doc = work / "pins.rst"
    for path in (lpf, doc):
        path.unlink(missing_ok=True)
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments),
                             "--top", str(top), "--lpf", str(lpf), "--doc", str(doc)],
                            capture_output=True, text=True)
    return result, lpf, doc


def edited_iodb(work, name, edit):
    database = json.loads(IODB.read_text())
    edit(database)
    path = work / name
    path.write_text(json.dumps(database))
    return path


def drop_function(function):
    def edit(database):
        for entry in database["pio_metadata"]:
            if entry.get("function") == function:
                entry["function"] = ""
    return edit


def drop_top_columns(database):
    pins = database["packages"]["CABGA554"]
    for name in [name for name, place in pins.items()
                 if place["row"] == 0 and place["col"] > 100]:
        del pins[name]


def pll_outputs(text):
    """Output net and frequency of every EHXPLLL output, from its attributes and dividers."""
    outputs = {}
    problems = []
    for attributes, body in re.findall(r"((?:\(\*[^*]*\*\)\s*)+)EHXPLLL\s*#\((.*?)\);", text, re.S):
        given = dict(re.findall(r'FREQUENCY_PIN_(\w+) = "([0-9.]+)"', attributes))
        params = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        divider = {name[:-4]: int(value) for name, value in params.items()
                   if re.fullmatch(r"CLK\w+_DIV", name)}
        feedback = params.get("FEEDBK_PATH", '"CLKOP"').strip('"')
        vco = float(given["CLKI"]) / divider["CLKI"] * divider["CLKFB"] * divider[feedback]
        if not VCO_MHZ[0] <= vco <= VCO_MHZ[1]:
            problems.append(f"VCO {vco:g} MHz outside {VCO_MHZ}")
        for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            net = params.get(output, "").strip()
            if not net:
                continue
            mhz = vco / divider[output]
            outputs[net] = mhz
            if output not in given or abs(float(given[output]) - mhz) > 1e-6:
                problems.append(f"{net}: dividers give {mhz:g} MHz, attribute {given.get(output)}")
    return outputs, problems


def clock_problems(plls_text, lpf_text):
    outputs, problems = pll_outputs(plls_text)
    nets = {net: float(mhz) for net, mhz in
            re.findall(r'FREQUENCY NET "([^"]+)" ([0-9.]+) MHZ;', lpf_text)}
    if not outputs or set(outputs) != set(nets):
        problems.append(f"PLL outputs {sorted(outputs)} against clock nets {sorted(nets)}")
    for net in set(outputs) & set(nets):
        if abs(outputs[net] - nets[net]) > 1e-6:
            problems.append(f"{net}: PLL gives {outputs[net]:g} MHz, constraint {nets[net]:g} MHz")
    return problems


def main():
    failures = []

    def expect(condition, message):
        print(("ok   " if condition else "FAIL ") + message)
        if not condition:
            failures.append(message)

    if not IODB.is_file():
        print(f"FAIL I/O database {IODB} missing")
        return 1

    with tempfile.TemporaryDirectory() as folder:
        work = Path(folder)

        # COMMITTED FILES ARE CURRENT
        result, lpf, doc = run(work, IODB)
        expect(result.returncode == 0, "the plan builds from the database")
        if result.returncode == 0:
            expect(lpf.read_text() == (REPO / "constraints/tpc_top.lpf").read_text(),
                   "constraints/tpc_top.lpf matches the generator")
            expect(doc.read_text() == (REPO / "doc/pins.rst").read_text(),
                   "doc/pins.rst matches the generator")
            ports = set(re.findall(r'LOCATE COMP "([^"]+)"', lpf.read_text()))
            types = set(re.findall(r'IOBUF PORT "([^"]+)"', lpf.read_text()))
            expect(len(ports) == 118 and ports == types,
                   f"every port has a site and an I/O type ({len(ports)} ports)")

        # CLOCK NETS AGREE WITH THE PLL SETTINGS
        lpf_text = (REPO / "constraints/tpc_top.lpf").read_text()
        problems = clock_problems(PLLS.read_text(), lpf_text)
        expect(not problems, "every PLL output clock matches its dividers, attribute and constraint"
               + "".join(f"\n     {problem}" for problem in problems))
        bad = PLLS.read_text().replace(".CLKOS_DIV(6)", ".CLKOS_DIV(7)", 1)
        expect(bad != PLLS.read_text() and clock_problems(bad, lpf_text),
               "a changed PLL divider is refused")
        expect(clock_problems(PLLS.read_text(), lpf_text.replace('"core_clk" 75', '"core_clk" 37.5')),
               "a changed clock constraint is refused")

        # A PORT WITHOUT A PIN
        top = work / "tpc_top.sv"
        top.write_text(TOP.read_text().replace(
            "output logic [3:0]  led\n",
            "output logic [3:0]  led,\n  output logic        spare_out\n"))
        result, lpf, _ = run(work, IODB, top=top)
        expect(result.returncode != 0 and "spare_out" in result.stderr and not lpf.exists(),
               "a port without a pin is refused")

        # AN UNPARSED PORT LINE
        top.write_text(TOP.read_text().replace(
            "input  logic        flash_miso,", "input  flash_miso_t flash_miso,"))
        result, _, _ = run(work, IODB, top=top)
        expect(result.returncode != 0 and "unparsed port line" in result.stderr,
               "an unparsed port line is refused")

        # A MISSING DATABASE
        result, _, _ = run(work, work / "absent.json")
        expect(result.returncode != 0 and "cannot read" in result.stderr,
               "a missing database is refused")

        # A MISSING LINK CLOCK PIN
        result, lpf, doc = run(work, edited_iodb(work, "no_pclk.json", drop_function("PCLKT7_0")))
        expect(result.returncode == 0 and "DEVIATION" in result.stderr
               and "Deviations from the plan" in doc.read_text(),
               "a missing PCLK pin takes the nearest clock pin and says so")

        # TOO FEW TOP PINS
        result, lpf, _ = run(work, edited_iodb(work, "small_top.json", drop_top_columns))
        expect(result.returncode != 0 and "FAILED CHECK" in result.stderr and not lpf.exists(),
               "top banks too small for SDRAM and RGMII are refused")

    print("PASS test_make_pins" if not failures else f"FAILED test_make_pins: {len(failures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
