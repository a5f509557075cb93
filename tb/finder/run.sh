#!/usr/bin/env bash
# Runs the cluster finder testbench against the model on each named case.
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

if [ $# -eq 0 ]; then
  echo "usage: tb/finder/run.sh CASE [CASE...]" >&2
  exit 2
fi

build=${BUILD:-build}/finder
sources="rtl/common/tpc_pkg.sv rtl/finder/finder_pkg.sv rtl/common/ram_sdp.sv rtl/common/sync_fifo.sv rtl/common/dsp_multiply.sv
  rtl/finder/finder_list.sv rtl/finder/finder_queue.sv rtl/finder/finder_fifo.sv rtl/finder/finder_split.sv rtl/finder/finder_peak.sv
  rtl/finder/finder_merge.sv rtl/finder/cluster_finder.sv tb/finder/finder_assertions.sv tb/primitives/MULT18X18D.v"
binary=$build/obj/tb_finder

# MODEL AND TESTBENCH
make -s -C model
mkdir -p $build
if [ ! -x $binary ] || [ -n "$(find $sources tb/finder/tb_finder.cpp -newer $binary)" ]; then
  verilator --cc --exe --build -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module cluster_finder -Mdir $build/obj -o tb_finder \
    $sources tb/finder/tb_finder.cpp > $build/verilator.log 2>&1 || { cat $build/verilator.log; exit 1; }
fi

capacity_cases="row_end_capacity capacity_full gigabit_full"

status=0
for name in "$@"; do
  case_file=tests/cases/$name.case
  work=$build/cases/$name
  [ -f "$case_file" ] || { echo "FAIL $name: no case file $case_file"; status=1; continue; }
  echo "case $name"
  rm -rf "$work"
  build/model/tpcgen "$case_file" "$work" > /dev/null
  build/model/tpcmodel "$work" "$work/expected" > /dev/null

  config() { awk -v key="$1" '$1 == key { print $2 }' "$work/config.txt"; }
  threshold=$(config peak_threshold)
  fraction=$(config split_fraction)
  links=$(config links)
  [ -n "$threshold" ] && [ -n "$fraction" ] && [ -n "$links" ] \
    || { echo "FAIL $name: config.txt incomplete"; status=1; continue; }

  # Full-rate output, random back-pressure, items paced at the link word rate
  # with the backlog held below the elastic FIFO's high-water mark, and an
  # output held for twice the item count, in which every cluster must be
  # delivered or counted as dropped and every fragment must end. A case at or
  # below the buffer's capacity is also paced with its output taken in one
  # cycle of four, the share of a normalizer that serves both links of its
  # pair, and must then lose no cluster.
  for ((k = 0; k < links; k++)); do
    stall=$((2 * $(wc -l < "$work/expected/items$k.txt")))
    modes=("--ready 1" "--ready 0.3 --seed $((k + 11))" "--paced --max-backlog 896"
           "--stall-start 500 --stall-cycles $stall")
    if [[ " $capacity_cases " == *" $name "* ]]; then
      modes+=("--paced --max-backlog 896 --ready-every 4 --no-drops")
    fi
    for mode in "${modes[@]}"; do
      if ! $binary --items "$work/expected/items$k.txt" --sums "$work/expected/sums$k.txt" \
          --counters "$work/expected/counters.txt" --link $k \
          --peak-threshold "$threshold" --split-fraction "$fraction" $mode; then
        echo "FAIL $name link $k ($mode)"
        status=1
      fi
    done
  done
done
exit $status
