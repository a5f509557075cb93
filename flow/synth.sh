#!/usr/bin/env bash
# usage: flow/synth.sh VARIANT OUTDIR FILE...
# SYNTH_TOP=readout_core synthesizes the core of one image on its own, for
# flow/join.sh. Only the top module goes into the JSON, so that the join
# reads one definition of each primitive.
set -euo pipefail
variant=$1; out=$2; shift 2
mkdir -p "$out"
export TMPDIR=/tmp
top=${SYNTH_TOP:-tpc_top}

cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$out/yosys.log" -p "
  read_slang --empty-blackboxes -G VARIANT=$variant --top $top $cells $*
  synth_ecp5 ${SYNTH_OPTIONS:--nowidelut} -top $top
  tee -q -o $out/stat.txt stat
  select $top
  write_json -selected $out/$top.json
"
grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL" "$out/stat.txt" | tail -n 6
