#!/bin/bash
# usage: synth.sh VARIANT_NUMBER OUT_DIR SOURCES...
set -euo pipefail
variant=$1
out=$2
shift 2

yosys -q -l "$out/synth.log" -p "
read_verilog -lib +/ecp5/cells_bb.v
read_slang --top ltm_top -G VARIANT=$variant $*
synth_ecp5 -top ltm_top -nowidelut -json $out/ltm_top.json
tee -q -o $out/utilization.txt stat
"
grep -q "Number of cells" "$out/utilization.txt"
