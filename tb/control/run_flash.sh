#!/usr/bin/env bash
# usage: tb/control/run_flash.sh [four-state]   the flash controller testbench against the flash
# model in Verilator, or in Icarus (about 8 minutes); exits non-zero on any failure
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/flash_controller
mkdir -p "$out"
export TMPDIR=/tmp
sources="rtl/common/tpc_pkg.sv $(ls rtl/common/*.sv | grep -v tpc_pkg) rtl/control/*.sv
  tb/primitives/USRMCLK.v tb/models/spi_flash.sv tb/control/flash_controller_tb.sv"

if [ "${1:-}" = four-state ]; then
  iverilog -g2012 -I tb/control -o "$out/flash_controller_iv" -s flash_controller_tb $sources > "$out/build_iv.log" 2>&1 || {
    grep -v sorry "$out/build_iv.log"; echo "flash_controller_tb: Icarus build failed"; exit 1; }
  vvp -n "$out/flash_controller_iv" > "$out/flash_controller_iv.log" 2>&1 || true
  grep -v -E "^WARNING|^ +Time:" "$out/flash_controller_iv.log"
  grep -q "^PASS flash_controller_tb" "$out/flash_controller_iv.log"
  exit
fi

verilator --binary -j 2 --timing --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-INITIALDLY -Wno-PROCASSINIT -Wno-BLKSEQ -Wno-SYNCASYNCNET \
  -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -Irtl/common -Itb/control --top-module flash_controller_tb --Mdir "$out/obj" -o flash_controller_tb \
  $sources > "$out/build.log" 2>&1 || { tail -n 40 "$out/build.log"; echo "flash_controller_tb: build failed"; exit 1; }

"$out/obj/flash_controller_tb" > "$out/flash_controller.log" 2>&1 || true
cat "$out/flash_controller.log"
grep -q "^PASS flash_controller_tb" "$out/flash_controller.log"
