#!/usr/bin/env bash
set -euo pipefail
cases=tests/cases/carry_ends
out=build/flow-tests/carry_ends
mkdir -p "$out"
models=$(yosys-config --datdir)/ecp5

yosys -q -p "read_verilog -sv $cases/adders.sv; synth_ecp5 -nowidelut -top adders; select adders; write_json -selected $out/before.json"
summary=$(python3 flow/carry_ends.py "$out/before.json" "$out/after.json")
echo "$summary"
python3 flow/carry_ends.py --count "$out/after.json"

# A planted fault inverts one entry of every rewritten head's carry table.
python3 - "$out/after.json" "$out/planted.json" <<'PY'
import json, sys
netlist = json.load(open(sys.argv[1]))
module = netlist["modules"]["adders"]
for cell in module["cells"].values():
    if cell["type"] == "CCU2C" and cell["connections"]["CIN"] == ["x"]:
        cell["parameters"]["INIT0"] = format(int(cell["parameters"]["INIT0"], 2) ^ 2, "016b")
json.dump(netlist, open(sys.argv[2], "w"))
PY

# The compare bench instantiates adders_before and adders_after
to_verilog() {
  yosys -q -p "read_json $out/$1.json; rename adders adders_$2; write_verilog -noattr $out/$1.v"
  sed -i -E 's/\.(COUT|S0)\(1'"'"'hx\)/.\1()/' "$out/$1.v"
}
to_verilog before before
to_verilog after after
to_verilog planted after

differences() {
  iverilog -g2012 -I"$models" -o "$out/compare_$1" $cases/compare.sv "$out/before.v" "$out/$1.v" \
    "$models/common_sim.vh" "$models/ccu2c_sim.vh"
  vvp -n "$out/compare_$1" | sed -n 's/^differences //p'
}

status=0
rewritten=$(differences after)
planted=$(differences planted)
if [ "$rewritten" = 0 ]; then echo "carry_ends rewritten netlist: no difference in 20000 inputs"; else
  echo "FAIL carry_ends rewritten netlist differs on '$rewritten' inputs"; status=1; fi
if [ -n "$planted" ] && [ "$planted" -gt 0 ]; then echo "carry_ends planted carry table: $planted differences, caught as expected"; else
  echo "FAIL carry_ends missed the planted carry table ('$planted')"; status=1; fi

# The packer must need fewer logic cells after the rewrite
for side in before after; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only --json "$out/$side.json" \
    --log "$out/pack_$side.log" --quiet
done
cells_before=$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' "$out/pack_before.log")
cells_after=$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' "$out/pack_after.log")
if [ -n "$cells_before" ] && [ -n "$cells_after" ] && [ "$cells_after" -lt "$cells_before" ]; then
  echo "carry_ends packed logic cells $cells_before before, $cells_after after"
else
  echo "FAIL carry_ends packed logic cells '$cells_before' before, '$cells_after' after"; status=1
fi
exit $status
