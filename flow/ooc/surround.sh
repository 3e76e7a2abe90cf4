#!/bin/sh
set -eu

variant=$1
out=${2:-build/ooc/surround_$variant}
seed=${3:-1}
cd "$(dirname "$0")/../.."

case $variant in
  A) params="-G PPC=2 -G COLS=960 -G LAYOUT=0" ;;
  B) params="-G PPC=1 -G COLS=1280 -G LAYOUT=1" ;;
  *) echo "usage: flow/ooc/surround.sh A|B [outdir] [seed]" >&2; exit 2 ;;
esac
mkdir -p "$out"

sources="rtl/core/ltm_pkg.sv rtl/gen/ltm_weights_pkg.sv rtl/core/surround_pkg.sv \
  rtl/core/sdp_ram.sv rtl/core/line_store.sv rtl/core/surround_tree.sv \
  rtl/core/surround_vertical.sv rtl/core/surround_horizontal.sv rtl/core/surround_bank.sv"

# SYNTHESIS
yosys -q -l "$out/yosys.log" \
  -p "read_slang --top surround_bank $params $sources" \
  -p "setattr -set keep 1 w:*_copy %ci1 c:* %i" \
  -p "synth_ecp5 -top surround_bank -nowidelut -json $out/surround.json" \
  -p "tee -o $out/utilization.txt stat"

# PLACE AND ROUTE
# 99 MHz is a third above the 74.25 MHz core clock.
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json "$out/surround.json" --freq 99 --placer static --seed "$seed" \
  --report "$out/report.json" --log "$out/nextpnr.log"
