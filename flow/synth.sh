#!/bin/bash
# usage: synth.sh VARIANT_NUMBER OUT_DIR SOURCES...
set -euo pipefail
variant=$1
out=$2
shift 2

# The device primitives are read from Yosys's own black-box library so that
# their parameters reach the netlist; it is referenced in place, never copied.
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
blackboxes=""
for cell in EHXPLLL IDDRX2F DELAYF ECLKSYNCB CLKDIVF ODDRX1F DCCA; do
  blackboxes="$blackboxes --blackboxed-module $cell"
done

# Registers named *_copy are fan-out copies of one value, kept apart so that
# each drives only its own group of cells. Synchronizer flip-flops are kept
# too, because merging those of the two cameras joins their pipelines. The
# design is flat once read, so they are found by their source file.
yosys -q -l "$out/synth.log" -p "
read_slang --top ltm_top -G VARIANT=$variant $blackboxes $cells $*
setattr -set keep 1 w:*_copy %ci1 c:* %i
select -assert-min 4 a:src=rtl/shell/sync_reset.sv* a:src=rtl/shell/sync_2ff.sv* %u t:* %i
setattr -set keep 1 a:src=rtl/shell/sync_reset.sv* a:src=rtl/shell/sync_2ff.sv* %u t:* %i
synth_ecp5 -top ltm_top -nowidelut -json $out/ltm_top.json
tee -q -o $out/utilization.txt stat
"
grep -Eq "[0-9]+ +cells" "$out/utilization.txt"
