#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/tb/mdio_model
mkdir -p "$out"
export TMPDIR=/tmp
sources="$root/tb/models/mdio_phy.sv $root/tb/models/mdio_phy_test.sv"
status=0

iverilog -g2012 -o "$out/icarus" $sources || exit 1
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module mdio_phy_test \
  -Mdir "$out/verilator" -o mdio_phy_test $sources > "$out/verilator.log" 2>&1 || { cat "$out/verilator.log"; exit 1; }

# A planted fault must fail the run through the model's own check
for fault in 0 1 2 3 4 5 6 7; do
  for simulator in icarus verilator; do
    if [ $simulator = icarus ]; then
      vvp -n "$out/icarus" +fault=$fault > "$out/$simulator.$fault.log" 2>&1
    else
      "$out/verilator/mdio_phy_test" +fault=$fault > "$out/$simulator.$fault.log" 2>&1
    fi
    result=$?
    passed=$(grep -c '^PASS' "$out/$simulator.$fault.log")
    caught=$(grep -c 'MDIO PHY ERROR' "$out/$simulator.$fault.log")
    if [ $fault = 0 ] && { [ $result != 0 ] || [ "$passed" != 1 ] || [ "$caught" != 0 ]; }; then
      echo "FAIL $simulator: clean run did not pass"; status=1
    elif [ $fault != 0 ] && { [ $result = 0 ] || [ "$passed" != 0 ] || [ "$caught" = 0 ]; }; then
      echo "FAIL $simulator: planted fault $fault was not caught by the model"; status=1
    else
      echo "ok   $simulator fault $fault: $(grep -m1 -E 'MDIO PHY ERROR|PASS' "$out/$simulator.$fault.log")"
    fi
  done
done
exit $status
