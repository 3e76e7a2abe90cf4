#!/bin/sh
set -eu

variant=$1
out=${2:-build/ooc/core_$variant}
seed=${3:-1}
cd "$(dirname "$0")/../.."

case $variant in
  A) number=0 ;;
  B) number=1 ;;
  *) echo "usage: flow/ooc/core.sh A|B [outdir] [seed]" >&2; exit 2 ;;
esac
mkdir -p "$out"

packages="rtl/core/ltm_pkg.sv $(ls rtl/gen/*_pkg.sv | tr '\n' ' ') rtl/core/surround_pkg.sv"
modules=$(ls rtl/core/*.sv | grep -v _pkg.sv | tr '\n' ' ')

# SYNTHESIS
# The reset line's DCCA is read as its simulation model, a plain gate. Out
# of context nextpnr cannot route a global line from an unplaced port, and
# router1 stops on an assertion with the DCCA kept.
yosys -q -l "$out/yosys.log" \
  -p "read_slang --top ltm_core -G VARIANT=$number $packages $modules tb/cells/DCCA.v" \
  -p "setattr -set keep 1 w:*_copy %ci1 c:* %i" \
  -p "synth_ecp5 -top ltm_core -nowidelut -json $out/core.json" \
  -p "tee -o $out/utilization.txt stat"

# PLACE AND ROUTE
# One pipeline alone, with its ports left unplaced. 99 MHz is a third above
# the 74.25 MHz core clock.
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json "$out/core.json" --freq 99 --placer static --seed "$seed" \
  --report "$out/report.json" --log "$out/nextpnr.log"
