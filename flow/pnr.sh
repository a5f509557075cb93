#!/usr/bin/env bash
# usage: flow/pnr.sh IMAGE OUTDIR "SEEDS" NETLIST LPF
# The first seed is the committed one: its bitstream is packed and its
# placement is drawn.
set -euo pipefail
image=$1; out=$2; seeds=$3; netlist=$4; lpf=$5
mkdir -p "$out"
first=${seeds%% *}

# PLACE AND ROUTE, SEEDS SIDE BY SIDE
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --seed "$seed" \
    --json "$netlist" --lpf "$lpf" \
    --textcfg "$out/seed$seed.config" --report "$out/report_$seed.json" \
    --log "$out/pnr_$seed.log" --quiet \
    $( [ "$seed" = "$first" ] && echo --placed-svg "$out/placed.svg" ) &
done
status=0
for job in $(jobs -p); do wait "$job" || status=1; done

# BITSTREAM
ecppack --compress "$out/seed$first.config" "$out/tpc_$image.bit"

# SUMMARY
python3 flow/summarize.py --image "$image" --seeds "$seeds" --dir "$out"
exit $status
