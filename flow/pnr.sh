#!/usr/bin/env bash
# usage: flow/pnr.sh IMAGE OUTDIR "SEEDS" NETLIST LPF
# The first seed is the committed one: its bitstream is packed and its
# placement is drawn.
set -euo pipefail
image=$1; out=$2; seeds=$3; netlist=$4; lpf=$5
mkdir -p "$out"
first=${seeds%% *}
device=(--85k --package CABGA554 --speed 7)

# An image over the device never legalises, so it is refused before placement.
nextpnr-ecp5 "${device[@]}" --json "$netlist" --lpf "$lpf" --pack-only \
  --log "$out/pack.log" --quiet
python3 flow/pack_check.py "$image" "$out/pack.log" | tee "$out/pack_check.txt"
if grep -q "KNOWN MISS" "$out/pack_check.txt"; then
  echo "pnr: $image does not fit the device, no placement attempted"
  exit 1
fi

# PLACE AND ROUTE, SEEDS SIDE BY SIDE
# Placement is wirelength-driven: with timing-driven placement neither router
# came near the end on the physics image. On the wirelength-driven placement
# router2 turned back after 10 to 20 iterations, so routing uses router1, whose
# choice the placed netlist carries, with timing-driven rip-up: from the same
# placements it met the core clock where plain router1 left it 1.5 to 3.1% short
# (runs/locked_shell_pnr.md). Neither router gives up on its own, so each
# routing run has a time limit. Routing starts from the placed netlist, so the
# placement picture exists whatever the router does; route_clocks.py restores
# the LPF clocks, which packing renamed.
route_limit=${PNR_ROUTE_LIMIT:-4h}
export PNR_LPF=$lpf

# PNR_FLOORPLAN=1 puts the block RAMs and multipliers of each unit in the
# sites of its region (flow/floorplan.py). PNR_SHELL_PLACEMENT names a shell
# placement file (flow/shell_placement.py), whose cells flow/shell_lock.py
# binds before placement. With both, the reference must have been placed with
# the same floorplan, so every bound shell block lies in its own region.
pre_place=()
if [ "${PNR_FLOORPLAN:-0}" = 1 ]; then
  pre_place+=(--pre-place flow/floorplan.py)
  export FLOORPLAN_REPORT=$out/floorplan.json
fi
if [ -n "${PNR_SHELL_PLACEMENT:-}" ]; then
  python3 flow/shell_placement.py --match "$PNR_SHELL_PLACEMENT" "$netlist"
  export SHELL_PLACEMENT=$PNR_SHELL_PLACEMENT
  pre_place+=(--pre-place flow/shell_lock.py)
fi

# PNR_TMDRIV=1 places for timing as well, for comparison with the default.
placer=(--placer static --router router1 --no-tmdriv)
if [ "${PNR_TMDRIV:-0}" = 1 ]; then
  placer=(--placer static --router router1)
fi

# A placement that stalls in legalisation never ends on its own, so each one
# has a time limit, and a seed that reaches it is recorded as failed.
# PNR_PLACE_ONLY=1 stops after placement, and PNR_ROUTE_ONLY=1 routes the
# placements that an earlier run left in OUTDIR.
place_limit=${PNR_PLACE_LIMIT:-45m}
place_only=${PNR_PLACE_ONLY:-0}
route_only=${PNR_ROUTE_ONLY:-0}

# flow/spill_refine.py moves core flip-flops that legalisation left far from
# their logic before routing starts (PNR_SPILL_REFINE=0 leaves them).
pre_route=(--pre-route flow/route_clocks.py)
if [ "${PNR_SPILL_REFINE:-1}" = 1 ]; then
  pre_route+=(--pre-route flow/spill_refine.py)
fi
export SPILL_RADIUS=${SPILL_RADIUS:-30}
status=0
for seed in $seeds; do
  (
    if [ "$route_only" = 1 ]; then
      [ -f "$out/placed_$seed.json" ] || exit 1
    else
      start=$(date +%s)
      placed=0
      timeout "$place_limit" nextpnr-ecp5 "${device[@]}" "${placer[@]}" --seed "$seed" \
        "${pre_place[@]}" --json "$netlist" --lpf "$lpf" --no-route --write "$out/placed_$seed.json" \
        --log "$out/place_$seed.log" --quiet || placed=$?
      seconds=$(( $(date +%s) - start ))
      case $placed in
        0) echo "placed in $seconds s" > "$out/place_$seed.status" ;;
        124) echo "FAIL placement stopped at the limit of $place_limit" > "$out/place_$seed.status" ;;
        *) echo "FAIL placement ended with status $placed after $seconds s" > "$out/place_$seed.status" ;;
      esac
      if [ "$placed" != 0 ]; then
        rm -f "$out/placed_$seed.json"
        exit 1
      fi
      [ "$place_only" = 1 ] && exit 0
    fi
    start=$(date +%s)
    routed=0
    SPILL_REPORT=$out/spill_$seed.tsv PNR_ARCS=$out/arcs_$seed.json.gz timeout "$route_limit" nextpnr-ecp5 "${device[@]}" \
      --json "$out/placed_$seed.json" --no-place --tmg-ripup \
      "${pre_route[@]}" --post-route flow/route_arcs.py --write "$out/routed_$seed.json" \
      --textcfg "$out/seed$seed.config" --report "$out/report_$seed.json" --detailed-timing-report \
      --log "$out/pnr_$seed.log" --quiet || routed=$?
    seconds=$(( $(date +%s) - start ))
    case $routed in
      124) echo "FAIL routing stopped at the limit of $route_limit" > "$out/route_$seed.status" ;;
      *) echo "routing ended with status $routed after $seconds s" > "$out/route_$seed.status" ;;
    esac

    # nextpnr exits non-zero on a failing clock, and the late endpoints are
    # what tells the causes apart, so they are listed whenever a report exists.
    if [ -f "$out/report_$seed.json" ]; then
      python3 flow/late_endpoints.py --margin 1 "$out/report_$seed.json" > "$out/late_$seed.txt"
    fi

    # CROSSINGS AND PINS
    # route_arcs.py runs only when routing finishes, so a missing dump fails.
    crossings=0
    python3 flow/crossing_paths.py --arcs "$out/arcs_$seed.json.gz" --list flow/crossings.tsv \
      --out "$out/crossings_$seed.md" > "$out/crossings_$seed.log" || crossings=1
    python3 flow/pin_timing.py "$out/arcs_$seed.json.gz" > "$out/pins_$seed.md" || crossings=1
    [ "$routed" = 0 ] && exit $crossings
    exit $routed
  ) &
done
for job in $(jobs -p); do wait "$job" || status=1; done

if [ "$place_only" = 1 ]; then
  python3 flow/summarize.py --image "$image" --seeds "$seeds" --dir "$out" --lpf "$lpf" --place-only || status=1
  exit $status
fi

# BITSTREAM
if [ -f "$out/seed$first.config" ]; then
  ecppack --compress "$out/seed$first.config" "$out/tpc_$image.bit"
else
  echo "pnr: seed $first wrote no configuration, no bitstream"
  status=1
fi

# PLACEMENT PICTURE
python3 flow/placement_png.py "$out/placed_$first.json" "$out/placement_$image.png" > "$out/placement_units.txt" || status=1

# SUMMARY
python3 flow/summarize.py --image "$image" --seeds "$seeds" --dir "$out" --lpf "$lpf" || status=1
exit $status
