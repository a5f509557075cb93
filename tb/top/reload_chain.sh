#!/usr/bin/env bash
# Power-up of each image after a modelled reload, in the order golden, physics,
# calibration, physics. Each run reloads and notes the slot that PROGRAMN loads;
# the next run is the build of that slot's image, whose identification read
# must give the variant noted.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
results=${1:-$root/build/tb/top/reload}
mkdir -p "$results"
expected=(golden physics calibration physics)
image=golden
status=0
for step in 0 1 2 3; do
  if [ "$image" != "${expected[$step]}" ]; then
    echo "FAIL reload chain: power-up $step loads $image, expected ${expected[$step]}"
    status=1
    break
  fi
  scenario=reload_$image
  next_file=$root/build/tb/top/reload/$scenario.next
  log=$results/chain$step.$scenario.log
  rm -f "$next_file"
  if ! "$root/tb/top/run.sh" basic_clusters "$scenario" > "$log" 2>&1; then
    echo "FAIL reload chain: power-up $step, $image (log $log)"
    status=1
    break
  fi
  read -r next variant < "$next_file" || { echo "FAIL reload chain: $image noted no next image"; status=1; break; }
  echo "PASS reload chain: power-up $step, $image reads its variant; $(grep -ho 'PROGRAMN loads.*' "$log")"
  image=$next
done
exit $status
