#!/usr/bin/env bash
# Build and run the Ethernet unit testbench in Verilator; exits non-zero on any failure.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/eth/tb}
mkdir -p "$out"
export TMPDIR=/tmp

verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-DECLFILENAME \
  --top-module tb_ethernet_unit -Mdir "$out/obj" -I"$root/tb/eth" \
  "$root"/rtl/common/reset_sync.sv "$root"/rtl/common/sync_bits.sv "$root"/rtl/common/pulse_sync.sv \
  "$root"/rtl/common/async_fifo.sv "$root"/rtl/common/sync_fifo.sv "$root"/rtl/common/ram_sdp.sv \
  "$root"/rtl/eth/eth_pkg.sv "$root"/rtl/eth/eth_handshake.sv "$root"/rtl/eth/eth_rx_mac.sv \
  "$root"/rtl/eth/eth_rx_parser.sv "$root"/rtl/eth/eth_register_engine.sv \
  "$root"/rtl/eth/eth_record_sender.sv "$root"/rtl/eth/eth_registers.sv \
  "$root"/rtl/eth/eth_tx_frame.sv "$root"/rtl/eth/eth_tx_mac.sv "$root"/rtl/eth/ethernet_unit.sv \
  "$root"/tb/eth/tb_ethernet_unit.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

"$out/obj/Vtb_ethernet_unit" | tee "$out/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$out/run.log"
