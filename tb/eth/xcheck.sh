#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/eth/icarus}
rtl=${2:-$root/rtl/eth}
mkdir -p "$out"

iverilog -g2012 -gsupported-assertions -o "$out/xcheck.vvp" -s tb_eth_xcheck \
  "$root"/rtl/common/reset_sync.sv "$root"/rtl/common/reset_copy.sv "$root"/rtl/common/sync_bits.sv "$root"/rtl/common/pulse_sync.sv \
  "$root"/rtl/common/async_fifo.sv "$root"/rtl/common/sync_fifo.sv "$root"/rtl/common/ram_sdp.sv "$root"/rtl/common/ram_sdp_outreg.sv "$root"/tb/primitives/DP16KD.v \
  "$rtl"/eth_pkg.sv "$rtl"/eth_handshake.sv "$rtl"/eth_rx_mac.sv \
  "$rtl"/eth_rx_parser.sv "$rtl"/eth_register_engine.sv \
  "$rtl"/eth_record_sender.sv "$rtl"/eth_registers.sv \
  "$rtl"/eth_tx_frame.sv "$rtl"/eth_tx_mac.sv "$rtl"/ethernet_unit.sv \
  "$root"/tb/eth/tb_eth_xcheck.sv 2> "$out/build.log" || { cat "$out/build.log"; exit 1; }

vvp -n "$out/xcheck.vvp" | tee "$out/run.log"
grep -q "^1 passed, 0 failed$" "$out/run.log"
