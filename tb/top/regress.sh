#!/usr/bin/env bash
# usage: tb/top/regress.sh [ci|full]   runs the top-level case list, JOBS at a time (4 by default)
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
list=${1:-ci}

# CI LIST, EACH RUN UNDER A MINUTE OF WALL TIME APART FROM shell_map (40 TO 70 s) AND busy (80 TO 140 s)
runs=(
  basic_clusters:clean basic_clusters:calibration basic_clusters:golden basic_clusters:stalls basic_clusters:loss
  basic_clusters:crc basic_clusters:slip basic_clusters:drift basic_clusters:dead_clock
  basic_clusters:silent basic_clusters:two_hosts basic_clusters:reset_memory
  basic_clusters:reset_core basic_clusters:reset_ethernet basic_clusters:reset_link0
  peak_pad_dip:clean pad_split_400_50_120:clean format_errors:clean link_errors:clean
  record_limit:clean lost_last_sample:clean plane_edges:clean long_short_pads:clean
  zigzag_samples:clean pads_1000_1000_1_1:clean dense_clusters:clean dense_clusters:eight_links
  dense_clusters:reset_link0_fragment
  flat_baseline:slip twelve_events:silent_rejoin basic_clusters:reset_link1 basic_clusters:reset_control
  basic_clusters:reset_transmit basic_clusters:reset_receive
  basic_clusters:shell_map basic_clusters:shell_map_calibration basic_clusters:shell_map_golden
  busy_fill:busy
  basic_clusters:flash_identify basic_clusters:flash_slot basic_clusters:flash_erase
  basic_clusters:flash_golden basic_clusters:reload_erase basic_clusters:reload_physics
  limit_change:limit_write limit_change:threshold_write basic_clusters:requests_in_flight limit_change:ack_beyond
  limit_change:ack_repeat histogram_dense:histogram_reads
  full_list_pad_gap:clean four_links:core_reset_idle four_links:core_reset_traffic
  four_links_backlog:open_after_ack_ahead
)
if [ "$list" = full ]; then
  # Whole fragments of the full cases take longer than the default 1 ms event
  # timeout, and four dense events on eight links do not leave the board in 30 ms
  export TB_OPTIONS="+full_tables +event_timeout=60000 +time_limit_us=60000 +wall_limit_s=3600"
  runs+=(physics_full:clean physics_full:calibration dense_full:clean long_short_full:clean
         pads_1000_1000_1_1_full:clean zigzag_full:clean)
fi

results=$root/build/tb/top/regress
rm -rf "$results" "$root/build/tb/top/shell_map"
mkdir -p "$results"

# TESTBENCH BUILDS AND GOLDEN FILES
# The three images are built side by side while the model writes the golden
# files, and all runs then share them.
make -s -C "$root/model" > /dev/null || exit 1
builds=()
for variant in 0 1 2; do
  "$root/tb/top/build.sh" $variant > "$results/build_v$variant.txt" 2>&1 &
  builds+=($!)
done
status=0
for case_name in $(printf '%s\n' "${runs[@]}" | cut -d: -f1 | sort -u); do
  "$root/build/model/tpcgen" "$root/tests/cases/$case_name.case" "$root/build/cases/$case_name" &&
  "$root/build/model/tpcmodel" "$root/build/cases/$case_name" "$root/build/cases/$case_name/expected" ||
  { echo "FAIL: model for $case_name"; status=1; break; }
done
for variant in 0 1 2; do
  wait "${builds[$variant]}" || status=1
  cat "$results/build_v$variant.txt"
done
[ $status = 0 ] || exit 1
export TB_SKIP_BUILD=1

