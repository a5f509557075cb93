#!/usr/bin/env python3
"""Seed of a routed reference run whose shell clocks all meet their targets.

usage: pick_reference.py DIR SEED [SEED ...]

Reads DIR/report_SEED.json of each seed and prints the seed that meets every
clock but the core clock with the largest least margin, or fails when none
does or a report is missing.
"""
import json
import pathlib
import sys

CORE_CLOCK = "core_clk"

if len(sys.argv) < 3:
    sys.exit(__doc__)
folder = pathlib.Path(sys.argv[1])
best = None
for seed in sys.argv[2:]:
    path = folder / f"report_{seed}.json"
    try:
        fmax = json.loads(path.read_text())["fmax"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"pick_reference: FAIL {path}: {error}")
    margins = {}
    for clock, figures in fmax.items():
        name = clock.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
        if name != CORE_CLOCK:
            margins[name] = figures["achieved"] / figures["constraint"] - 1
    if not margins:
        sys.exit(f"pick_reference: FAIL {path} gives no shell clock")
    worst = min(margins, key=margins.get)
    core = next((f["achieved"] for c, f in fmax.items() if CORE_CLOCK in c), 0.0)
    print(f"pick_reference: seed {seed} worst shell clock {worst} {100 * margins[worst]:+.1f}%, "
          f"core {core:.1f} MHz", file=sys.stderr)
    if margins[worst] >= 0 and (best is None or margins[worst] > best[1]):
        best = (seed, margins[worst])
if best is None:
    sys.exit("pick_reference: FAIL no seed meets every shell clock")
print(best[0])
