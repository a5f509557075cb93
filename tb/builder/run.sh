#!/usr/bin/env bash
# Build the event builder testbench in Verilator and run its scenarios.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/builder
mkdir -p "$out"
export TMPDIR=/tmp

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -Mdir "$out/obj_tb" -o tb_event_builder --top-module tb_event_builder \
  rtl/common/tpc_pkg.sv rtl/common/sync_fifo.sv rtl/common/ram_sdp.sv rtl/common/reset_copy.sv \
  rtl/builder/builder_link.sv rtl/builder/event_builder.sv tb/builder/tb_event_builder.sv \
  > "$out/build_tb.log" 2>&1 || { tail -n 30 "$out/build_tb.log"; echo "FAIL build"; exit 1; }

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -Mdir "$out/obj_ring" -o tb_builder_ring --top-module tb_builder_ring \
  rtl/common/tpc_pkg.sv rtl/common/sync_fifo.sv rtl/common/ram_sdp.sv rtl/common/reset_sync.sv rtl/common/reset_copy.sv \
  rtl/common/sync_bits.sv rtl/common/async_fifo.sv rtl/builder/builder_link.sv \
  rtl/builder/event_builder.sv rtl/sdram/value_handshake.sv rtl/sdram/buffer_registers.sv rtl/sdram/sdram_buffer.sv \
  tb/models/sdram_model.sv tb/builder/tb_builder_ring.sv \
  > "$out/build_ring.log" 2>&1 || { tail -n 30 "$out/build_ring.log"; echo "FAIL build ring"; exit 1; }

failed=0
seed=1
for test in ${TESTS:-normal limit exclusion rejoin timeout mismatch reset rate}; do
  if "$out/obj_tb/tb_event_builder" +test="$test" +seed="$seed" > "$out/$test.log" 2>&1 \
     && grep -q "^PASS $test" "$out/$test.log"; then
    grep -E "^RATE|^rejoin:" "$out/$test.log" || true
    echo "pass $test"
  else
    grep -m 12 -E "ERROR|Fatal|FAIL" "$out/$test.log" || tail -n 12 "$out/$test.log"
    echo "FAIL $test"
    failed=1
  fi
  seed=$((seed + 1))
done
if [ -z "${TESTS:-}" ]; then
  if "$out/obj_ring/tb_builder_ring" > "$out/ring.log" 2>&1 && grep -q "^PASS ring" "$out/ring.log"; then
    grep -E "^held|^released" "$out/ring.log"
    echo "pass ring"
  else
    grep -m 12 -E "ERROR|Fatal|FAIL" "$out/ring.log" || tail -n 12 "$out/ring.log"
    echo "FAIL ring"
    failed=1
  fi
fi
exit $failed
