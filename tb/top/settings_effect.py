#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_vectors  # noqa: E402


def outputs(ltm, frames, base, schedule, variant, geometry):
    current = base
    per_frame = []
    for index in range(len(frames)):
        if index in schedule:
            current = gen_vectors.make_settings(current, schedule[index])
        per_frame.append(current)
    results = ltm.pipeline.run(frames, per_frame, variant, geometry=geometry, smoothing=ltm.params.KEY_SHIFT)
    return np.stack([r["rgb"] for r in results]).astype(np.int64)


def main():
    parser = argparse.ArgumentParser(
        description="Pixels of camera 0 that each committed register changes, reverted one at a time.")
    parser.add_argument("case", type=Path)
    parser.add_argument("--variant", choices=("A", "B"), default="A")
    parser.add_argument("--frame", type=int, help="only the commit taken at this frame")
    args = parser.parse_args()

    gen_vectors.load_model(gen_vectors.ROOT / "model")
    ltm = gen_vectors.ltm
    case = json.loads(args.case.read_text())
    geometry = gen_vectors.resolve_geometry(case, args.variant, False)
    rows = {int(k): v for k, v in case.get("rows", {}).get("0", {}).items()}
    frames = gen_vectors.make_frames(case.get("scene", {}), 0, case["frames"], geometry)
    frames = [f[:rows.get(i, geometry.v_active)] for i, f in enumerate(frames)]
    base = gen_vectors.make_settings(ltm.Settings(), case.get("settings", {}))
    schedule = {int(frame): values for frame, values in case["schedule"]}
    reference = outputs(ltm, frames, base, schedule, args.variant, geometry)
    beat = 2 if args.variant == "A" else 1

    # Each register of a commit goes back to the value it had before, alone.
    unseen = 0
    for frame, values in sorted(schedule.items()):
        if args.frame is not None and frame != args.frame:
            continue
        before = base
        for earlier in sorted(f for f in schedule if f < frame):
            before = gen_vectors.make_settings(before, schedule[earlier])
        for name, value in values.items():
            items = [(f"ccm_{i // 3}{i % 3}", i) for i in range(9)] if name == "ccm" else [(name, None)]
            for label, index in items:
                changed = {f: dict(v) for f, v in schedule.items()}
                if index is None:
                    old = getattr(before, name)
                    changed[frame][name] = old
                    same = old == value
                else:
                    ccm = list(value)
                    ccm[index] = before.ccm[index]
                    changed[frame]["ccm"] = ccm
                    same = before.ccm[index] == value[index]
                differ = (outputs(ltm, frames, base, changed, args.variant, geometry)[frame] != reference[frame]).any(-1)
                unseen += same or not differ.any()
                print(f"frame {frame} {label:12s} {'unchanged' if same else f'{int(differ.sum()):5d} pixels'}"
                      f"  beat 0 of row 0 {'changes' if differ[0, :beat].any() else 'same'}")
    if unseen:
        print(f"FAIL {unseen} registers change no pixel of the frame that takes them")
    return 1 if unseen else 0


if __name__ == "__main__":
    sys.exit(main())
