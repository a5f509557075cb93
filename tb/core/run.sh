#!/usr/bin/env bash
# usage: tb/core/run.sh CASE [SEED]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
name=$1
seed=${2:-1}
export TMPDIR=/tmp

# MODEL
make -s -C model
cases=${BUILD:-build}/cases/$name
build/model/tpcgen "tests/cases/$name.case" "$cases"
build/model/tpcmodel "$cases" "$cases/expected"
links=$(awk '$1 == "links" { print $2 }' "$cases/config.txt")
[ -n "$links" ] || { echo "no link count in $cases/config.txt"; exit 1; }

# SIMULATORS
# A simulator is rebuilt only when one of its sources is newer.
sim=${BUILD:-build}/core/sim
verilate() {
  local label=$1 top=$2; shift 2
  local binary=$sim/$label/V$top
  local sources=()
  for arg in "$@"; do [[ -f $arg ]] && sources+=("$arg"); done
  if [[ -x $binary && -z $(find "${sources[@]}" tb/core/run.sh tb/core/record_check.svh -newer "$binary") ]]; then return; fi
  verilator --binary --timing --assert -O2 -j 2 -Wno-fatal -Wno-WIDTH -Wno-lint -Itb/core --top-module "$top" \
    -Mdir "$sim/$label" "$@" > "$sim/$label.build.log" 2>&1 || { tail -20 "$sim/$label.build.log"; exit 1; }
}
mkdir -p "$sim"
exec 9> "$sim/.build.lock"
flock 9
normalizer_rtl=(rtl/common/tpc_pkg.sv rtl/common/sync_fifo.sv rtl/common/dsp_multiply.sv
  rtl/core/restoring_divider.sv rtl/core/integer_sqrt.sv rtl/core/pipeline_delay.sv
  rtl/core/centroid_normalizer.sv tb/primitives/MULT18X18D.v)
verilate normalizer normalizer_tb "${normalizer_rtl[@]}" tb/core/normalizer_tb.sv
verilate normalizer_direct normalizer_tb -GOUTPUT_BUFFER=0 "${normalizer_rtl[@]}" tb/core/normalizer_tb.sv
verilate integer_sqrt integer_sqrt_tb rtl/core/integer_sqrt.sv tb/core/integer_sqrt_tb.sv
verilate histogrammer histogrammer_tb rtl/common/sync_fifo.sv rtl/common/ram_sdp.sv \
  rtl/core/histogrammer.sv tb/core/histogrammer_tb.sv
core_rtl=(rtl/common/tpc_pkg.sv rtl/finder/finder_pkg.sv $(ls rtl/common/*.sv | grep -v tpc_pkg)
  rtl/link/sequence_decoder.sv $(ls rtl/finder/*.sv | grep -v finder_pkg) rtl/core/*.sv tb/primitives/MULT18X18D.v
  tb/primitives/DP16KD.v)
verilate core_physics readout_core_tb -GVARIANT=0 "${core_rtl[@]}" tb/core/readout_core_tb.sv
verilate core_calibration readout_core_tb -GVARIANT=1 "${core_rtl[@]}" tb/core/readout_core_tb.sv
flock -u 9

# RUNS
# The physics run feeds every link at 80% of core cycles, the link word rate,
# with the builder always ready, so no cluster may be dropped. The
# calibration run takes records at the builder's pace of one in three cycles,
# where drops must be counted and flagged.
status=0
run() {
  local label=$1; shift
  if "$@" > "$sim/$label.log" 2>&1 && grep -q '^PASS' "$sim/$label.log"; then
    echo "pass $label: $(grep '^PASS' "$sim/$label.log")"
  else
    echo "FAIL $label (log $sim/$label.log)"
    grep -m 5 ERROR "$sim/$label.log" || tail -5 "$sim/$label.log"
    status=1
  fi
}
run normalizer_random "$sim/normalizer/Vnormalizer_tb" +random=4000 +seed="$seed"
run normalizer_reset "$sim/normalizer/Vnormalizer_tb" +random=3000 +seed="$seed" +reset_cycle=777
run normalizer_direct_random "$sim/normalizer_direct/Vnormalizer_tb" +random=4000 +seed="$seed"
run normalizer_direct_reset "$sim/normalizer_direct/Vnormalizer_tb" +random=3000 +seed="$seed" +reset_cycle=777

# The direct output never waits, so a consumer that refuses an item must trip
# the normalizer's own check.
if "$sim/normalizer_direct/Vnormalizer_tb" +random=500 +seed="$seed" +output_percent=70 \
     > "$sim/normalizer_direct_refused.log" 2>&1 \
   || ! grep -q "normalizer output refused" "$sim/normalizer_direct_refused.log"; then
  echo "FAIL normalizer_direct_refused: a refused output went unnoticed (log $sim/normalizer_direct_refused.log)"
  status=1
else
  echo "pass normalizer_direct_refused: the refused output was caught"
fi
run integer_sqrt_exhaustive "$sim/integer_sqrt/Vinteger_sqrt_tb" +seed="$seed"
run histogrammer_random "$sim/histogrammer/Vhistogrammer_tb" +seed="$seed"
for ((pair = 0; 2 * pair < links; pair++)); do
  run "${name}_normalizer_pair$pair" "$sim/normalizer/Vnormalizer_tb" +cases="$cases" +pair=$pair +seed="$seed"
done
for ((link = 0; link < links; link++)); do
  run "${name}_histogrammer_link$link" "$sim/histogrammer/Vhistogrammer_tb" +cases="$cases" +link=$link +seed="$seed"
done
run "${name}_readout_core_physics" "$sim/core_physics/Vreadout_core_tb" +cases="$cases" +seed="$seed" \
  +input_percent=80 +ready_percent=100 +no_drops
run "${name}_readout_core_calibration" "$sim/core_calibration/Vreadout_core_tb" +cases="$cases" \
  +seed="$seed" +builder_cadence
if ((links >= 2)); then
  run "${name}_readout_core_stalled_link" "$sim/core_physics/Vreadout_core_tb" +cases="$cases" \
    +seed="$seed" +stall_link=0 +stall_cycles=$((2 * $(wc -l < "$cases/link1.txt") + 20000))
fi
exit $status
