#!/bin/sh
set -eu

variant=${3:-A}
out=${1:-build/ooc/host_$variant}
seed=${2:-1}
cd "$(dirname "$0")/../.."

case $variant in
  A) number=0 ;;
  B) number=1 ;;
  *) echo "usage: flow/ooc/host.sh [outdir] [seed] [A|B]" >&2; exit 2 ;;
esac
mkdir -p "$out"

sources="rtl/core/ltm_pkg.sv rtl/shell/sync_2ff.sv rtl/shell/spi_slave.sv \
  rtl/shell/host_regs.sv flow/ooc/host_unit.sv"

# SYNTHESIS
yosys -q -l "$out/yosys.log" \
  -p "read_slang --top host_unit -G VARIANT=$number $sources" \
  -p "synth_ecp5 -top host_unit -nowidelut -json $out/host.json" \
  -p "tee -o $out/utilization.txt stat"

# PLACE AND ROUTE
# 99 MHz is a third above the 74.25 MHz osc clock. The unit's ports carry no
# clock out of context, so paths that enter from osc registers of ltm_top
# (core_ready, i2c_busy and the like) are not timed here.
printf 'ctx.addClock("osc_clk", 99)\n' > "$out/clocks.py"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json "$out/host.json" --pre-pack "$out/clocks.py" --freq 99 --placer static --seed "$seed" \
  --report "$out/report.json" --log "$out/nextpnr.log"
