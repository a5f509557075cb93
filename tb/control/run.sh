#!/usr/bin/env bash
# Runs the control unit and I/O ring testbenches; exits non-zero on any failure.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/control
mkdir -p "$out"
export TMPDIR=/tmp
status=0

# CONTROL UNIT, VERILATOR
verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-INITIALDLY -Wno-PROCASSINIT -Wno-BLKSEQ -Wno-SYNCASYNCNET \
  -Irtl/common -Itb/control --top-module control_unit_tb --Mdir "$out/obj" -o control_unit_tb \
  rtl/common/tpc_pkg.sv rtl/common/reset_sync.sv rtl/common/reset_copy.sv rtl/common/sync_bits.sv rtl/common/pulse_sync.sv rtl/common/ram_sdp.sv \
  rtl/control/*.sv tb/control/control_unit_tb.sv > "$out/build.log" 2>&1 || {
  tail -n 40 "$out/build.log"; echo "control_unit_tb: build failed"; exit 1; }

"$out/obj/control_unit_tb" > "$out/control_unit.log" 2>&1 || true
cat "$out/control_unit.log"
grep -q "^PASS control_unit_tb" "$out/control_unit.log" || status=1

# CONTROL UNIT, ICARUS (FOUR-STATE)
iverilog -g2012 -I tb/control -o "$out/control_unit_iv" -s control_unit_tb \
  rtl/common/tpc_pkg.sv rtl/common/reset_sync.sv rtl/common/reset_copy.sv rtl/common/sync_bits.sv rtl/common/pulse_sync.sv rtl/common/ram_sdp.sv \
  rtl/control/*.sv tb/control/control_unit_tb.sv > "$out/control_unit_iv_build.log" 2>&1 || {
  cat "$out/control_unit_iv_build.log"; echo "control_unit_tb: Icarus build failed"; exit 1; }

vvp -n "$out/control_unit_iv" > "$out/control_unit_iv.log" 2>&1 || true
grep -E "^(PASS|FAIL)" "$out/control_unit_iv.log" | sed 's/^/four-state: /' || true
grep -q "^PASS control_unit_tb" "$out/control_unit_iv.log" || status=1

# PHY MANAGEMENT, BUFFER WINDOW AND REFUSED TRIGGERS, VERILATOR
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Irtl/common -Itb/control --top-module management_tb --Mdir "$out/management" -o management_tb \
  rtl/common/tpc_pkg.sv rtl/common/reset_sync.sv rtl/common/reset_copy.sv rtl/common/sync_bits.sv rtl/common/pulse_sync.sv rtl/common/ram_sdp.sv \
  rtl/control/*.sv tb/models/mdio_phy.sv tb/control/management_tb.sv > "$out/management_build.log" 2>&1 || {
  grep -E '%Error' "$out/management_build.log" | head -n 20; echo "management_tb: build failed"; exit 1; }

"$out/management/management_tb" > "$out/management.log" 2>&1 || true
grep -E "^(PASS|FAIL)|MDIO PHY ERROR" "$out/management.log" | head -n 40 || true
grep -q "^PASS management_tb" "$out/management.log" || status=1

# I/O RING, ICARUS
iverilog -g2012 -o "$out/io_ring_tb" -s io_ring_tb \
  tb/primitives/EHXPLLL.v tb/primitives/IDDRX1F.v tb/primitives/ODDRX1F.v tb/primitives/USRMCLK.v \
  tb/models/sdram_model.sv rtl/top/clock_generator.sv rtl/top/io_ring.sv tb/control/io_ring_tb.sv \
  > "$out/io_ring_build.log" 2>&1 || { cat "$out/io_ring_build.log"; echo "io_ring_tb: build failed"; exit 1; }

vvp -n "$out/io_ring_tb" > "$out/io_ring.log" 2>&1 || true
grep -E "PASS|FAIL" "$out/io_ring.log" || true
grep -q "^PASS io_ring_tb" "$out/io_ring.log" || status=1

exit $status
