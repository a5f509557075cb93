#!/usr/bin/env bash
# Out-of-context synthesis and place-and-route of one unit on the LFE5U-85F.
# usage: flow/ooc.sh TOP FREQ_MHZ "SEEDS" OUTDIR FILE...
set -euo pipefail
top=$1; freq=$2; seeds=$3; out=$4; shift 4
mkdir -p "$out"
export TMPDIR=/tmp

# SYNTHESIS
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
block_ram=$out/DP16KD_ports.v
awk '/^module DP16KD\(/,/^endmodule/' "$(yosys-config --datdir)/ecp5/cells_sim.v" |
  sed -E '/parameter ([A-Z0-9]+)MUX = "\1";/d' > "$block_ram"
grep -q '^endmodule' "$block_ram" || { echo "FAIL: no DP16KD in cells_sim.v"; exit 1; }

# SYNTH_LUT_DEPTH=1 maps the LUTs for the depth of each register input, as in flow/synth.sh
synth="synth_ecp5 -nowidelut -top $top -json $out/$top.json"
if [ "${SYNTH_LUT_DEPTH:-0}" = 1 ]; then
  synth="synth_ecp5 -nowidelut -top $top -run :map_luts
    $(cat "$(dirname "$0")/lut_depth.ys")
    synth_ecp5 -nowidelut -top $top -run map_cells: -json $out/$top.json"
fi
yosys -q -l "$out/yosys.log" -p "read_slang --empty-blackboxes --blackboxed-module DP16KD --top $top $cells $block_ram $*; $synth; tee -o $out/stat.txt stat"

# An empty or cut-down flow/lut_depth.ys leaves generic gates behind
if [ "${SYNTH_LUT_DEPTH:-0}" = 1 ] && grep -q ' \$_' "$out/stat.txt"; then
  echo "FAIL: generic gates left after flow/lut_depth.ys"; exit 1
fi
python3 "$(dirname "$0")/carry_ends.py" "$out/$top.json"

# PLACE AND ROUTE, SEEDS SIDE BY SIDE
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --freq "$freq" --seed "$seed" --json "$out/$top.json" \
    --report "$out/report_$seed.json" --detailed-timing-report --log "$out/pnr_$seed.log" --quiet &
done
wait

for seed in $seeds; do
  echo "seed $seed:"
  grep -E "Max frequency for clock|Max delay" "$out/pnr_$seed.log" | tail -n 4
done
