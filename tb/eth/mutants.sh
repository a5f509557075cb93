#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/eth/mutants
rm -rf "$work"
mkdir -p "$work"

mutants=(
  "eth_register_engine.sv|cache_valid[word_step[2][3:2]] && source_equal|cache_valid[word_step[2][3:2]]|replay cache keyed by sequence number only"
  "eth_rx_mac.sv|crc == FCS_RESIDUE|1'b1|receive FCS not checked"
  "ethernet_unit.sv|.session_rst_n(session_tx_rst_n)|.session_rst_n(tx_rst_n)|last session number cleared by an eth_tx reset"
  "eth_record_sender.sv|if (!session_open) base_ptr <= ack_held;|;|pointers from zero after an eth_tx reset"
  "eth_record_sender.sv|if (!ring_up && session_open)|if (1'b0)|session kept over a ring reset"
  "eth_record_sender.sv|          carried <= '0;|          ;|carried words kept over a go-back or an open"
  "eth_record_sender.sv|waiting <= fetch_empty;|if (fetch_empty) waiting <= 1'b1;|wait for a pointer change kept after a fetch"
  "eth_record_sender.sv|ack_advancing <= offset_below(ack_words, offered_words);|ack_advancing <= 1'b1;|repeated acknowledge restarts the resend timer"
  "eth_record_sender.sv|ack_session_ok <= !session_difference[32] && !session_excess[32];|ack_session_ok <= 1'b1;|acknowledge session not checked"
  "eth_record_sender.sv|open_higher <= session_difference[32];|open_higher <= session_difference[32] ^ session_excess[32];|open with a lower session number accepted"
)

missed=0
for index in "${!mutants[@]}"; do
  IFS='|' read -r file pattern replacement name <<< "${mutants[$index]}"
  copy=$work/m$index/rtl
  mkdir -p "$copy"
  cp "$root"/rtl/eth/*.sv "$copy/"
  python3 - "$copy/$file" "$pattern" "$replacement" <<'PY' || { echo "mutant $index: pattern not found"; missed=1; continue; }
import sys
path, pattern, replacement = sys.argv[1:4]
text = open(path).read()
if pattern not in text:
    sys.exit(1)
open(path, "w").write(text.replace(pattern, replacement, 1))
PY
  if SKIP_LINT=1 "$root/tb/eth/run.sh" "$work/m$index" "$copy" > "$work/m$index.log" 2>&1; then
    echo "mutant $index ($name): NOT caught"
    missed=1
  elif grep -q "passed, [1-9][0-9]* failed" "$work/m$index/run.log"; then
    echo "mutant $index ($name): caught, $(grep -E 'passed, [0-9]+ failed' "$work/m$index/run.log")"
  else
    echo "mutant $index ($name): testbench did not finish"
    missed=1
  fi
done
exit $missed
