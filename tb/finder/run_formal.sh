#!/usr/bin/env bash
# Proves the candidate FIFO's fill flags and the space check built on them by k-induction.
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

# A FIFO that fills its memory, and one that stops three words short as the sums FIFO does
work=${BUILD:-build}/finder/formal
mkdir -p $work
status=0
for task in whole sums; do
  sby -f -d $work/fifo_flags_$task tb/finder/fifo_flags.sby $task > $work/fifo_flags_$task.log 2>&1 || true
  if grep -q "DONE (PASS" $work/fifo_flags_$task.log; then
    echo "pass fifo_flags $task"
  else
    tail -n 20 $work/fifo_flags_$task.log
    echo "FAIL fifo_flags $task, log $work/fifo_flags_$task.log"
    status=1
  fi
done
exit $status
