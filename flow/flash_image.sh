#!/usr/bin/env bash
# usage: flow/flash_image.sh GOLDEN.config PHYSICS.config CALIBRATION.config OUTDIR
set -euo pipefail
golden=$1; physics=$2; calibration=$3; out=$4
for config in "$golden" "$physics" "$calibration"; do
  [ -f "$config" ] || { echo "flash-image: no routed configuration $config (make pnr pnr-golden)"; exit 1; }
done
mkdir -p "$out"

# BITSTREAMS WITH THEIR NEXT BOOT ADDRESS
ecppack --compress --bootaddr 0x400000 "$golden" "$out/golden.bit" &
ecppack --compress --bootaddr 0x800000 "$physics" "$out/physics.bit" &
ecppack --compress --bootaddr 0x400000 "$calibration" "$out/calibration.bit" &
for job in $(jobs -p); do wait "$job"; done

# FLASH IMAGE
python3 flow/flash_image.py assemble "$out/tpc_flash.bin" "$out/golden.bit" "$out/physics.bit" "$out/calibration.bit"
python3 flow/flash_check.py "$out/tpc_flash.bin"

# ECPMULTI
# ecpmulti sets each bitstream's boot address to the next input's slot and the
# last one's to 0, whatever ecppack wrote, so its image sends a reload from
# calibration to the golden image and must fail the check on exactly that.
ecpmulti --flashsize 128 --input "$out/golden.bit" --input "$out/physics.bit" --input "$out/calibration.bit" \
  --address 0x400000 --address 0x800000 "$out/ecpmulti.bin" > "$out/ecpmulti.log" 2>&1
if python3 flow/flash_check.py "$out/ecpmulti.bin" > "$out/ecpmulti_check.txt" 2>&1; then
  echo "FAIL flash-image: the ecpmulti image passed the check"; exit 1
fi
grep "^FAIL" "$out/ecpmulti_check.txt"
grep -q ": 1 problem(s)$" "$out/ecpmulti_check.txt" &&
  grep -q "^FAIL calibration: next boot address 0x000000, expected 0x400000" "$out/ecpmulti_check.txt" || {
  echo "FAIL flash-image: the ecpmulti image failed otherwise than on the calibration boot address"; exit 1; }

# PLANTED OVERLAP
python3 flow/flash_image.py plant-overlap "$out/tpc_flash.bin" "$out/overlap.bin"
if python3 flow/flash_check.py "$out/overlap.bin" > "$out/overlap_check.txt" 2>&1; then
  echo "FAIL flash-image: the planted overlap passed the check"; exit 1
fi
grep "^FAIL" "$out/overlap_check.txt"
echo "flash-image: $out/tpc_flash.bin"
