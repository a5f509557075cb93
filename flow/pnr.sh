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
# choice the placed netlist carries. Each placement is routed with plain
# router1 first, which has always finished. Where that misses a clock, the same
# placement is routed again with timing-driven rip-up (--tmg-ripup), which met
# the core clock where plain router1 left it 1.5 to 3.1% short, but cycled
# without end on placements far from it (runs/locked_shell_pnr.md). The rip-up
# result replaces the plain one only when it finishes within its own limit, so
# every placed seed keeps a routed figure, and only when its worst clock is
# better. Routing starts from the placed
# netlist, so the placement picture exists whatever the router does;
# route_clocks.py restores the LPF clocks, which packing renamed.
route_limit=${PNR_ROUTE_LIMIT:-3h}
ripup_limit=${PNR_RIPUP_LIMIT:-90m}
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
  # A partial lock (flow/shell_lock.py) seeds a reference run from an older
  # shell, so only a full lock needs the same shell netlist.
  if [ "${SHELL_LOCK_PARTIAL:-0}" != 1 ]; then
    python3 flow/shell_placement.py --match "$PNR_SHELL_PLACEMENT" "$netlist"
  fi
  export SHELL_PLACEMENT=$PNR_SHELL_PLACEMENT
  pre_place+=(--pre-place flow/shell_lock.py)
fi

# PNR_TMDRIV=1 places for timing as well, for comparison with the default;
# PNR_PLACER=heap takes the analytic placer instead of the static one.
placer=(--placer "${PNR_PLACER:-static}" --router router1 --no-tmdriv)
if [ "${PNR_TMDRIV:-0}" = 1 ]; then
  placer=(--placer "${PNR_PLACER:-static}" --router router1)
fi

# A placement that stalls in legalisation never ends on its own, so each one
# has a time limit, and a seed that reaches it is recorded as failed.
# PNR_PLACE_ONLY=1 stops after placement, and PNR_ROUTE_ONLY=1 routes the
# placements that an earlier run left in OUTDIR.
place_limit=${PNR_PLACE_LIMIT:-45m}
place_only=${PNR_PLACE_ONLY:-0}
route_only=${PNR_ROUTE_ONLY:-0}

# PNR_SPILL_REFINE=1 runs flow/spill_refine.py before routing, which moves
# core flip-flops that legalisation left far from their logic. It is off,
# because on one physics placement it doubled the routing time and lowered
# the core clock (5,191 s and 61.5 MHz against 2,652 s and 68.4 MHz).
pre_route=(--pre-route flow/route_clocks.py)
if [ "${PNR_SPILL_REFINE:-0}" = 1 ]; then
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
    route() {
      local name=$1 limit=$2; shift 2
      SPILL_REPORT=$out/spill_$name.tsv PNR_ARCS=$out/arcs_$name.json.gz timeout "$limit" nextpnr-ecp5 "${device[@]}" \
        --json "$out/placed_$seed.json" --no-place "$@" \
        "${pre_route[@]}" --post-route flow/route_arcs.py --write "$out/routed_$name.json" \
        --textcfg "$out/seed$name.config" --report "$out/report_$name.json" --detailed-timing-report \
        --log "$out/pnr_$name.log" --quiet
    }
    start=$(date +%s)
    routed=0
    rm -f "$out/report_$seed.json" "$out/report_${seed}_ripup.json"
    route "$seed" "$route_limit" || routed=$?
    seconds=$(( $(date +%s) - start ))
    case $routed in
      124) echo "FAIL routing stopped at the limit of $route_limit" > "$out/route_$seed.status" ;;
      *) echo "router1 ended with status $routed after $seconds s" > "$out/route_$seed.status" ;;
    esac

    # A missed clock ends router1 with a non-zero status and a report. The
    # rip-up run then starts from the same placement if every clock reached at
    # least PNR_RIPUP_WITHIN of its target, since rip-up gained at most 3.1%
    # and cycled on placements further off.
    near=0
    if [ "$routed" != 0 ] && [ "$routed" != 124 ] && [ -f "$out/report_$seed.json" ]; then
      python3 -c 'import json, sys; fmax = json.load(open(sys.argv[1]))["fmax"].values(); sys.exit(0 if fmax and min(f["achieved"] / f["constraint"] for f in fmax) >= float(sys.argv[2]) else 1)' \
        "$out/report_$seed.json" "${PNR_RIPUP_WITHIN:-0.95}" && near=1
      [ "$near" = 1 ] || echo "rip-up not tried: a clock below ${PNR_RIPUP_WITHIN:-0.95} of its target" >> "$out/route_$seed.status"
    fi
    if [ "$near" = 1 ] && [ "${PNR_RIPUP:-1}" = 1 ]; then
      start=$(date +%s)
      ripped=0
      route "${seed}_ripup" "$ripup_limit" --tmg-ripup || ripped=$?
      seconds=$(( $(date +%s) - start ))
      # The rip-up result is kept only when its worst clock, as a fraction of
      # its target, is above plain router1's: on physics seed 1 of a4d390a a
      # finished rip-up run gave 69.3 MHz on the core clock against 71.5.
      better=0
      if [ "$ripped" != 124 ] && [ -f "$out/report_${seed}_ripup.json" ]; then
        python3 -c 'import json, sys; worst = lambda p: min(f["achieved"] / f["constraint"] for f in json.load(open(p))["fmax"].values()); sys.exit(0 if worst(sys.argv[2]) > worst(sys.argv[1]) else 1)' \
          "$out/report_$seed.json" "$out/report_${seed}_ripup.json" && better=1
      fi
      if [ "$ripped" = 124 ] || [ ! -f "$out/report_${seed}_ripup.json" ]; then
        echo "rip-up stopped or failed (status $ripped after $seconds s, limit $ripup_limit), plain router1 kept" >> "$out/route_$seed.status"
      elif [ "$better" != 1 ]; then
        echo "rip-up ended with status $ripped after $seconds s with a worst clock no better than plain router1's, plain router1 kept" >> "$out/route_$seed.status"
      else
        echo "rip-up ended with status $ripped after $seconds s and replaces it" >> "$out/route_$seed.status"
        for kind in routed_%s.json seed%s.config report_%s.json pnr_%s.log arcs_%s.json.gz spill_%s.tsv; do
          plain=$(printf "$kind" "$seed"); ripup=$(printf "$kind" "${seed}_ripup")
          if [ -f "$out/$plain" ]; then mv "$out/$plain" "$out/$(printf "$kind" "${seed}_plain")"; fi
          if [ -f "$out/$ripup" ]; then mv "$out/$ripup" "$out/$plain"; fi
        done
        routed=$ripped
      fi
    fi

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
