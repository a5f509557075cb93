#!/usr/bin/env python3
"""Condense nextpnr reports of one image into a short Markdown excerpt."""
import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--image", required=True)
parser.add_argument("--seeds", required=True)
parser.add_argument("--dir", required=True)
parser.add_argument("--lpf", required=True)
parser.add_argument("--place-only", action="store_true", help="the run stopped after placement")
args = parser.parse_args()

folder = pathlib.Path(args.dir)
seeds = args.seeds.split()
lines = [f"# {args.image}: place and route excerpt", ""]
failed = False

# PLACEMENT PER SEED
# flow/pnr.sh writes one status line per seed, and a placement that reached
# its time limit or failed has no placed netlist.
lines += ["| Seed | Placement | Routing |", "|---|---|---|"]
for seed in seeds:
    status_path = folder / f"place_{seed}.status"
    status = status_path.read_text().strip() if status_path.exists() else "FAIL no placement status"
    failed |= not status.startswith("placed")
    route_path = folder / f"route_{seed}.status"
    route = "; ".join(route_path.read_text().splitlines()) if route_path.exists() else "not routed"
    lines.append(f"| {seed} | {status} | {route} |")
lines.append("")


def finish():
    (folder / "summary.md").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if args.place_only:
    finish()

# UTILIZATION (committed seed)
first = seeds[0]
report_path = folder / f"report_{first}.json"
if not report_path.exists():
    lines.append(f"- seed {first}: no report, {report_path} missing")
    failed = True
    finish()
report = json.loads(report_path.read_text())
lines += ["| Resource | Used | Available | Share |", "|---|---|---|---|"]
for bel in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B",
            "EHXPLLL", "IOLOGIC", "TRELLIS_IO", "DCCA"):
    if bel in report.get("utilization", {}):
        used = report["utilization"][bel]["used"]
        available = report["utilization"][bel]["available"]
        lines.append(f"| {bel} | {used} | {available} | {100 * used / available:.0f}% |")
lines.append("")

# CLOCK TARGETS FROM THE LPF
# nextpnr names a clock after its global net, "$glbnet$core_clk" or
# "$glbnet$link_clk[0]$TRELLIS_IO_IN" for a clock pin.
def clock_name(net):
    return net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


periods = {}
for match in re.finditer(r'FREQUENCY\s+(?:NET|PORT)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ', pathlib.Path(args.lpf).read_text()):
    periods[match.group(1)] = 1000.0 / float(match.group(2))
if not periods:
    sys.exit(f"summarize: no FREQUENCY line in {args.lpf}")

# FMAX PER CLOCK AND SEED
lines += ["| Clock | Target MHz | " + " | ".join(f"seed {s}" for s in seeds) + " |",
          "|---|---|" + "---|" * len(seeds)]
table = {}
for seed in seeds:
    path = folder / f"report_{seed}.json"
    if not path.exists():
        failed = True
        continue
    for clock, figures in json.loads(path.read_text()).get("fmax", {}).items():
        table.setdefault(clock_name(clock), {"target": figures["constraint"]})[seed] = figures["achieved"]
for clock in sorted(table):
    target = table[clock]["target"]
    cells = []
    for seed in seeds:
        achieved = table[clock].get(seed)
        if achieved is None:
            cells.append("no report")
            failed = True
        else:
            cells.append(f"{achieved:.1f}" + ("" if achieved >= target else " FAIL"))
            failed |= achieved < target
    lines.append(f"| {clock} | {target:.1f} | " + " | ".join(cells) + " |")
lines.append("")

