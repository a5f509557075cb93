#!/usr/bin/env bash
# usage: tb/models/run_model_test.sh TOP "SOURCES" PATTERN...   runs the clean case (+fault=0), then
# one planted fault per PATTERN (+fault=1 onwards), which must fail with an ERROR line matching it
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
top=$1
sources=$(for file in $2; do echo "$root/tb/models/$file"; done)
shift 2
expected=("" "$@")
out=${BUILD:-$root/build}/tb/$top
mkdir -p "$out"
export TMPDIR=/tmp
status=0

iverilog -g2012 -o "$out/icarus" $sources || exit 1
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
  -Mdir "$out/verilator" -o "$top" $sources > "$out/verilator.log" 2>&1 || { cat "$out/verilator.log"; exit 1; }

for fault in $(seq 0 $#); do
  for simulator in icarus verilator; do
    log=$out/$simulator.$fault.log
    if [ $simulator = icarus ]; then
      vvp -n "$out/icarus" +fault=$fault > "$log" 2>&1
    else
      "$out/verilator/$top" +fault=$fault > "$log" 2>&1
    fi
    result=$?
    passed=$(grep -c '^PASS' "$log")
    if [ $fault = 0 ] && { [ $result != 0 ] || [ "$passed" != 1 ]; }; then
      echo "FAIL $simulator: clean run did not pass"; status=1
    elif [ $fault != 0 ] && { [ $result = 0 ] || [ "$passed" != 0 ] ||
                              ! grep -q "ERROR.*${expected[$fault]}" "$log"; }; then
      echo "FAIL $simulator: planted fault $fault was not caught as '${expected[$fault]}'"; status=1
    else
      echo "ok   $simulator fault $fault: $(grep -m1 -E "PASS|ERROR.*${expected[$fault]}" "$log")"
    fi
  done
done
exit $status
