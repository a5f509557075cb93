#!/usr/bin/env bash
# Builds and runs the control unit testbench; exits non-zero on any failure.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/control
mkdir -p "$out"
export TMPDIR=/tmp

verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
  -Wno-PINCONNECTEMPTY -Wno-INITIALDLY -Wno-PROCASSINIT -Wno-BLKSEQ \
  -Irtl/common --top-module control_unit_tb --Mdir "$out/obj" -o control_unit_tb \
  rtl/common/tpc_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/common/async_fifo.sv \
  rtl/control/*.sv tb/control/control_unit_tb.sv > "$out/build.log" 2>&1 || {
  tail -n 40 "$out/build.log"; echo "control_unit_tb: build failed"; exit 1; }

"$out/obj/control_unit_tb" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "^PASS control_unit_tb" "$out/run.log"
