#!/usr/bin/env bash
# usage: tb/top/run.sh CASE [SCENARIO]   (COVERAGE=1 builds and runs with line coverage)
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
case_name=${1:?usage: tb/top/run.sh CASE [SCENARIO]}
scenario=${2:-clean}
export TMPDIR=/tmp

for tool in verilator make g++; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
case_file=$root/tests/cases/$case_name.case
[ -f "$case_file" ] || { echo "FAIL: no case file $case_file"; exit 1; }

# GOLDEN FILES FROM THE MODEL
case_dir=$root/build/cases/$case_name
if [ -z "${TB_SKIP_BUILD:-}" ]; then
  make -s -C "$root/model" > /dev/null
  "$root/build/model/tpcgen" "$case_file" "$case_dir"
  "$root/build/model/tpcmodel" "$case_dir" "$case_dir/expected"
fi
for file in config.txt expected/records0.txt expected/counters.txt; do
  [ -f "$case_dir/$file" ] || { echo "FAIL: missing $case_dir/$file"; exit 1; }
done

# TESTBENCH BUILD
variant=0
case $scenario in
  calibration|reload_calibration|shell_map_calibration|histogram_reads) variant=1 ;;
  golden|reload_golden|shell_map_golden) variant=2 ;;
esac
flavour=v$variant${COVERAGE:+_coverage}${TB_NETLIST:+_gate}
[ -n "${TB_SKIP_BUILD:-}" ] || "$root/tb/top/build.sh" "$variant" "${COVERAGE:+coverage}"
binary=$root/build/tb/top/$flavour/tb_top
[ -x "$binary" ] || { echo "FAIL: no testbench binary $binary"; exit 1; }

# SCENARIO
options=()
links=$(awk '$1=="links"{print $2}' "$case_dir/config.txt")
case $scenario in
  clean|calibration|golden) ;;
  stalls) options+=(+ack_holdoff_us=400 +ack_holdoff_after_us=10) ;;
  loss) options+=(+datagram_loss=15 +ack_loss=15 +ack_duplicate=15 +ack_reorder=15) ;;
  crc) options+=(+crc_link=0 +crc_fragment=1) ;;
  slip)
    options+=(+slip_link=1 +slip_fragment=1 +fault_link=1 +trigger_period_ns=20000 +expect_rejoin)
    # Inside the 1,024-sample sequence of the flat baseline
    [ "$case_name" = flat_baseline ] && options+=(+slip_words=300) ;;
  drift) options+=(+wander_ppm=250 +wander_period_us=30) ;;
  dead_clock)
    options+=(+dead_link=1 +dead_fragment=1 +dead_length_us=40 +fault_link=1 +trigger_period_ns=20000 +expect_rejoin) ;;
  silent) options+=(+silent_link=1 +event_timeout=50) ;;
  silent_rejoin) options+=(+fault_link=1 +muted_from=1 +event_timeout=20 +trigger_period_ns=30000) ;;
  two_hosts) options+=(+scenario=two_hosts) ;;
  eight_links) options+=(+case_links=$links +replicate_links=8); links=8 ;;
  rates)
    # Every link at or above 60 M words/s through its wander
    options+=(+case_links=$links +replicate_links=8 +rates +no_drops +event_timeout=60000 +wall_limit_s=10800
              +link0_ppm=320 +link1_ppm=240 +link2_ppm=150 +link3_ppm=100 +link4_ppm=130 +link5_ppm=180
              +link6_ppm=260 +link7_ppm=210)
    links=8 ;;
  tx_glitch) options+=(+tx_ctl_glitch_frame=6) ;;
  busy) options+=(+scenario=busy +ack_holdoff_us=1000000 +ack_holdoff_after_us=0) ;;
  limit_write|requests_in_flight|histogram_reads) options+=(+scenario=$scenario) ;;
  ack_beyond|ack_repeat) options+=(+scenario=$scenario +resend_us=1000) ;;
  open_after_ack_ahead) options+=(+scenario=$scenario +resend_us=50 +trigger_period_ns=5000) ;;
  # The harness paces these triggers itself, 6 to 12 us apart
  core_reset_idle|core_reset_traffic) options+=(+scenario=$scenario +trigger_period_ns=2000) ;;
  threshold_write)
    # The model's records at the new threshold, from the same link files
    twin=$root/build/cases/${case_name}_threshold
    rm -rf "$twin" && mkdir -p "$twin"
    find "$case_dir" -maxdepth 1 -type f -exec cp {} "$twin" \;
    sed -i 's/^peak_threshold .*/peak_threshold 120/' "$twin/config.txt"
    "$root/build/model/tpcmodel" "$twin" "$twin/expected" > /dev/null || { echo "FAIL: model at the new threshold"; exit 1; }
    options+=(+scenario=threshold_write +new_threshold=120 +second_case_dir=$twin) ;;
  shell_map|shell_map_calibration|shell_map_golden)
    mkdir -p "$root/build/tb/top/shell_map"
    options+=(+scenario=shell_map +shell_map_dump=$root/build/tb/top/shell_map/$case_name.v$variant.txt) ;;
  flash_identify|flash_slot|flash_erase|flash_golden|reload_erase) options+=(+scenario=$scenario +boot_us=30) ;;
  reload_golden|reload_physics|reload_calibration)
    mkdir -p "$root/build/tb/top/reload"
    options+=(+scenario=reload +boot_us=30 +next_image_file="$root/build/tb/top/reload/$scenario.next") ;;
  reset_link0_fragment)
    options+=(+reset_domain=link0 +reset_in_fragment +reset_after_us=10 +trigger_period_ns=60000) ;;
  reset_memory|reset_core|reset_ethernet|reset_link[0-7]|reset_control|reset_transmit|reset_receive)
    options+=(+reset_domain=${scenario#reset_} +reset_after_us=90 +trigger_period_ns=60000) ;;
  *) echo "FAIL: unknown scenario $scenario"; exit 1 ;;
esac

log_dir=$root/build/tb/top/logs
mkdir -p "$log_dir"
log=$log_dir/${case_name}_$scenario${TB_NETLIST:+_gate}.log
coverage_file=$root/build/tb/top/coverage/${case_name}_$scenario.dat
mkdir -p "$(dirname "$coverage_file")"
status=0
# The first of repeated plusargs wins, so a limit in TB_OPTIONS goes first
limit=2000
[ "$scenario" = calibration ] && limit=2500
[ "$scenario" = reset_memory ] && limit=1200
[ "${scenario#shell_map}" != "$scenario" ] && limit=3000
[ "$scenario" = busy ] && limit=6000
[ "$scenario" = rates ] && limit=80000
# A finder that stops shows as a time-out long before this
[ "$case_name" = full_list_pad_gap ] && limit=1200
"$binary" ${TB_OPTIONS:-} +time_limit_us=$limit +case_dir="$case_dir" +links=$links \
  +variant=$variant +coverage_file="$coverage_file" "${options[@]}" > "$log" 2>&1 || status=$?
tail -n 30 "$log"
if [ $status != 0 ] || ! grep -q '^RESULT PASS' "$log"; then
  echo "FAIL: $case_name $scenario (log $log)"
  exit 1
fi
echo "PASS: $case_name $scenario"
