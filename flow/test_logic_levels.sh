#!/usr/bin/env bash
set -euo pipefail
out=build/flow-tests/logic_levels
mkdir -p "$out"
yosys -q -p "read_verilog -sv tests/cases/logic_levels/levels.sv; synth_ecp5 -nowidelut -top levels -json $out/levels.json"

report=$(python3 flow/logic_levels.py --top levels "$out/levels.json")
echo "$report" | grep -v '^ '
deepest() { echo "$report" | sed -n "s/^$1: .* deepest \([0-9]*\),.*/\1/p"; }
wide=$(deepest clk_wide); narrow=$(deepest clk_narrow)

status=0
if [ -n "$wide" ] && [ "$wide" -ge 5 ] && [ -n "$narrow" ] && [ "$narrow" -le 2 ] && [ "$narrow" -ge 1 ]; then
  echo "logic_levels depths: clk_wide $wide, clk_narrow $narrow as expected"
else
  echo "FAIL logic_levels depths: clk_wide '$wide' (at least 5), clk_narrow '$narrow' (1 or 2)"; status=1
fi
if python3 flow/logic_levels.py --top levels --budget "clk_wide=$wide" --budget "clk_narrow=$narrow" "$out/levels.json" > /dev/null; then
  echo "logic_levels budgets at the depths: pass as expected"
else
  echo "FAIL logic_levels budgets at the depths did not pass"; status=1
fi
if python3 flow/logic_levels.py --top levels --budget "clk_wide=$((wide - 1))" "$out/levels.json" > /dev/null; then
  echo "FAIL logic_levels budget one below the depth passed"; status=1
else
  echo "logic_levels budget one below the depth: caught as expected"
fi
if python3 flow/logic_levels.py --top levels --budget "clk_missing=9" "$out/levels.json" > /dev/null; then
  echo "FAIL logic_levels budget on a missing clock passed"; status=1
else
  echo "logic_levels budget on a missing clock: caught as expected"
fi
exit $status
