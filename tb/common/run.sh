#!/usr/bin/env bash
# Runs the common-cell testbenches in Icarus and Verilator.
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
out=${BUILD:-build}/common
mkdir -p "$out"

iverilog -g2012 -o "$out/ram_sdp_tb" rtl/common/ram_sdp.sv tb/common/ram_sdp_tb.sv
vvp -n "$out/ram_sdp_tb" | tee "$out/ram_sdp_icarus.log"
grep -q "^PASS ram_sdp collisions" "$out/ram_sdp_icarus.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ram_sdp_tb -Mdir "$out/verilator" \
  -o ram_sdp_tb rtl/common/ram_sdp.sv tb/common/ram_sdp_tb.sv > "$out/verilator_build.log"
"$out/verilator/ram_sdp_tb" | tee "$out/ram_sdp_verilator.log"
grep -q "^PASS ram_sdp collisions" "$out/ram_sdp_verilator.log"

outreg="rtl/common/ram_sdp_outreg.sv tb/primitives/DP16KD.v tb/common/ram_sdp_outreg_tb.sv"
iverilog -g2012 -s ram_sdp_outreg_tb -o "$out/ram_sdp_outreg_tb" $outreg
vvp -n "$out/ram_sdp_outreg_tb" | tee "$out/ram_sdp_outreg_icarus.log"
grep -q "^PASS ram_sdp_outreg$" "$out/ram_sdp_outreg_icarus.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ram_sdp_outreg_tb -Mdir "$out/ram_sdp_outreg" \
  -o ram_sdp_outreg_tb $outreg > "$out/ram_sdp_outreg_build.log" 2>&1 || { tail -n 30 "$out/ram_sdp_outreg_build.log"; exit 1; }
"$out/ram_sdp_outreg/ram_sdp_outreg_tb" | tee "$out/ram_sdp_outreg_verilator.log"
grep -q "^PASS ram_sdp_outreg$" "$out/ram_sdp_outreg_verilator.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module async_fifo_tb -Mdir "$out/async_fifo" \
  -o async_fifo_tb rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/ram_sdp_outreg.sv tb/primitives/DP16KD.v \
  rtl/common/async_fifo.sv \
  tb/common/async_fifo_tb.sv > "$out/async_fifo_build.log" 2>&1 || { tail -n 30 "$out/async_fifo_build.log"; exit 1; }
"$out/async_fifo/async_fifo_tb" | tee "$out/async_fifo.log"
grep -q "^PASS async_fifo$" "$out/async_fifo.log"

dsp="rtl/common/dsp_multiply.sv tb/primitives/MULT18X18D.v tb/common/dsp_multiply_tb.sv"
iverilog -g2012 -s dsp_multiply_tb -o "$out/dsp_multiply_tb" $dsp
vvp -n "$out/dsp_multiply_tb" | tee "$out/dsp_multiply_icarus.log"
grep -q "^PASS dsp_multiply$" "$out/dsp_multiply_icarus.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dsp_multiply_tb -Mdir "$out/dsp_multiply" \
  -o dsp_multiply_tb $dsp > "$out/dsp_multiply_build.log" 2>&1 || { tail -n 30 "$out/dsp_multiply_build.log"; exit 1; }
"$out/dsp_multiply/dsp_multiply_tb" | tee "$out/dsp_multiply_verilator.log"
grep -q "^PASS dsp_multiply$" "$out/dsp_multiply_verilator.log"
