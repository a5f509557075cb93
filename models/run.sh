#!/usr/bin/env bash
# usage: models/run.sh OUTDIR
# Checks both protocol models, then checks that each seeded fault in
# mutants.txt is caught by the property it names.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/murphi}
mkdir -p "$out"
command -v rumur >/dev/null || { echo "rumur not installed (Debian package rumur)"; exit 1; }

check() {
  local source=$1 name=$2
  rumur --deadlock-detection off --output "$out/$name.c" "$source"
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  timeout 300 "$out/$name" > "$out/$name.out" 2>&1 || true
}

# MODELS
status=0
for model in event_builder record_transport; do
  start=$(date +%s)
  check "$here/$model.m" "$model"
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E "states, .* rules fired" "$out/$model.out" | tail -n 1 | sed 's/^\s*//')
  if grep -q "No error found" "$out/$model.out"; then
    echo "$model: pass in ${seconds} s ($states)"
  else
    echo "$model: FAIL after ${seconds} s, see $out/$model.out"
    status=1
  fi
done

# SEEDED FAULTS
index=0
while IFS='|' read -r file property original fault; do
  index=$((index + 1))
  python3 - "$here/$file" "$out/mutant$index.m" "$original" "$fault" <<'PY'
import sys
source, target, original, fault = (a.replace('\\n', '\n') for a in sys.argv[1:])
text = open(source).read()
if text.count(original) != 1:
    sys.exit(f"mutant line not found exactly once in {source}: {original!r}")
open(target, "w").write(text.replace(original, fault))
PY
  check "$out/mutant$index.m" "mutant$index"
  if grep -q "$property" "$out/mutant$index.out" && grep -q "error(s) found" "$out/mutant$index.out"; then
    echo "fault $index in $file: caught by \"$property\""
  else
    echo "fault $index in $file: NOT caught, see $out/mutant$index.out"
    status=1
  fi
done < "$here/mutants.txt"
exit $status