run_listed() {
  local run=$1 case_name=${1%%:*} scenario=${1#*:}
  if "$root/tb/top/run.sh" "$case_name" "$scenario" > "$results/$case_name.$scenario.log" 2>&1; then
    echo "PASS $run" > "$results/$case_name.$scenario.result"
  else
    echo "FAIL $run" > "$results/$case_name.$scenario.result"
  fi
}
export -f run_listed
export root results

# RELOAD CHAIN BESIDE THE RUNS
# The chain's physics power-up writes the same log and next-image file as the
# listed basic_clusters:reload_physics, so that run follows the chain.
held=basic_clusters:reload_physics
(
  if "$root/tb/top/reload_chain.sh" "$results" > "$results/reload_chain.txt" 2>&1; then
    echo "PASS reload_chain" > "$results/reload_chain.result"
  else
    echo "FAIL reload_chain" > "$results/reload_chain.result"
  fi
  if [[ " ${runs[*]} " == *" $held "* ]]; then run_listed $held; fi
) &
chain=$!

# LISTED RUNS
# The slowest start first, so that none of them is left running alone at the end.
slow="busy_fill:busy basic_clusters:shell_map basic_clusters:shell_map_calibration basic_clusters:shell_map_golden
  basic_clusters:calibration dense_clusters:eight_links limit_change:ack_beyond"
printf '%s\n' "${runs[@]}" | awk -v slow="$slow" -v held=$held '
  BEGIN { count = split(slow, names); for (i = 1; i <= count; i++) rank[names[i]] = i }
  $0 == held { next }
  $0 in rank { first[rank[$0]] = $0; next }
  { rest = rest $0 "\n" }
  END { for (i = 1; i <= count; i++) if (i in first) print first[i]; printf "%s", rest }' |
  xargs -P "${JOBS:-4}" -I{} bash -c 'run_listed {}'
wait $chain
cat "$results/reload_chain.txt"

# KNOWN MISSES
# A run listed in tb/known_misses.txt must still fail: it is reported, and a
# listed run that starts to pass fails the regression until the list is mended.
for run in "${runs[@]}"; do
  file=$results/${run%%:*}.${run#*:}.result
  known=$("$root/tb/known_miss.sh" "top:$run")
  if grep -q '^PASS' "$file" 2> /dev/null; then
    if [ -n "$known" ]; then echo "FIXED $run, remove it from tb/known_misses.txt"; status=1; else echo "PASS $run"; fi
  elif [ -n "$known" ]; then
    echo "KNOWN MISS $run: $known"
  else
    echo "FAIL $run"
    status=1
  fi
done

# SHELL MAPS OF THE THREE IMAGES
maps=$root/build/tb/top/shell_map
known=$("$root/tb/known_miss.sh" "top:shell_map:compare")
if python3 "$root/tb/top/compare_shell_maps.py" "$maps/basic_clusters.v0.txt" "$maps/basic_clusters.v1.txt" \
     "$maps/basic_clusters.v2.txt" > "$results/shell_map_compare.log" 2>&1; then
  if [ -n "$known" ]; then echo "FIXED shell_map:compare, remove it from tb/known_misses.txt"; status=1
  else echo "PASS shell_map:compare"; fi
elif [ -n "$known" ]; then
  echo "KNOWN MISS shell_map:compare: $known"
else
  head -n 20 "$results/shell_map_compare.log"
  echo "FAIL shell_map:compare"
  status=1
fi
# A planted difference in SCRATCH must fail the comparison
awk '$1 == "000004" { $2 = "00000001" } 1' "$maps/basic_clusters.v0.txt" > "$maps/planted.txt"
if python3 "$root/tb/top/compare_shell_maps.py" "$maps/basic_clusters.v0.txt" "$maps/planted.txt" \
     > "$results/shell_map_planted.log" 2>&1; then
  echo "FAIL shell_map:compare passed a planted difference"
  status=1
fi

known=$("$root/tb/known_miss.sh" "top:reload_chain")
if grep -q '^PASS' "$results/reload_chain.result"; then
  if [ -n "$known" ]; then echo "FIXED reload_chain, remove it from tb/known_misses.txt"; status=1; else echo "PASS reload_chain"; fi
elif [ -n "$known" ]; then
  echo "KNOWN MISS reload_chain: $known"
else
  echo "FAIL reload_chain"
  status=1
fi
exit $status
