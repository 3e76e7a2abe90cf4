#!/bin/bash
# usage: pnr.sh A|B SEED NETLIST OUT_DIR trial|release
set -euo pipefail
variant=$1
seed=$2
netlist=$3
out=$4
mode=$5

# A trial run records its figures even when a clock fails
timing=()
if [ "$mode" = trial ]; then
  timing=(--timing-allow-fail)
fi

# B's routing converges only with router2, whose negotiation clears the
# line stores' overuse; router1 stalled on every B placement. A routes with
# router1, and router2 stalled on A's seed 1.
router=router1
placer=(--placer static)
if [ "$variant" = B ]; then
  router=router2
fi

# B is placed by the analytic heap placer. On the per-camera netlist the
# static placer's four seeds all stalled in router2 above 500 overused wires,
# while one heap placement of four routed and met every clock.
if [ "$variant" = B ]; then
  placer=(--placer heap --placer-heap-beta 0.6)
fi

LTM_VARIANT=$variant LTM_NETLIST=$netlist LTM_PNR_OUT=$out nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" --lpf flow/ltm.lpf --lpf "flow/clocks-$variant.lpf" --pre-place flow/floorplan.py --post-route flow/placement_dump.py \
  "${placer[@]}" --router "$router" --seed "$seed" "${timing[@]}" \
  --report "$out/report.json" --detailed-timing-report --sdf "$out/pnr.sdf" \
  --write "$out/routed.json" --textcfg "$out/ltm_top.config" --log "$out/pnr.log"
