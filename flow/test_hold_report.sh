#!/usr/bin/env bash
# nextpnr-ecp5 must print a hold violation where one exists, or the absence of
# one in the images' logs means nothing. A shift register clocked on fabric
# routing (--no-promote-globals) has clock skew larger than its shortest data
# arcs on seed 3; on a global clock it has none.
set -uo pipefail
out=${BUILD:-build}/flow-tests/hold
mkdir -p "$out"
case_dir=tests/cases/hold
device=(--85k --package CABGA554 --speed 7 --seed 3)
status=0

yosys -q -p "read_verilog $case_dir/shift_register.v; synth_ecp5 -top shift_register -json $out/shift_register.json" || exit 1

count() {
  grep -Eo "[0-9]+ Hold/min time violations" "$1" | awk '{ total += $1 } END { if (NR) print total }'
}

nextpnr-ecp5 "${device[@]}" --json "$out/shift_register.json" --lpf "$case_dir/shift_register.lpf" \
  --no-promote-globals --log "$out/fabric_clock.log" --quiet > /dev/null 2>&1
fabric=$(count "$out/fabric_clock.log")
if [ -n "$fabric" ] && [ "$fabric" -gt 0 ]; then
  echo "hold report, fabric clock: $fabric hold violations printed, as expected"
else
  echo "hold report, fabric clock: no hold violation printed, expected some"; status=1
fi

nextpnr-ecp5 "${device[@]}" --json "$out/shift_register.json" --lpf "$case_dir/shift_register.lpf" \
  --log "$out/global_clock.log" --quiet > /dev/null 2>&1 || { echo "hold report, global clock: nextpnr failed"; status=1; }
if grep -q "Max frequency for clock" "$out/global_clock.log" && [ -z "$(count "$out/global_clock.log")" ]; then
  echo "hold report, global clock: no hold violation, as expected"
else
  echo "hold report, global clock: unexpected hold violation or no timing report"; status=1
fi
exit $status
