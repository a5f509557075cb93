#!/usr/bin/env bash
# usage: tb/link/run_decoder.sh [CASE...]   (the short cases by default)
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
out=${LINK_TB_OUT:-${BUILD:-build}/link/tb}
case_root=${BUILD:-build}/cases
# LINK_RTL points the tests at another copy of the two units
rtl=${LINK_RTL:-rtl/link}
mkdir -p "$out"
# every case not named *_full by default
cases=${*:-$(ls tests/cases/*.case | grep -v '_full\.case$' | xargs -n1 basename | sed 's/\.case$//')}
failures=0

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

# MODEL AND TESTBENCH
make -s -C model
for tool in build/model/tpcgen build/model/tpcmodel; do
  [[ -x $tool ]] || { echo "FAIL: $tool was not built"; exit 1; }
done

common="rtl/common/tpc_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/common/ram_sdp.sv
        rtl/common/ram_sdp_outreg.sv tb/primitives/DP16KD.v"
verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module decoder_tb \
  -Mdir "$out/decoder_obj" -o decoder_tb \
  $common rtl/common/dsp_multiply.sv tb/primitives/MULT18X18D.v $rtl/link_receiver.sv $rtl/sequence_decoder.sv \
  tb/link/link_source.sv tb/link/decoder_tb.sv > "$out/decoder_build.log" 2>&1 \
  || { cat "$out/decoder_build.log"; exit 1; }

run_link() {
  local name=$1 case_dir=$2 link=$3 mode=$4
  shift 4
  local dir=$out/decoder_$name
  mkdir -p "$dir"
  rm -f "$dir/items.txt"
  for file in "$case_dir/link$link.txt" "$case_dir/table$link.hex" "$case_dir/expected/items$link.txt"; do
    [[ -f $file ]] || { fail "$name: $file missing"; return; }
  done
  python3 tb/link/decoder_case.py halves "$case_dir/link$link.txt" "$dir/stimulus.txt"
  if ! "$out/decoder_obj/decoder_tb" +stimulus="$dir/stimulus.txt" +table="$case_dir/table$link.hex" \
      +items="$dir/items.txt" "$@" > "$dir/sim.log" 2>&1; then
    fail "$name simulation"
    return
  fi
  echo "== $name"
  local counters=()
  [[ $mode == exact ]] && counters=(--counters "$case_dir/expected/counters.txt")
  python3 tb/link/decoder_case.py check "$case_dir/expected/items$link.txt" "$dir/items.txt" \
    --mode "$mode" --link "$link" "${counters[@]}" || fail "$name"
}

# MODEL CASES
seed=1
for name in $cases; do
  case_dir=$case_root/$name
  [[ -f tests/cases/$name.case ]] || { fail "tests/cases/$name.case missing"; continue; }
  build/model/tpcgen "tests/cases/$name.case" "$case_dir"
  build/model/tpcmodel "$case_dir" "$case_dir/expected"
  links=$(awk '$1 == "links" { print $2 }' "$case_dir/config.txt")
  for ((link = 0; link < links; link++)); do
    seed=$((seed + 1))
    run_link "${name}_$link" "$case_dir" "$link" exact +seed=$seed +ready_percent=90
  done
done

# DIRECTED CASE
# Boundary values of every format rule, with the model as reference.
case_dir=$case_root/link_directed
python3 tb/link/decoder_case.py directed "$case_dir" --seed 7
build/model/tpcmodel "$case_dir" "$case_dir/expected"
run_link directed "$case_dir" 0 exact +seed=2 +ready_percent=80 +spare_from=16

# TRUNCATION
# The finder side stalls long enough for the elastic FIFO to pass its high-water mark.
run_link truncate $case_root/long_short_pads 0 truncate +seed=6 +stall_from=500 +stall_until=3000

# FLUSH AND CORE RESET
# The flush at core cycle 320 falls between two fragments and must change nothing. The
# gap runs from cycle 302 to about 342 of the run, so the flush sits in its middle.
run_link flush $case_root/basic_clusters 0 flush +seed=3 +ready_percent=95 +flush_at=350 +flush_length=1
run_link flush_between $case_root/basic_clusters 0 exact +seed=3 +ready_percent=95 +flush_at=320 +flush_length=1
run_link flush_level $case_root/basic_clusters 1 flush +seed=4 +flush_at=250 +flush_length=40
run_link core_reset $case_root/basic_clusters 0 reset +seed=5 +core_reset_at=330 +core_reset_length=9

if ((failures)); then
  echo "$failures decoder failures"
  exit 1
fi
echo "decoder tests passed"
