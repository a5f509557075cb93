#!/usr/bin/env bash
# usage: tb/top/build.sh VARIANT [coverage]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
variant=${1:-0}
coverage=${2:-}
out=$root/build/tb/top/v$variant${coverage:+_coverage}${TB_NETLIST:+_gate}
mkdir -p "$out"
export TMPDIR=/tmp

# Packages first, then units, primitives and testbench models. TB_RTL names
# another copy of rtl/, for example one exported from a commit.
rtl=${TB_RTL:-$root/rtl}
sources=$(ls "$rtl"/*/*_pkg.sv; ls "$rtl"/*/*.sv | grep -v '_pkg\.sv$')
# A unit that has not landed yet is replaced by a local stand-in under build/
for unit in readout_core; do
  if ! grep -qs "^module $unit" "$rtl"/*/$unit.sv && [ -f "$root/build/tb/stub/$unit.sv" ]; then
    sources="$sources $root/build/tb/stub/$unit.sv"
    echo "note: $unit stand-in from build/tb/stub" >&2
  fi
done
# TB_NETLIST names a synthesized netlist in Verilog that replaces rtl/. The
# installed ECP5 cell models come from the files that cells_sim.v includes,
# because its DP16KD is an empty black box. tb/primitives models DP16KD and
# MULT18X18D, and Yosys's simcells.v the tristate buffers.
defines=()
if [ -n "${TB_NETLIST:-}" ]; then
  [ -f "$TB_NETLIST" ] || { echo "FAIL: no netlist $TB_NETLIST"; exit 1; }
  cells=$(yosys-config --datdir)
  sources="$TB_NETLIST $cells/ecp5/common_sim.vh $cells/ecp5/ccu2c_sim.vh $cells/simcells.v"
  defines=(+define+GATE_NETLIST +incdir+$cells/ecp5)
fi
models="$root/tb/primitives/*.v $root/tb/models/sdram_model.sv $root/tb/models/link_source.sv
        $root/tb/models/rgmii_phy.sv $root/tb/models/trigger_source.sv $root/tb/top/tb_top.sv"
models="$root/tb/models/mdio_phy.sv $models"
flags=(--cc --exe --build --timing --assert -j 2 --top-module tb_top -GVARIANT=$variant
       --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD
       -CFLAGS "-O1 -I$root/tb/top -I$root/tb/models" -Mdir "$out" -o tb_top)
[ -n "$coverage" ] && flags+=(--coverage-line)
flags+=("${defines[@]}")
models="$models $root/tb/models/spi_flash.sv"

verilator "${flags[@]}" $sources $models \
  "$root/tb/top/harness.cpp" "$root/tb/models/rgmii_host.cpp" > "$out/build.log" 2>&1 || {
  grep -E '%Error' "$out/build.log" | head -n 30
  echo "FAIL: testbench build, see $out/build.log"
  exit 1
}
