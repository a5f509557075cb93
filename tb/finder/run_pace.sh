#!/usr/bin/env bash
# usage: tb/finder/run_pace.sh --pacing|--queue-full [CASE...]   output pacing of the cluster finder against the model
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

case "${1:-}" in
  --pacing) queue_full=0 ;;
  --queue-full) queue_full=1 ;;
  *) echo "usage: tb/finder/run_pace.sh --pacing|--queue-full [CASE...]" >&2; exit 2 ;;
esac
shift
dense_cases="zigzag_samples row_end_burst row_end_capacity"
if [ $# -eq 0 ]; then
  if [ $queue_full = 1 ]; then set -- $dense_cases; else set -- basic_clusters hidden_peak_ends plane_edges $dense_cases; fi
fi

# MODEL AND TESTBENCH
build=${BUILD:-build}/finder_pace
sources="rtl/common/tpc_pkg.sv rtl/finder/finder_pkg.sv rtl/common/ram_sdp.sv rtl/common/sync_fifo.sv rtl/common/dsp_multiply.sv
  rtl/finder/finder_list.sv rtl/finder/finder_queue.sv rtl/finder/finder_fifo.sv rtl/finder/finder_split.sv rtl/finder/finder_peak.sv
  rtl/finder/finder_merge.sv rtl/finder/cluster_finder.sv tb/finder/finder_assertions.sv tb/primitives/MULT18X18D.v"
binary=$build/obj/tb_finder_pace
make -s -C model
mkdir -p $build
exec 9> $build/.build.lock
flock 9
if [ ! -x $binary ] || [ -n "$(find $sources tb/finder/pace.vlt tb/finder/tb_finder_pace.cpp -newer $binary)" ]; then
  verilator --cc --exe --build -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module cluster_finder -Mdir $build/obj -o tb_finder_pace \
    tb/finder/pace.vlt $sources tb/finder/tb_finder_pace.cpp > $build/verilator.log 2>&1 \
    || { cat $build/verilator.log; exit 1; }
fi
flock -u 9

# PATTERNS
# Below the pacing limit the output is taken every cycle, one in two, one in
# four (a normalizer serving both links of its pair), in a random quarter, and
# between holds of 200 and 1,000 cycles, with the items at the link word rate
# and as fast as the finder takes them. None of these may drop a cluster, and
# the finder must take every item in the same cycle as with the output always
# ready.
below="every=1,expect=none every=2,expect=none every=4,expect=none ready=0.25,seed=7,expect=none
  burst=200/600,expect=none burst=1000/3000,expect=none"

# Beyond it the output is held long enough to back up half the candidate queue.
# The items come as fast as the finder takes them, and the item timing is
# compared up to the first cycle in which the candidate queue reaches half
# full or, with --queue-full, the 509 words at which the sums memory stops.
status=0
for name in "$@"; do
  case_file=tests/cases/$name.case
  work=$build/cases/$name
  [ -f "$case_file" ] || { echo "FAIL $name: no case file $case_file"; status=1; continue; }
  rm -rf "$work"
  build/model/tpcgen "$case_file" "$work" > /dev/null
  build/model/tpcmodel "$work" "$work/expected" > /dev/null
  config() { awk -v key="$1" '$1 == key { print $2 }' "$work/config.txt"; }
  threshold=$(config peak_threshold)
  fraction=$(config split_fraction)
  links=$(config links)
  [ -n "$threshold" ] && [ -n "$fraction" ] && [ -n "$links" ] \
    || { echo "FAIL $name: config.txt incomplete"; status=1; continue; }
  expect=any
  [[ " $dense_cases " == *" $name "* ]] && expect=drops

  echo "case $name"
  for ((k = 0; k < links; k++)); do
    common=(--items "$work/expected/items$k.txt" --sums "$work/expected/sums$k.txt"
      --counters "$work/expected/counters.txt" --link $k --peak-threshold "$threshold" --split-fraction "$fraction")
    if [ $queue_full = 0 ]; then
      patterns=()
      for p in $below; do patterns+=(--pattern "$p"); done
      for pace in --paced ""; do
        $binary "${common[@]}" $pace --stop-level 256 "${patterns[@]}" \
          || { echo "FAIL $name link $k (below the limit ${pace:-unpaced})"; status=1; }
      done
    fi

    # A hold a third of the way in with the output then taken one in four, a
    # hold of 3,000 cycles from cycle 500, and a hold from cycle 500 to the end
    items=$(wc -l < "$work/expected/items$k.txt")
    patterns=(--pattern "stall=$((items / 3))+4000,every=4" --pattern "stall=500+3000"
      --pattern "stall=500+$((2 * items)),expect=$expect")
    level=256
    [ $queue_full = 1 ] && level=509
    $binary "${common[@]}" --stop-level $level "${patterns[@]}" \
      || { echo "FAIL $name link $k (beyond the limit, stop level $level)"; status=1; }
  done
done
exit $status
