#!/usr/bin/env bash
# usage: tb/top/rates.sh CASE [PLUSARG ...]   full-length rate run of the top level, fails below a stated rate
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
case_name=${1:?usage: tb/top/rates.sh CASE [PLUSARG ...]}
shift
out=$root/build/tb/top/rates
mkdir -p "$out"

log=$root/build/tb/top/logs/${case_name}_rates.log
rm -f "$log"
TB_OPTIONS="$* ${TB_OPTIONS:-}" "$root/tb/top/run.sh" "$case_name" rates > "$out/$case_name.run.log" 2>&1
status=$?
[ -f "$log" ] || { cat "$out/$case_name.run.log"; echo "FAIL: no log from the rate run"; exit 1; }

# Every figure must be present, whatever the run's result
grep -E '^(RATE|RESULT|simulated|FAIL)' "$log" | tee "$out/$case_name.rates.txt"
for pattern in '^RATE link [0-7]:' '^RATE drops:' '^RATE ethernet with links:' '^RATE ethernet after links:' \
               '^RATE sdram:'; do
  count=$(grep -c "$pattern" "$log")
  want=1
  [ "$pattern" = '^RATE link [0-7]:' ] && want=8
  [ "$count" = "$want" ] || { echo "FAIL: $want lines matching '$pattern' expected, $count found"; status=1; }
done
grep -q '^RESULT PASS' "$log" || status=1
[ $status = 0 ] && echo "PASS: rates of $case_name" || echo "FAIL: rates of $case_name (log $log)"
exit $status
