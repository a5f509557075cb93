#!/usr/bin/env bash
# usage: flow/join.sh SHELL_JSON CORE_JSON OUTDIR
# One image from the shell netlist and a core netlist. Nothing is optimised
# after the flatten, so every shell cell keeps its name and contents. The
# shell digest goes on tpc_top, and nextpnr carries it into its own netlists.
set -euo pipefail
shell=$1; core=$2; out=$3
mkdir -p "$out"
export TMPDIR=/tmp
digest=$(python3 flow/shell_netlist.py digest "$shell")

# The primitive models are read as black boxes, so that the written cells
# carry their port directions, which nextpnr needs. Yosys warns about every
# unused one, so its messages go to join.err and are shown on a failure.
# A constant that the core drives out (its image variant) would otherwise
# become a constant on the shell pins after the flatten, so the core's
# constants come from VLO and VHI cells, which nextpnr packs into its own
# constant nets. Each constant bit gets a cell of its own, because one shared
# cell would join the shell nets it drives into one net and rename them.
yosys -q -l "$out/join.log" -p "
  read_verilog -lib +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v
  blackbox =*
  read_json $core
  hilomap -hicell VHI Z -locell VLO Z readout_core
  read_json $shell
  hierarchy -top tpc_top
  flatten -noscopeinfo
  hierarchy -top tpc_top
  setattr -mod -set shell_digest \"$digest\" tpc_top
  tee -q -o $out/stat.txt stat
  write_json $out/tpc_top.json
" 2> "$out/join.err" || { cat "$out/join.err"; exit 1; }
python3 flow/shell_netlist.py compare "$shell" "$out/tpc_top.json" > "$out/shell_compare.txt" || {
  cat "$out/shell_compare.txt"; exit 1; }
tail -n 1 "$out/shell_compare.txt"

# Carry chains that need no feed-in or feed-out slice from nextpnr. The digest
# and the compare above are of the netlist as synthesized, and the rewrite
# gives every image's shell the same cells.
python3 flow/carry_ends.py "$out/tpc_top.json"
grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D" "$out/stat.txt" | tail -n 4
