#!/usr/bin/env python3
"""Planted faults: draw them into tests/mutants.tsv, or run each and require it caught.

  flow/mutate.py draw COUNT [--seed N] [--constraints] [--clocks]
  flow/mutate.py run [--jobs N] [--rows ID...]

The table is appended to, never rewritten: a row leaves it only by hand, when
its file no longer builds or its line is gone.
"""
import argparse
import concurrent.futures
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.tsv"
WORK = ROOT / "build" / "mutants"

# OPERATORS
# Each is (name, pattern, replacement); the first match on the line is changed.
RTL_OPERATORS = [
    ("equal-to-unequal", r"(?<![=!<>])==(?!=)", "!="),
    ("unequal-to-equal", r"!=(?!=)", "=="),
    ("and-to-or", r"&&", "||"),
    ("or-to-and", r"\|\|", "&&"),
    ("less-to-less-equal", r"(?<![<=])\s<\s(?![<=])", " <= "),
    ("greater-to-greater-equal", r"(?<![>=-])\s>\s(?![>=])", " >= "),
    ("greater-equal-to-greater", r"\s>=\s", " > "),
    ("plus-one-to-plus-two", r"\+\s*1'b1\b|\+\s*1\b(?!')", "+ 2"),
    ("minus-one-to-minus-two", r"-\s*1'b1\b|-\s*1\b(?!')", "- 2"),
    ("drop-negation", r"!(?=[A-Za-z_(])", ""),
]
HALVE_FREQUENCY = ("halve-frequency", r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHZ',
                   lambda m: f'FREQUENCY {m.group(1)} "{m.group(2)}" {float(m.group(3)) / 2:g} MHZ')
