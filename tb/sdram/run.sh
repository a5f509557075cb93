#!/usr/bin/env bash
# Build the SDRAM buffer testbench in Verilator and run its scenarios.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/sdram
mkdir -p "$out"
export TMPDIR=/tmp

build() {
  local name=$1; shift
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -Mdir "$out/obj_$name" -o tb_$name --top-module tb_sdram_buffer "$@" \
    rtl/common/reset_sync.sv rtl/common/reset_copy.sv rtl/common/sync_bits.sv rtl/common/ram_sdp_outreg.sv \
    tb/primitives/DP16KD.v rtl/common/async_fifo.sv \
    rtl/sdram/value_handshake.sv rtl/sdram/buffer_registers.sv rtl/sdram/sdram_buffer.sv \
    tb/models/sdram_model.sv tb/sdram/tb_sdram_buffer.sv > "$out/build_$name.log" 2>&1 \
    || { tail -n 30 "$out/build_$name.log"; echo "FAIL build $name"; exit 1; }
}

run() {
  local binary=$1 test=$2 seed=$3
  if "$out/obj_$binary/tb_$binary" +test="$test" +seed="$seed" > "$out/${binary}_$test.log" 2>&1 \
     && grep -q "^PASS $test" "$out/${binary}_$test.log"; then
    grep -E "^RATE|^holdoff|blocks sent|lost in the reset" "$out/${binary}_$test.log" || true
    echo "pass $test"
  else
    tail -n 20 "$out/${binary}_$test.log"
    echo "FAIL $test"
    failed=1
  fi
}

# The register testbench takes every common and SDRAM unit, so new helpers need no list
build_registers() {
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -Mdir "$out/obj_registers" -o tb_registers --top-module tb_buffer_registers -GRING_LOG2=12 \
    rtl/common/tpc_pkg.sv $(ls rtl/common/*.sv | grep -v tpc_pkg) rtl/sdram/*.sv tb/primitives/*.v \
    tb/models/sdram_model.sv tb/sdram/tb_buffer_registers.sv > "$out/build_registers.log" 2>&1 \
    || { grep -E '%Error' "$out/build_registers.log" | head -n 30; echo "FAIL build registers"; failed=1; return 1; }
}

failed=0
build full -GRING_LOG2=23
build small -GRING_LOG2=12
run full basic 1
run small holdoff 2
run small stale 6
run full resets 3
run full rate 4
build fast -GRING_LOG2=23 -GCORE_PERIOD=5.0
run fast rate 5
if build_registers; then
  if "$out/obj_registers/tb_registers" > "$out/registers.log" 2>&1 && grep -q "^PASS registers" "$out/registers.log"; then
    grep -E "^(BUSY_TIME|WAIT_TIME|longest)" "$out/registers.log" || true
    echo "pass registers"
  else
    grep -E "ERROR|FAIL" "$out/registers.log" | head -n 30
    echo "FAIL registers"
    failed=1
  fi
fi
exit $failed
