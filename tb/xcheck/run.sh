#!/usr/bin/env bash
# usage: tb/xcheck/run.sh VARIANT   (0 or physics, 1 or calibration)
# XCHECK_NETLIST names a converted netlist to check instead of converting rtl/.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
export TMPDIR=/tmp

case ${1:-} in
  0|physics) variant=0 ;;
  1|calibration) variant=1 ;;
  *) echo "FAIL: usage: tb/xcheck/run.sh VARIANT (0, 1, physics or calibration)"; exit 1 ;;
esac

for tool in yosys yosys-config iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

out=$root/build/xcheck/v$variant
mkdir -p "$out"
netlist=${XCHECK_NETLIST:-$out/tpc_top_proc.v}

# CONVERSION
# proc and memory_collect only, so every register and memory stays a
# behavioural reg without an initial value and starts as X in Icarus.
if [ -z "${XCHECK_NETLIST:-}" ]; then
  cd "$root"
  rtl=$(echo rtl/common/tpc_pkg.sv $(ls rtl/*/*_pkg.sv | grep -v '^rtl/common/tpc_pkg\.sv$') \
        $(ls rtl/*/*.sv | grep -v '_pkg\.sv$'))
  cells=$(yosys-config --datdir)/ecp5/cells_bb.v
  [ -f "$cells" ] || { echo "FAIL: no $cells"; exit 1; }
  block_ram=$out/DP16KD_ports.v
  awk '/^module DP16KD\(/,/^endmodule/' "$(yosys-config --datdir)/ecp5/cells_sim.v" > "$block_ram"
  grep -q '^endmodule' "$block_ram" || { echo "FAIL: no DP16KD in cells_sim.v"; exit 1; }
  rm -f "$netlist"
  start=$(date +%s)
  timeout 1200 yosys -q -l "$out/yosys.log" -p "
    read_slang --empty-blackboxes --blackboxed-module DP16KD -G VARIANT=$variant --top tpc_top $cells $block_ram $rtl
    hierarchy -top tpc_top
    proc
    memory_collect
    opt_clean
    tee -q -o $out/stat.txt stat
    write_verilog -noattr $netlist
  " > "$out/yosys.out" 2>&1 || {
    tail -n 20 "$out/yosys.out"
    echo "FAIL: conversion, see $out/yosys.log"
    exit 1
  }
  echo "conversion $(( $(date +%s) - start )) s"
  # Technology mapping would give registers an initial value, so none may appear
  if grep -qE '^\s+[0-9]+\s+(TRELLIS_FF|LUT4|\$_DFF)' "$out/stat.txt"; then
    echo "FAIL: the converted netlist is technology mapped"
    exit 1
  fi
fi
[ -s "$netlist" ] || { echo "FAIL: no netlist $netlist"; exit 1; }

# SIMULATION
start=$(date +%s)
# write_verilog leaves bit-wise multiplexers as $bwmux cells, which Yosys's
# own simulation library defines
simlib=$(yosys-config --datdir)/simlib.v
[ -f "$simlib" ] || { echo "FAIL: no $simlib"; exit 1; }
iverilog -g2012 -o "$out/xcheck.vvp" -s tb_xcheck "$netlist" "$simlib" \
  "$root"/tb/primitives/*.v "$root/tb/xcheck/tb_xcheck.sv" > "$out/iverilog.log" 2>&1 || {
  grep -iE 'error' "$out/iverilog.log" | head -n 20
  echo "FAIL: Icarus build, see $out/iverilog.log"
  exit 1
}
echo "Icarus build $(( $(date +%s) - start )) s"

start=$(date +%s)
status=0
timeout 3600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
echo "simulation $(( $(date +%s) - start )) s"
if [ $status != 0 ] || grep -q '^FAIL' "$out/run.log" || ! grep -q '^RESULT PASS' "$out/run.log"; then
  echo "FAIL: four-state check, variant $variant (exit $status, log $out/run.log)"
  exit 1
fi
echo "PASS: four-state check, variant $variant"
