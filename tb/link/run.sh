#!/usr/bin/env bash
# usage: tb/link/run.sh [receiver|decoder|lint]...   (all three by default)
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
out=${LINK_TB_OUT:-${BUILD:-build}/link/tb}
# LINK_RTL points the tests at another copy of the two units
rtl=${LINK_RTL:-rtl/link}
mkdir -p "$out"
steps=${*:-lint receiver decoder}
failures=0

common="rtl/common/tpc_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/common/ram_sdp.sv
        rtl/common/ram_sdp_outreg.sv tb/primitives/DP16KD.v"
multiplier="tb/primitives/MULT18X18D.v rtl/common/dsp_multiply.sv"

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

# LINT
if [[ " $steps " == *" lint "* ]]; then
  for top in link_receiver sequence_decoder; do
    verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY flow/lint.vlt $multiplier $common $rtl/$top.sv \
      --top-module $top \
      || fail "lint $top"
  done
fi

# RECEIVER
if [[ " $steps " == *" receiver "* ]]; then
  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module link_receiver_tb \
    -Mdir "$out/receiver_obj" -o link_receiver_tb \
    $common $rtl/link_receiver.sv tb/link/link_source.sv tb/link/link_receiver_tb.sv > "$out/receiver_build.log" 2>&1 \
    || { cat "$out/receiver_build.log"; exit 1; }

  run_receiver() {
    local name=$1 scenario=$2 seed=$3
    shift 3
    local dir=$out/$name
    mkdir -p "$dir"
    rm -f "$dir/output.txt"
    python3 tb/link/receiver_case.py generate --scenario "$scenario" --seed "$seed" \
      --stimulus "$dir/stimulus.txt" --meta "$dir/meta.json" --plusargs "$dir/plusargs.txt"
    if ! "$out/receiver_obj/link_receiver_tb" +stimulus="$dir/stimulus.txt" +output="$dir/output.txt" \
        +seed="$seed" $(cat "$dir/plusargs.txt") "$@" > "$dir/sim.log" 2>&1; then
      fail "$name simulation"
      return
    fi
    echo "== $name"
    python3 tb/link/receiver_case.py check --stimulus "$dir/stimulus.txt" --meta "$dir/meta.json" \
      --output "$dir/output.txt" || fail "$name"
  }

  run_receiver frames frames 11 +ready_percent=90
  run_receiver frames_b frames 12 +ready_percent=100
  run_receiver slip slip 21
  run_receiver high_water high_water 31
  run_receiver high_water_crc high_water_crc 32
  run_receiver overflow overflow 33
  run_receiver link_reset link_reset 41 +link_reset_length=17
  run_receiver core_reset core_reset 51 +core_reset_length=13
  run_receiver markers markers 61
fi

# DECODER
if [[ " $steps " == *" decoder "* ]]; then
  tb/link/run_decoder.sh || fail "decoder"
fi

if ((failures)); then
  echo "$failures failures"
  exit 1
fi
echo "all link tests passed"
