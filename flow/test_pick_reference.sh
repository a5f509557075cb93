#!/usr/bin/env bash
set -uo pipefail
cases=tests/cases/pick_reference
status=0

# seed 3 meets every shell clock with the most margin
seed=$(python3 flow/pick_reference.py $cases 1 2 3 2>/dev/null)
if [ "$seed" = 3 ]; then echo "pick_reference best: pass as expected"; else echo "FAIL pick_reference best gave '$seed'"; status=1; fi

# seed 1 misses link 0, and a missing report must fail too
for seeds in "1" "2 4"; do
  if python3 flow/pick_reference.py $cases $seeds > /dev/null 2>&1; then
    echo "FAIL pick_reference passed seeds $seeds"; status=1
  else
    echo "pick_reference seeds $seeds: fail as expected"
  fi
done
exit $status
