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

# cells_bb.v has no DP16KD, so the instantiated blocks take their ports and
# parameters from the installed simulation library and stay black boxes. The
# pin multiplexer settings that name their own pin are left out, so the blocks
# carry only parameters that the DP16KD model in tb/primitives declares.
block_ram=$out/DP16KD_ports.v
awk '/^module DP16KD\(/,/^endmodule/' "$(yosys-config --datdir)/ecp5/cells_sim.v" |
  sed -E '/parameter ([A-Z0-9]+)MUX = "\1";/d' > "$block_ram"
grep -q '^endmodule' "$block_ram" || { echo "FAIL: no DP16KD in cells_sim.v"; exit 1; }

# A clock enable or sync reset shared by fewer than four flip-flops is turned
# back into logic before the flip-flops are mapped. Such a flip-flop takes a
# slice half of its own, which legalisation found up to 129 tiles from its
# logic at 90% fill. On the calibration core this left the LUT count as it was
# (32,163 against 32,162) and cut the control sets from 1,047 to 694.
legal_cells='-cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_SDFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r -cell $_SDFFE_?P??_ r -cell $_DLATCH_?_ x'
min_control=${SYNTH_MIN_CONTROL:-4}

# SYNTH_LUT_DEPTH=1 maps the LUTs of the core with per-output required times
# (ABC &if -t), so area recovery keeps every register input at the depth of its
# own fastest mapping instead of the deepest path of the core. It needs the
# default -nowidelut and leaves the shell and the whole-image build as they are.
# The commands of flow/lut_depth.ys are pasted into the command list, not run
# with the script command. Yosys frees no unused names between the commands of
# a script, and the mapped netlist then comes out reordered (same cell counts,
# different bytes).
lut_map="synth_ecp5 ${SYNTH_OPTIONS:--nowidelut} -top $top -run map_ffs:"
if [ "${SYNTH_LUT_DEPTH:-0}" = 1 ]; then
  [ "$top" = readout_core ] && [ -z "${SYNTH_OPTIONS:-}" ] \
    || { echo "FAIL: SYNTH_LUT_DEPTH=1 needs SYNTH_TOP=readout_core and no SYNTH_OPTIONS"; exit 1; }
  lut_map="synth_ecp5 -nowidelut -top $top -run map_ffs:map_luts
  $(cat "$(dirname "$0")/lut_depth.ys")
  synth_ecp5 -nowidelut -top $top -run map_cells:"
fi

yosys -q -l "$out/yosys.log" -p "
  read_slang --empty-blackboxes --blackboxed-module DP16KD -G VARIANT=$variant --top $top $cells $block_ram $*
  synth_ecp5 ${SYNTH_OPTIONS:--nowidelut} -top $top -run :map_ffs
  dfflegalize -mince $min_control -minsrst $min_control $legal_cells
  $lut_map
  tee -q -o $out/stat.txt stat
  select $top
  write_json -selected $out/$top.json
"

# An empty or cut-down flow/lut_depth.ys leaves generic gates behind
if [ "${SYNTH_LUT_DEPTH:-0}" = 1 ] && grep -q ' \$_' "$out/stat.txt"; then
  echo "FAIL: generic gates left after flow/lut_depth.ys"; exit 1
fi
grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL" "$out/stat.txt" | tail -n 6
python3 "$(dirname "$0")/outreg_check.py" "$out/$top.json"
