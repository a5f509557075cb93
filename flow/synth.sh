#!/usr/bin/env bash
# usage: flow/synth.sh VARIANT OUTDIR FILE...
set -euo pipefail
variant=$1; out=$2; shift 2
mkdir -p "$out"
export TMPDIR=/tmp

cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$out/yosys.log" -p "
  read_slang --empty-blackboxes -G VARIANT=$variant --top tpc_top $cells $*
  synth_ecp5 ${SYNTH_OPTIONS:--nowidelut} -top tpc_top -json $out/tpc_top.json
  tee -q -o $out/stat.txt stat
"
grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL" "$out/stat.txt" | tail -n 6
