#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tb/sdram_model
mkdir -p "$out"
export TMPDIR=/tmp
sources="$root/tb/models/sdram_model.sv $root/tb/models/sdram_model_test.sv"
status=0

iverilog -g2012 -o "$out/icarus" $sources || exit 1
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sdram_model_test \
  -Mdir "$out/verilator" -o sdram_model_test $sources > "$out/verilator.log" 2>&1 || { cat "$out/verilator.log"; exit 1; }

for fault in 0 1 2 3 4 5; do
  for simulator in icarus verilator; do
    if [ $simulator = icarus ]; then
      vvp -n "$out/icarus" +fault=$fault > "$out/$simulator.$fault.log" 2>&1
    else
      "$out/verilator/sdram_model_test" +fault=$fault > "$out/$simulator.$fault.log" 2>&1
    fi
    result=$?
    passed=$(grep -c '^PASS' "$out/$simulator.$fault.log")
    if [ $fault = 0 ] && { [ $result != 0 ] || [ "$passed" != 1 ]; }; then
      echo "FAIL $simulator: clean run did not pass"; status=1
    elif [ $fault != 0 ] && { [ $result = 0 ] || [ "$passed" != 0 ]; }; then
      echo "FAIL $simulator: planted fault $fault was not caught"; status=1
    else
      echo "ok   $simulator fault $fault: $(grep -m1 -E 'ERROR|PASS' "$out/$simulator.$fault.log")"
    fi
  done
done
exit $status
