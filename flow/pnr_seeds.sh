#!/bin/bash
# usage: pnr_seeds.sh A|B "SEEDS"
set -uo pipefail
variant=$1
seeds=$2
netlist=build/synth/$variant/ltm_top.json

# A seed whose routing does not converge is stopped after 100 minutes and
# counts as a failed run.

pids=()
for seed in $seeds; do
  out=build/pnr/$variant-$seed
  mkdir -p "$out"
  ( python3 flow/stage.py "pnr-$variant-$seed" --in "$netlist" flow/ltm.lpf "flow/clocks-$variant.lpf" flow/floorplan.py flow/placement_dump.py flow/pnr.sh \
      --out "$out/ltm_top.config" "$out/routed.json" \
      -- timeout 100m flow/pnr.sh "$variant" "$seed" "$netlist" "$out" release \
    && python3 flow/stage.py "pack-$variant-$seed" --in "$out/ltm_top.config" --out "$out/ltm_top.bit" \
      -- ecppack --compress "$out/ltm_top.config" "$out/ltm_top.bit" ) > "$out/stage.log" 2>&1 &
  pids+=($!)
done

status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
exit $status