LPF_OPERATORS = [
    HALVE_FREQUENCY,
    ("lvds-to-lvcmos25", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    ("lvcmos33-to-lvcmos25", r"IO_TYPE=LVCMOS33\b", "IO_TYPE=LVCMOS25"),
]
PLL_OPERATORS = [
    ("divider-plus-one", r"\.(CLK\w+_DIV)\((\d+)\)",
     lambda m: f".{m.group(1)}({int(m.group(2)) + 1})"),
]
CLOCK_FAULTS = [("constraints/tpc_top.lpf", [HALVE_FREQUENCY]),
                ("rtl/top/clock_generator.sv", PLL_OPERATORS)]

# CHECK PER FILE
CHECKS = [
    ("constraints/", "python3 scripts/pins/test_make_pins.py"),
    ("rtl/top/clock_generator.sv", "python3 scripts/pins/test_make_pins.py"),
    ("rtl/link/", "tb/link/run.sh"),
    ("rtl/finder/", "tb/finder/run.sh basic_clusters pad_split_400_50_120"),
    ("rtl/core/", "tb/core/run.sh basic_clusters"),
    ("rtl/builder/", "tb/builder/run.sh"),
    ("rtl/sdram/", "tb/sdram/run.sh"),
    ("rtl/eth/", "tb/eth/run.sh"),
    ("rtl/control/flash_controller.sv", "tb/control/run_flash.sh"),
    ("rtl/control/", "tb/control/run.sh"),
    ("rtl/top/", "tb/top/run.sh basic_clusters"),
    ("rtl/common/", "tb/link/run.sh"),
]


def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    sys.exit(f"mutate: no check for {path}")


def code_part(line):
    return line.split("//", 1)[0]


def candidates(path, operators):
    lines = (ROOT / path).read_text().splitlines()
    found = []
    for number, line in enumerate(lines, start=1):
        code = code_part(line)
        if not code.strip() or code.lstrip().startswith(
                ("`", "import", "module", "localparam", "parameter", "logic", "input", "output",
                 "wire", "for (genvar", "typedef")):
            continue
        for name, pattern, replacement in operators:
            match = re.search(pattern, code)
            if match:
                new = code[:match.start()] + (replacement(match) if callable(replacement)
                                              else replacement) + code[match.end():]
                found.append((number, name, line, new + line[len(code):]))
    return found


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for text in TABLE.read_text().splitlines()[1:]:
        fields = text.split("\t")
        if len(fields) != 6:
            sys.exit(f"mutate: malformed row in {TABLE}: {text!r}")
        rows.append(fields)
    return rows


def draw(count, seed, constraints, clocks):
    rows = read_table()
    taken = {(row[1], row[2]) for row in rows}
    generator = random.Random(seed)
    rtl = sorted(str(p.relative_to(ROOT)) for p in ROOT.glob("rtl/*/*.sv")
                 if not p.name.endswith("_pkg.sv"))
    pool = [("constraints/tpc_top.lpf", LPF_OPERATORS)] if constraints else []
    pool += CLOCK_FAULTS[::-1] if clocks else []
    added = []
    while len(added) < count:
        path, operators = pool.pop() if pool else (generator.choice(rtl), RTL_OPERATORS)
        choices = [c for c in candidates(path, operators) if (path, str(c[0])) not in taken]
        if not choices:
            continue
        number, name, old, new = generator.choice(choices)
        row = [str(len(rows) + len(added) + 1), path, str(number), name, old.strip(), new.strip()]
        taken.add((path, str(number)))
        added.append(row)
    with TABLE.open("a") as table:
        if not rows and table.tell() == 0:
            table.write("id\tfile\tline\toperator\toriginal\tfault\n")
        for row in added:
            table.write("\t".join(row) + "\n")
    for row in added:
        print("drawn:", " | ".join(row))


def run_one(row):
    index, path, number, name, original, fault = row
    work = WORK / index
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    # A checkout gives its committed tree; an exported tree is copied as it is.
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", "HEAD"], capture_output=True)
    if archive.returncode == 0:
        subprocess.run(["tar", "-x", "-C", str(work)], input=archive.stdout, check=True)
    else:
        shutil.copytree(ROOT, work, dirs_exist_ok=True, symlinks=True,
                        ignore=shutil.ignore_patterns("build", ".git"))
    target = work / path
    lines = target.read_text().splitlines(keepends=True)
    matches = [i for i, text in enumerate(lines) if text.strip() == original]
    if not matches:
        return index, "gone", f"{path} no longer has the line {original!r}"
    line = min(matches, key=lambda i: abs(i - (int(number) - 1)))
    indent = lines[line][:len(lines[line]) - len(lines[line].lstrip())]
    lines[line] = indent + fault + "\n"
    target.write_text("".join(lines))
    command = check_for(path)
    # A check that times out or cannot start has decided nothing, so the fault
    # counts as neither caught nor survived, and the run fails.
    try:
        result = subprocess.run(command, shell=True, cwd=work, capture_output=True, text=True,
                                timeout=int(os.environ.get("MUTATE_TIMEOUT", "1200")))
    except subprocess.TimeoutExpired:
        return index, "UNDECIDED", f"{command}: timed out"
    (work / "check.log").write_text(result.stdout + result.stderr)
    if result.returncode in (126, 127):
        return index, "UNDECIDED", f"{command}: could not run (exit {result.returncode}), log {work / 'check.log'}"
    if result.returncode != 0:
        return index, "caught", f"{command}: exit {result.returncode}"
    return index, "SURVIVED", f"{command} passed, log {work / 'check.log'}"


def run(jobs, only):
    rows = read_table()
    if len(rows) < 3:
        sys.exit("mutate: fewer than three planted faults in the table")
    if not any(row[1].startswith("constraints/") for row in rows):
        sys.exit("mutate: no planted fault in the constraints")
    clock_operators = {operator[0] for _, operators in CLOCK_FAULTS for operator in operators}
    if not any(row[3] in clock_operators for row in rows):
        sys.exit("mutate: no planted clock fault")
    chosen = [row for row in rows if not only or row[0] in only]
    missing = set(only or []) - {row[0] for row in chosen}
    if missing:
        sys.exit(f"mutate: no row {', '.join(sorted(missing))} in {TABLE}")
    failed = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for index, status, note in pool.map(run_one, chosen):
            row = rows[int(index) - 1]
            print(f"{status:8s} {index}: {row[1]}:{row[2]} {row[3]} ({note})")
            failed |= status in ("SURVIVED", "gone", "UNDECIDED")
    sys.exit(1 if failed else 0)


parser = argparse.ArgumentParser()
sub = parser.add_subparsers(dest="verb", required=True)
draw_parser = sub.add_parser("draw")
draw_parser.add_argument("count", type=int)
draw_parser.add_argument("--seed", type=int, default=1)
draw_parser.add_argument("--constraints", action="store_true")
draw_parser.add_argument("--clocks", action="store_true",
                         help="one fault in a clock constraint and one in a PLL divider")
run_parser = sub.add_parser("run")
run_parser.add_argument("--jobs", type=int, default=4)
run_parser.add_argument("--rows", nargs="+", metavar="ID")
args = parser.parse_args()
if args.verb == "draw":
    draw(args.count, args.seed, args.constraints, args.clocks)
else:
    run(args.jobs, args.rows)
