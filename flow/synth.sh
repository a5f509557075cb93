#!/usr/bin/env bash
# usage: flow/synth.sh VARIANT OUTDIR FILE...
set -euo pipefail
variant=$1; out=$2; shift 2
mkdir -p "$out"
export TMPDIR=/tmp

cells=$(yosys-config --datdir)/ecp5/cells_bb.v

# cells_bb.v has no DP16KD, so the instantiated blocks take their ports and
# parameters from the installed simulation library and stay black boxes.
block_ram=$out/DP16KD_ports.v
awk '/^module DP16KD\(/,/^endmodule/' "$(yosys-config --datdir)/ecp5/cells_sim.v" > "$block_ram"
grep -q '^endmodule' "$block_ram" || { echo "FAIL: no DP16KD in cells_sim.v"; exit 1; }

yosys -q -l "$out/yosys.log" -p "
  read_slang --empty-blackboxes --blackboxed-module DP16KD -G VARIANT=$variant --top tpc_top $cells $block_ram $*
  synth_ecp5 ${SYNTH_OPTIONS:--nowidelut} -top tpc_top -json $out/tpc_top.json
  tee -q -o $out/stat.txt stat
"
grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL" "$out/stat.txt" | tail -n 6
