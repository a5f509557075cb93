#!/usr/bin/env bash
# Unit testbenches on the short cases; exits non-zero if any of them fails.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

short_cases="basic_clusters pad_split_400_50_120 peak_pad_dip lost_last_sample zigzag_samples
  long_short_pads pads_1000_1000_1_1 candidate_overflow plane_edges record_limit
  hidden_peak_ends late_higher_candidate row_end_capacity row_end_burst"

runs=(
  "tb/common/run.sh"
  "tb/link/run.sh"
  "tb/finder/run.sh $short_cases"
  "tb/finder/run.sh full_list_pad_gap full_list_row_change"
  "tb/finder/run_pace.sh --pacing"
  "tb/finder/run_pace.sh --queue-full"
  "tb/finder/run_formal.sh"
  "tb/core/run.sh basic_clusters"
  "tb/core/run.sh zigzag_samples"
  "tb/core/run.sh row_end_capacity"
  "tb/builder/run.sh"
  "tb/sdram/run.sh"
  "tb/models/run_sdram_test.sh"
  "tb/models/run_mdio_test.sh"
  "tb/models/run_flash_test.sh"
  "tb/eth/run.sh"
  "tb/control/run.sh"
  "tb/control/run_flash.sh"
)

failed=()
log_dir=build/units
mkdir -p "$log_dir"
for run in "${runs[@]}"; do
  name=$(echo "$run" | awk '{print $1}' | tr '/' '_')_$(echo "$run" | awk '{print $2}')
  start=$(date +%s)
  known=$(tb/known_miss.sh "unit:$run")
  if $run > "$log_dir/$name.log" 2>&1; then
    if [ -n "$known" ]; then
      echo "FIXED $run, remove it from tb/known_misses.txt"
      failed+=("$run")
    else
      echo "pass  $run  ($(( $(date +%s) - start )) s)"
    fi
  elif [ -n "$known" ]; then
    echo "KNOWN MISS $run: $known"
  else
    echo "FAIL  $run  ($(( $(date +%s) - start )) s), log $log_dir/$name.log"
    tail -n 15 "$log_dir/$name.log"
    failed+=("$run")
  fi
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "${#failed[@]} unit run(s) failed"
  exit 1
fi
echo "all unit runs passed"
