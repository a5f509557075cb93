#!/usr/bin/env bash
# Runs the common-cell testbenches in Icarus and Verilator.
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
out=build/common
mkdir -p "$out"

iverilog -g2012 -o "$out/ram_sdp_tb" rtl/common/ram_sdp.sv tb/common/ram_sdp_tb.sv
vvp -n "$out/ram_sdp_tb" | tee "$out/ram_sdp_icarus.log"
grep -q "^PASS ram_sdp collisions" "$out/ram_sdp_icarus.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ram_sdp_tb -Mdir "$out/verilator" \
  -o ram_sdp_tb rtl/common/ram_sdp.sv tb/common/ram_sdp_tb.sv > "$out/verilator_build.log"
"$out/verilator/ram_sdp_tb" | tee "$out/ram_sdp_verilator.log"
grep -q "^PASS ram_sdp collisions" "$out/ram_sdp_verilator.log"
