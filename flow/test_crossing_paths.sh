#!/usr/bin/env bash
# Runs flow/crossing_paths.py on the constructed cases of tests/cases/crossings.
set -uo pipefail
cases=tests/cases/crossings
status=0
expect() {
  local name=$1 wanted=$2 got
  if python3 flow/crossing_paths.py --arcs "$cases/$name.json" --list "$cases/crossings.tsv" > /dev/null; then got=pass; else got=fail; fi
  if [ "$got" = "$wanted" ]; then echo "crossing_paths $name: $got as expected"; else echo "crossing_paths $name: $got, expected $wanted"; status=1; fi
}
expect listed pass
expect over_bound fail
expect unlisted fail

# A missing list or dump fails too
if python3 flow/crossing_paths.py --arcs "$cases/missing.json" --list "$cases/crossings.tsv" > /dev/null 2>&1; then
  echo "crossing_paths: a missing dump passed"; status=1
else
  echo "crossing_paths missing dump: fail as expected"
fi
exit $status
