#!/bin/sh
set -eu

out=${1:-build/ooc/video_out_A}
seed=${2:-1}
cd "$(dirname "$0")/../.."
mkdir -p "$out"

sources="rtl/core/ltm_pkg.sv rtl/shell/sync_2ff.sv rtl/shell/sync_reset.sv \
  rtl/shell/sync_toggle.sv rtl/shell/async_fifo.sv rtl/shell/video_timing.sv \
  rtl/shell/video_out.sv"

# SYNTHESIS
# A's port with the core latency that ltm_top gives it. The figure only sets
# a constant that is loaded after reset. An out-of-context run has no I/O
# cells, so the ODDRX1F of the forwarded clock is left out and the pin
# registers lose syn_useioff and are timed as fabric flops.
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -q -l "$out/yosys.log" \
  -p "read_slang --top video_out -G VARIANT=0 -G CORE_LATENCY=96 --blackboxed-module ODDRX1F $cells $sources" \
  -p "synth_ecp5 -top video_out -nowidelut" \
  -p "delete t:ODDRX1F; setattr -unset syn_useioff t:* w:*" \
  -p "write_json $out/video_out.json" \
  -p "tee -o $out/utilization.txt stat"

# PLACE AND ROUTE
# 198 MHz is a third above the 148.5 MHz pix clock. The FIFO write side runs
# on core and gets the core target of 99 MHz.
printf 'ctx.addClock("core_clk", 99)\nctx.addClock("port_clk", 198)\n' > "$out/clocks.py"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json "$out/video_out.json" --pre-pack "$out/clocks.py" --freq 198 --placer static --seed "$seed" \
  --report "$out/report.json" --log "$out/nextpnr.log"
