#!/usr/bin/env bash
# usage: tb/gate/run.sh VARIANT CASE   (VARIANT 0 or physics, 1 or calibration)
# GATE_WALL_LIMIT_S bounds the simulation (default 7200 s). GATE_JSON names a
# synthesized netlist to run in place of the Makefile's synthesis rule.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
export TMPDIR=/tmp

case ${1:-} in
  0|physics) variant=0; name=physics; scenario=clean ;;
  1|calibration) variant=1; name=calibration; scenario=calibration ;;
  *) echo "FAIL: usage: tb/gate/run.sh VARIANT CASE"; exit 1 ;;
esac
case_name=${2:?usage: tb/gate/run.sh VARIANT CASE}

for tool in make yosys yosys-config verilator g++ timeout; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ -f "$root/tests/cases/$case_name.case" ] || { echo "FAIL: no case $case_name"; exit 1; }

# NETLIST
# The Makefile's synthesis rule runs flow/synth.sh when rtl/ is newer.
cd "$root"
if [ -n "${GATE_JSON:-}" ]; then
  json=$GATE_JSON
  echo "netlist $json, written $(date -u -r "$json" '+%Y-%m-%d %H:%M UTC' 2>/dev/null || echo never)"
else
  json=build/synth/$name/tpc_top.json
  start=$(date +%s)
  timeout 3600 make -s BUILD=build "$json" || { echo "FAIL: synthesis of $name"; exit 1; }
  echo "synthesis $(( $(date +%s) - start )) s"
fi
[ -s "$json" ] || { echo "FAIL: no netlist $json"; exit 1; }

out=$root/build/gate/$name
mkdir -p "$out"
netlist=$out/tpc_top.v
if [ ! -s "$netlist" ] || [ "$json" -nt "$netlist" ]; then
  rm -f "$netlist"
  timeout 1200 yosys -q -l "$out/write.log" -p "
    read_json $json
    tee -q -o $out/cells.txt stat
    write_verilog -noattr $netlist
  " > /dev/null 2>&1 || { echo "FAIL: netlist to Verilog, see $out/write.log"; exit 1; }
  # carry outputs that flow/carry_ends.py left open
  sed -i -E 's/\.(COUT|S0)\(1'"'"'hx\)/.\1()/' "$netlist"
fi
grep -E '^\s+[0-9]+\s+(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)$' "$out/cells.txt"

# Every cell type in the netlist needs a simulation model
cells=$(yosys-config --datdir)
for cell in $(awk '$1 ~ /^[0-9]+$/ && NF == 2 && $2 ~ /^[A-Z$]/ {print $2}' "$out/cells.txt"); do
  case $cell in
    '$scopeinfo') continue ;;
    '$_TBUF_') pattern='module \\\$_TBUF_ ' ;;
    *) pattern="module $cell\\b" ;;
  esac
  grep -qE "^\s*$pattern" "$cells"/ecp5/common_sim.vh "$cells"/ecp5/ccu2c_sim.vh \
    "$cells"/ecp5/cells_ff.vh "$cells"/simcells.v "$root"/tb/primitives/*.v ||
    { echo "FAIL: no simulation model of $cell"; exit 1; }
done

# BUILD AND RUN
# The case folder is made here so that run.sh can skip its own build step,
# which would run the long Verilator build a second time.
make -s -C "$root/model" > /dev/null
case_dir=$root/build/cases/$case_name
"$root/build/model/tpcgen" "tests/cases/$case_name.case" "$case_dir"
"$root/build/model/tpcmodel" "$case_dir" "$case_dir/expected"

start=$(date +%s)
TB_NETLIST=$netlist timeout 7200 "$root/tb/top/build.sh" "$variant" ||
  { echo "FAIL: gate-level testbench build (limit 7200 s)"; exit 1; }
echo "Verilator build $(( $(date +%s) - start )) s"

wall=${GATE_WALL_LIMIT_S:-7200}
start=$(date +%s)
status=0
TB_NETLIST=$netlist TB_SKIP_BUILD=1 TB_OPTIONS="+wall_limit_s=$wall ${TB_OPTIONS:-}" \
  timeout $(( wall + 600 )) "$root/tb/top/run.sh" "$case_name" "$scenario" || status=$?
echo "simulation $(( $(date +%s) - start )) s"
if [ $status != 0 ]; then
  echo "FAIL: gate-level $name $case_name"
  exit 1
fi
echo "PASS: gate-level $name $case_name"
