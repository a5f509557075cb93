#!/usr/bin/env bash
# usage: tb/xcheck/plant.sh VARIANT [REGISTER]
# Removes the asynchronous reset of one register (default control.run_enable,
# which sets busy and a status LED) from a copy of the converted netlist and
# runs the four-state check on it. Exits non-zero unless the check fails.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

case ${1:-} in
  0|physics) variant=0 ;;
  1|calibration) variant=1 ;;
  *) echo "FAIL: usage: tb/xcheck/plant.sh VARIANT [REGISTER]"; exit 1 ;;
esac
register=${2:-control.run_enable}

out=$root/build/xcheck/v$variant
netlist=$out/tpc_top_proc.v
[ -s "$netlist" ] || { echo "FAIL: no converted netlist $netlist, run tb/xcheck/run.sh $variant first"; exit 1; }
planted=$out/planted.v

python3 - "$netlist" "$planted" "$register" <<'EOF'
import re, sys
source, target, register = sys.argv[1:]
text = open(source).read()
name = re.escape("\\" + register + " ")
pattern = re.compile(
    r"always @\((posedge [^,]+), (?:neg|pos)edge [^)]+\)\n"
    r"\s+if \(!?[^)]+\) " + name + r" <= [^;]+;\n"
    r"\s+else (" + name + r" <= [^;]+;)\n")
text, count = pattern.subn(lambda m: "always @(" + m.group(1) + ")\n    " + m.group(2) + "\n", text)
if count != 1:
    sys.exit("FAIL: %d reset branches of %s found, expected one" % (count, register))
open(target, "w").write(text)
print("reset of %s removed in %s" % (register, target))
EOF

status=0
XCHECK_NETLIST=$planted "$root/tb/xcheck/run.sh" "$variant" || status=$?
if [ $status = 0 ]; then
  echo "FAIL: the four-state check passed with the reset of $register removed"
  exit 1
fi
echo "PASS: the four-state check caught the missing reset of $register"
