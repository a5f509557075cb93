#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-${BUILD:-$root/build}/eth/tb}
rtl=${2:-$root/rtl/eth}
mkdir -p "$out"
export TMPDIR=/tmp

sources=("$root"/tb/primitives/DP16KD.v "$root"/rtl/common/reset_sync.sv "$root"/rtl/common/reset_copy.sv "$root"/rtl/common/sync_bits.sv "$root"/rtl/common/pulse_sync.sv
  "$root"/rtl/common/async_fifo.sv "$root"/rtl/common/sync_fifo.sv "$root"/rtl/common/ram_sdp.sv "$root"/rtl/common/ram_sdp_outreg.sv
  "$rtl"/eth_pkg.sv "$rtl"/eth_handshake.sv "$rtl"/eth_rx_mac.sv "$rtl"/eth_rx_parser.sv
  "$rtl"/eth_register_engine.sv "$rtl"/eth_record_sender.sv "$rtl"/eth_registers.sv
  "$rtl"/eth_tx_frame.sv "$rtl"/eth_tx_mac.sv "$rtl"/ethernet_unit.sv)

# LINT
# Mutant copies skip it, since a planted fault may leave a signal unused.
# The block RAM model is waived as in flow/lint.vlt, whose pattern is relative.
if [ "${SKIP_LINT:-0}" != 1 ]; then
printf '`verilator_config\nlint_off -file "%s/tb/primitives/*"\n' "$root" > "$out/lint.vlt"
verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module ethernet_unit "$out/lint.vlt" "${sources[@]}" > "$out/lint.log" 2>&1 \
  || { cat "$out/lint.log"; exit 1; }
# Synthesis reads the block RAM's ports from the installed library, as flow/ooc.sh does.
awk '/^module DP16KD\(/,/^endmodule/' "$(yosys-config --datdir)/ecp5/cells_sim.v" > "$out/DP16KD_ports.v"
grep -q '^endmodule' "$out/DP16KD_ports.v" || { echo "FAIL: no DP16KD in cells_sim.v"; exit 1; }
yosys -q -p "read_slang --blackboxed-module DP16KD --top ethernet_unit $out/DP16KD_ports.v ${sources[*]:1}" > "$out/slang.log" 2>&1 \
  || { cat "$out/slang.log"; exit 1; }
fi

# SIMULATION
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-DECLFILENAME \
  --top-module tb_ethernet_unit -Mdir "$out/obj" -I"$root/tb/eth" \
  "${sources[@]}" \
  "$root"/tb/eth/tb_ethernet_unit.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

"$out/obj/Vtb_ethernet_unit" > "$out/run.log" 2>&1 || true
grep -v "^- " "$out/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$out/run.log"
