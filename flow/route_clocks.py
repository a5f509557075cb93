# nextpnr-ecp5 --pre-route script: the LPF clock constraints again, for a
# routing run that starts from a placed netlist. Packing has renamed the clock
# nets by then, so each LPF name is looked up under its packed names.
import os
import re

lpf = os.environ["PNR_LPF"]
found = 0
for line in open(lpf):
    match = re.match(r'\s*FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ', line, re.IGNORECASE)
    if not match:
        continue
    name, mhz = match.group(2), float(match.group(3))
    for candidate in ("$glbnet$" + name, "$glbnet$" + name + "$TRELLIS_IO_IN", name + "$TRELLIS_IO_IN", name):
        if candidate in ctx.nets:
            ctx.addClock(candidate, mhz)
            found += 1
            break
    else:
        raise SystemExit("route_clocks: no net for clock %s" % name)
if found == 0:
    raise SystemExit("route_clocks: no FREQUENCY line in " + lpf)
