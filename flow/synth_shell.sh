#!/usr/bin/env bash
# usage: flow/synth_shell.sh OUTDIR FILE...
# tpc_top with the readout core as a black box, synthesized once for every
# image. SHELL_VARIANT sets tpc_top's VARIANT, which only the core may use.
set -euo pipefail
out=$1; shift
mkdir -p "$out"
export TMPDIR=/tmp
variant=${SHELL_VARIANT:-0}

cells=$(yosys-config --datdir)/ecp5/cells_bb.v

# cells_bb.v has no DP16KD, so the instantiated blocks take their ports and
# parameters from the installed simulation library and stay black boxes.
block_ram=$out/DP16KD_ports.v
awk '/^module DP16KD\(/,/^endmodule/' "$(yosys-config --datdir)/ecp5/cells_sim.v" |
  sed -E '/parameter ([A-Z0-9]+)MUX = "\1";/d' > "$block_ram"
grep -q '^endmodule' "$block_ram" || { echo "FAIL: no DP16KD in cells_sim.v"; exit 1; }

# ELABORATE
yosys -q -l "$out/read.log" -p "
  read_slang --empty-blackboxes --blackboxed-module readout_core --blackboxed-module DP16KD -G VARIANT=$variant \
    --top tpc_top $cells $block_ram $*
  write_rtlil $out/elaborated.il
"

# The black-boxed core instance carries the core's own parameters and
# localparams, which the box does not declare, so hierarchy refuses it.
# They are dropped, since the core is synthesized on its own.
awk '/^  cell \\readout_core /{inside=1} inside && /^    parameter /{next} /^  end$/{inside=0} {print}' \
  "$out/elaborated.il" > "$out/shell.il"

# SYNTHESIS
# SHELL_LUT_DEPTH=1 maps the shell's LUTs with per-output required times, as
# SYNTH_LUT_DEPTH=1 does for a core, so area recovery leaves each register
# input at the depth of its own fastest mapping.
lut_map="synth_ecp5 ${SYNTH_OPTIONS:--nowidelut} -top tpc_top"
if [ "${SHELL_LUT_DEPTH:-0}" = 1 ]; then
  [ -z "${SYNTH_OPTIONS:-}" ] || { echo "FAIL: SHELL_LUT_DEPTH=1 needs no SYNTH_OPTIONS"; exit 1; }
  lut_map="synth_ecp5 -nowidelut -top tpc_top -run :map_luts
  $(cat "$(dirname "$0")/lut_depth.ys")
  synth_ecp5 -nowidelut -top tpc_top -run map_cells:"
fi
yosys -q -l "$out/yosys.log" -p "
  read_rtlil $out/shell.il
  $lut_map
  tee -q -o $out/stat.txt stat
  select tpc_top
  write_json -selected $out/shell.json
"
# The MDIO pin's tristate stays a generic $_TBUF_ in either mapping
if [ "${SHELL_LUT_DEPTH:-0}" = 1 ] && grep ' \$_' "$out/stat.txt" | grep -qv ' \$_TBUF_$'; then
  echo "FAIL: generic gates left after flow/lut_depth.ys"; exit 1
fi
rm "$out/elaborated.il"
python3 flow/shell_netlist.py digest "$out/shell.json" > "$out/shell.digest"
grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D" "$out/stat.txt" | tail -n 4
echo "shell digest $(cat "$out/shell.digest")"
python3 flow/outreg_check.py "$out/shell.json"
