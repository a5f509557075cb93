#!/usr/bin/env bash
# Out-of-context synthesis and place-and-route of one cluster finder at 100 MHz.
set -euo pipefail
cd "$(dirname "$0")/../.."
flow/ooc.sh cluster_finder 100 "${SEEDS:-1 2}" build/finder/ooc_cluster_finder \
  rtl/common/tpc_pkg.sv rtl/finder/finder_pkg.sv rtl/common/ram_sdp.sv rtl/common/sync_fifo.sv rtl/common/dsp_multiply.sv \
  rtl/finder/finder_list.sv rtl/finder/finder_queue.sv rtl/finder/finder_fifo.sv rtl/finder/finder_split.sv \
  rtl/finder/finder_peak.sv rtl/finder/finder_merge.sv rtl/finder/cluster_finder.sv

# Every multiplier registered on both sides, at most one LUT level to and from it
python3 flow/dsp_paths.py build/finder/ooc_cluster_finder/cluster_finder.json cluster_finder

# Logic levels in front of the registers of the merge walk's one-cycle loop,
# of the action register, and of every register that the logic of the four
# pops reaches, the peak test's included
python3 tb/finder/loop_levels.py build/finder/ooc_cluster_finder/cluster_finder.json cluster_finder 8 \
  --cone token_pop --cone merge_walk.list_pop --cone peak_pop --cone probe_pop \
  walk_queue.head_key walk_queue.read_next merge_walk.list.head_key merge_walk.list.slot_read merge_walk.body_read \
  merge_walk.moved peak_queue.read_ptr merge_walk.a
