#!/usr/bin/env bash
# Proves the candidate FIFO's fill flags and the space check built on them by k-induction.
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

work=${BUILD:-build}/finder/formal
mkdir -p $work
sby -f -d $work/fifo_flags tb/finder/fifo_flags.sby > $work/fifo_flags.log 2>&1 || true
if grep -q "DONE (PASS" $work/fifo_flags.log; then
  echo "pass fifo_flags"
else
  tail -n 20 $work/fifo_flags.log
  echo "FAIL fifo_flags, log $work/fifo_flags.log"
  exit 1
fi
