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
