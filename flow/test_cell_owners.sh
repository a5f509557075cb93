#!/usr/bin/env bash
# Runs flow/cell_owners.py on the constructed netlists of tests/cases/cell_owners.
# links.json holds cells whose names Yosys derived through another unit's nets.
# names_only.json expects the unit of the names, which must be refused.
set -uo pipefail
cases=tests/cases/cell_owners
status=0
expect() {
  local name=$1 wanted=$2 got
  if python3 flow/cell_owners.py "$cases/$name.json" > /dev/null 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$wanted" ]; then echo "cell_owners $name: $got as expected"; else echo "cell_owners $name: $got, expected $wanted"; status=1; fi
}
expect links pass
expect names_only fail
expect missing fail
exit $status
