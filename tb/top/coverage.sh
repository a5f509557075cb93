#!/usr/bin/env bash
# usage: tb/top/coverage.sh [CASE:SCENARIO ...]   line coverage of rtl/ per file, fails below 90 %
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=(basic_clusters:clean basic_clusters:calibration link_errors:clean
                               basic_clusters:reset_core basic_clusters:dead_clock basic_clusters:two_hosts
                               basic_clusters:silent basic_clusters:slip basic_clusters:loss
                               record_limit:clean format_errors:clean
                               basic_clusters:shell_map basic_clusters:shell_map_calibration busy_fill:busy
                               basic_clusters:flash_identify basic_clusters:flash_slot basic_clusters:flash_erase
                               basic_clusters:flash_golden basic_clusters:reload_erase basic_clusters:reload_physics)
threshold=${COVERAGE_THRESHOLD:-90}
out=$root/build/tb/top/coverage
mkdir -p "$out"
command -v verilator_coverage > /dev/null || { echo "FAIL: verilator_coverage not found"; exit 1; }

# BUILDS AND GOLDEN FILES, ONCE
make -s -C "$root/model" > /dev/null || exit 1
for case_name in $(printf '%s\n' "${runs[@]}" | cut -d: -f1 | sort -u); do
  "$root/build/model/tpcgen" "$root/tests/cases/$case_name.case" "$root/build/cases/$case_name" &&
  "$root/build/model/tpcmodel" "$root/build/cases/$case_name" "$root/build/cases/$case_name/expected" ||
  { echo "FAIL: model for $case_name"; exit 1; }
done
"$root/tb/top/build.sh" 0 coverage || exit 1
"$root/tb/top/build.sh" 1 coverage || exit 1
export TB_SKIP_BUILD=1

# RUNS
# A failing run still counts its coverage, but the script then fails.
status=0
data=()
for run in "${runs[@]}"; do
  case_name=${run%%:*}
  scenario=${run#*:}
  COVERAGE=1 "$root/tb/top/run.sh" "$case_name" "$scenario" > "$out/${case_name}_$scenario.run.log" 2>&1 \
    || { echo "run $run failed, see $out/${case_name}_$scenario.run.log"; status=1; }
  file=$out/${case_name}_$scenario.dat
  [ -f "$file" ] || { echo "FAIL: no coverage data from $run"; exit 1; }
  data+=("$file")
done

# MERGE AND REPORT PER FILE
verilator_coverage --write "$out/merged.dat" "${data[@]}" > /dev/null || exit 1
verilator_coverage --write-info "$out/merged.info" "$out/merged.dat" > /dev/null || exit 1
python3 - "$out/merged.info" "$root" "$threshold" <<'PYTHON' || status=1
import sys
info, root, threshold = sys.argv[1], sys.argv[2], float(sys.argv[3])
lines = {}
current = None
for text in open(info):
    text = text.strip()
    if text.startswith("SF:"):
        current = text[3:]
        if current.startswith(root + "/"):
            current = current[len(root) + 1:]
        lines.setdefault(current, {})
    elif text.startswith("DA:") and current is not None:
        number, hits = text[3:].split(",")[:2]
        table = lines[current]
        table[int(number)] = max(table.get(int(number), 0), int(hits))
rtl = {name: table for name, table in lines.items() if name.startswith("rtl/")}
if not rtl:
    sys.exit("FAIL: no rtl/ lines in the coverage data")
total_lines = total_hit = 0
print(f"{'file':52} {'lines':>6} {'hit':>6} {'cover':>7}")
for name in sorted(rtl):
    table = rtl[name]
    hit = sum(1 for count in table.values() if count > 0)
    total_lines += len(table)
    total_hit += hit
    mark = "" if 100.0 * hit / len(table) >= threshold else "  below"
    print(f"{name:52} {len(table):6} {hit:6} {100.0 * hit / len(table):6.1f}%{mark}")
percent = 100.0 * total_hit / total_lines
print(f"{'total':52} {total_lines:6} {total_hit:6} {percent:6.1f}%")
if percent < threshold:
    sys.exit(f"FAIL: line coverage {percent:.1f}% is below {threshold:.0f}%")
PYTHON
exit $status
