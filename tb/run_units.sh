#!/usr/bin/env bash
# Unit testbenches on the short cases, up to JOBS side by side; exits non-zero if any of them fails.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
jobs=${JOBS:-4}

short_cases="basic_clusters pad_split_400_50_120 peak_pad_dip lost_last_sample zigzag_samples long_short_pads
  pads_1000_1000_1_1 candidate_overflow plane_edges record_limit hidden_peak_ends late_higher_candidate
  row_end_capacity row_end_burst"

# NAME AND COMMAND OF EACH RUN, LONGEST FIRST
runs=(
  "builder tb/builder/run.sh"
  "core_basic_clusters tb/core/run.sh basic_clusters"
  "common tb/common/run.sh"
  "sdram tb/sdram/run.sh"
  "eth tb/eth/run.sh"
  "control_flash tb/control/run_flash.sh"
  "link tb/link/run.sh"
  "control tb/control/run.sh"
  "finder_pacing tb/finder/run_pace.sh --pacing"
  "finder_short tb/finder/run.sh $(echo $short_cases)"
  "core_row_end_capacity tb/core/run.sh row_end_capacity"
  "core_zigzag_samples tb/core/run.sh zigzag_samples"
  "sdram_model tb/models/run_sdram_test.sh"
  "mdio_model tb/models/run_mdio_test.sh"
  "flash_model tb/models/run_flash_test.sh"
  "finder_queue_full tb/finder/run_pace.sh --queue-full"
  "finder_formal tb/finder/run_formal.sh"
  "finder_full_list tb/finder/run.sh full_list_pad_gap full_list_row_change"
  "finder_overflow_charge tb/finder/run.sh overflow_charge_wide"
)

# Every run builds, generates its cases and logs under its own folder, which
# the scripts take from BUILD. The model they share is built first, so that
# no two of them build it at once.
make -s -C model || exit 1
work=$PWD/build/units
mkdir -p "$work"

run_one() {
  local name=$1 run=$2
  local log=$work/$name.log start=$SECONDS known outcome
  known=$(tb/known_miss.sh "unit:$run")
  rm -f "$work/$name.result"
  if BUILD=$work/$name $run > "$log" 2>&1; then
    if [ -n "$known" ]; then
      outcome="FIXED $run, remove it from tb/known_misses.txt"
    else
      outcome="pass  $run  ($((SECONDS - start)) s)"
    fi
  elif [ -n "$known" ]; then
    outcome="KNOWN MISS $run: $known"
  else
    outcome="FAIL  $run  ($((SECONDS - start)) s), log $log"
  fi
  echo "$outcome" > "$work/$name.result"

  # One report at a time, so that a log tail stays in one piece
  {
    flock 9
    echo "$outcome"
    [[ $outcome == FAIL* ]] && tail -n 15 "$log"
  } 9> "$work/.report.lock"
}

running=0
for entry in "${runs[@]}"; do
  if ((running >= jobs)); then
    wait -n
    running=$((running - 1))
  fi
  run_one "${entry%% *}" "${entry#* }" &
  running=$((running + 1))
done
wait

# A run without a result died with its shell and counts as failed
failed=0
for entry in "${runs[@]}"; do
  result=$(cat "$work/${entry%% *}.result" 2> /dev/null)
  case $result in
    "pass "* | "KNOWN MISS "*) ;;
    "") echo "FAIL  ${entry#* }: no result"; failed=$((failed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

if ((failed)); then
  echo "$failed unit run(s) failed"
  exit 1
fi
echo "all unit runs passed"