# CLOCK CROSSINGS
# A routed delay between two clocks must stay within the smaller of their
# periods, except where doc/clocks.rst sets another bound: memory_clk and
# capture_clk come from one PLL with a fixed phase, and the register crossing
# holds its address, data and reply for two destination clocks. nextpnr gives
# only the largest delay of each pair, so one bound covers every path of it.
# Paths to or from a pin have no bound here and are listed as such.
BOUNDS = {
    ("posedge memory_clk", "posedge capture_clk"): 8.96,
    ("posedge capture_clk", "negedge memory_clk"): 6.04,
    ("posedge control_clk", "posedge core_clk"): 2 * 1000.0 / 75,
    ("posedge core_clk", "posedge control_clk"): 2 * 1000.0 / 50,
}
DELAY = re.compile(r"Max delay (<async>|(?:pos|neg)edge \S+?)\s+->\s+(<async>|(?:pos|neg)edge \S+?)\s*:\s*([0-9.]+) ns$")
crossing_lines = []
for seed in seeds:
    log = folder / f"pnr_{seed}.log"
    if not log.exists():
        continue
    # nextpnr reports after placement and again after routing; the last one counts
    routed_text = log.read_text(errors="replace").split("Routing complete.")[-1]
    for line in routed_text.splitlines():
        if "Max delay" not in line:
            continue
        match = DELAY.search(line.strip())
        if not match:
            crossing_lines.append(f"| {seed} | unparsed line: {line.strip()} | | | FAIL |")
            failed = True
            continue
        source, target = (clock_name(name) for name in match.group(1, 2))
        delay = float(match.group(3))
        if "<async>" in (source, target):
            crossing_lines.append(f"| {seed} | {source} | {target} | {delay:.2f} | none, pin or asynchronous path |")
            continue
        source_clock, target_clock = source.split()[1], target.split()[1]
        if source_clock not in periods or target_clock not in periods:
            crossing_lines.append(f"| {seed} | {source} | {target} | {delay:.2f} | unknown clock, FAIL |")
            failed = True
            continue
        bound = BOUNDS.get((source, target), min(periods[source_clock], periods[target_clock]))
        verdict = "ok" if delay <= bound else "FAIL"
        failed |= delay > bound
        crossing_lines.append(f"| {seed} | {source} | {target} | {delay:.2f} | {bound:.2f} {verdict} |")
if crossing_lines:
    lines += ["| Seed | From | To | Routed ns | Bound ns |", "|---|---|---|---|---|"] + crossing_lines + [""]
else:
    lines.append("- no cross-clock delay lines found in the logs")
    failed = True

# CROSSINGS PER PATH
# flow/crossing_paths.py checks every routed path between clocks against the
# crossing list; its last line gives the verdict.
for seed in seeds:
    log = folder / f"crossings_{seed}.log"
    verdict = log.read_text(errors="replace").strip().splitlines()[-1:] if log.exists() else []
    if verdict == ["crossing_paths: PASS"]:
        lines.append(f"- seed {seed}: every routed crossing path listed and within its bound (crossings_{seed}.md)")
    else:
        lines.append(f"- seed {seed}: crossing check {verdict[0] if verdict else 'missing'} (crossings_{seed}.md)")
        failed = True
lines.append("")

# HOLD AND ERRORS FROM THE LOGS
# nextpnr analyses hold after routing and prints a count only when it is not
# zero, so a log without the routed timing report is a failure, not a pass.
for seed in seeds:
    log = folder / f"pnr_{seed}.log"
    if not log.exists():
        lines.append(f"- seed {seed}: no log")
        failed = True
        continue
    text = log.read_text(errors="replace")
    if "Routing complete." not in text or "Program finished normally." not in text:
        lines.append(f"- seed {seed}: routing or the routed timing report missing from the log")
        failed = True
        continue
    routed_text = text.split("Routing complete.")[-1]
    hold = sum(int(count) for count in re.findall(r"(\d+) Hold/min time violations", routed_text))
    errors = [line for line in routed_text.splitlines() if line.startswith("ERROR")]
    failed |= hold > 0
    lines.append(f"- seed {seed}: {hold} hold violations after routing, {len(errors)} error lines")
lines.append("")

# PLACEMENT PICTURE
png = folder / f"placement_{args.image}.png"
if png.exists():
    lines.append(f"Placement picture: placement_{args.image}.png (seed {first})")
else:
    lines.append("- no placement picture")
    failed = True

finish()
