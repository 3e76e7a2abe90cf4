#!/usr/bin/env python3
import argparse
import json
import multiprocessing
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path[:0] = [str(ROOT / "model"), str(ROOT / "tests" / "cases")]

import scene_gen  # noqa: E402
from ltm import pipeline, units  # noqa: E402
from ltm.params import Settings  # noqa: E402

FRAME_SIZES = {"A": (1920, 1080), "B": (1280, 720)}
SHIFTS = range(6)
BACKGROUND_CHANGE = 0.02    # relative to frame 0, or
BACKGROUND_DN = 0.5         # in DN, below the read noise
SETTLE_CODES = 1.0          # tolerance of the tunnel step on the mean output code


# BACKGROUND MASK
def background_mask(sequence):
    # pixels whose noise-free radiance stays close to frame 0 in every frame
    still = sequence.radiance(0)
    mask = np.ones(still.shape[:2], dtype=bool)
    for frame in range(1, len(sequence)):
        change = np.abs(sequence.radiance(frame) - still)
        mask &= np.all((change <= BACKGROUND_CHANGE * still) | (change <= BACKGROUND_DN), axis=2)
    return mask


# ONE SEQUENCE AT ONE SIZE
def study(job):
    started = time.time()
    name, variant = job["sequence"], job["variant"]
    width, height = job["size"]
    length = scene_gen.sequence_entry(scene_gen.load_sequences(), name)["study_frames"]
    sequence = scene_gen.Sequence(name, width, height, frames=length)
    settings = Settings()
    mask = background_mask(sequence) if sequence.entry["kind"] == "oncoming" else None

    # Everything up to the surround bank is the same for every K, so each
    # frame is taken once and tone-mapped once per K.
    states = {shift: None for shift in job["shifts"]}
    frames = []
    for index in range(len(sequence)):
        raw = sequence.raw(index).astype(np.int64)
        channels, luminance, mean = pipeline.front_end(raw, settings)
        surround = units.surround_bank(luminance)
        row = dict(frame=index, mean=mean, keys={}, output={}, background={})
        for shift in job["shifts"]:
            state = states[shift]
            key_mean = units.smooth_mean(state, shift) if state is not None else settings.default_log << 1
            key = units.frame_key(key_mean, settings)
            rgb, _ = pipeline.tone_map(channels, surround, settings, key)
            row["keys"][shift] = key_mean
            row["output"][shift] = float(rgb.mean())
            if mask is not None:
                row["background"][shift] = float(rgb[mask].mean())
            states[shift] = units.smooth_update(state, mean, shift)
        frames.append(row)

    result = dict(sequence=name, variant=variant, size=[width, height], frames=frames,
                  seconds=time.time() - started)
    if mask is not None:
        result["background_fraction"] = float(mask.mean())
    else:
        result["step_frame"] = sequence.entry["gain"][-1][0]
    return result


# FIGURES
def largest_change(result, shift):
    # Frame 0 runs on DEFAULT_LOG, so changes are taken from frame 1 on.
    series = [row["background"][shift] for row in result["frames"][1:]]
    steps = np.abs(np.diff(series))
    at = int(np.argmax(steps))
    return float(steps[at]), at + 2


def settling(result, shift):
    """Frames after the step until the mean output stays within SETTLE_CODES of its final value."""
    frames = result["frames"]
    start = result["step_frame"]
    final = frames[-1]["output"][0]
    outside = [index for index, row in enumerate(frames[start:])
               if abs(row["output"][shift] - final) > SETTLE_CODES]
    if outside and outside[-1] == len(frames) - start - 1:
        return None
    return outside[-1] + 1 if outside else 0


def report(results, shifts):
    for result in results:
        width, height = result["size"]
        frames = result["frames"]
        print(f"\n{result['sequence']}, variant {result['variant']}, {width}x{height}, "
              f"{len(frames)} frames, {result['seconds']:.0f} s")
        means = [row["mean"] / 4096.0 for row in frames]
        print(f"  log mean {min(means):.3f} .. {max(means):.3f}, largest frame step "
              f"{np.abs(np.diff(means)).max():.3f} stops")
        if "background_fraction" in result:
            print(f"  background {100 * result['background_fraction']:.1f} % of the frame")
            print(f"  {'K':>2s} {'largest change':>15s} {'at frame':>9s} {'background range':>17s}")
            for shift in shifts:
                change, at = largest_change(result, shift)
                series = [row["background"][shift] for row in frames[1:]]
                print(f"  {shift:2d} {change:15.2f} {at:9d} {min(series):8.2f} .. {max(series):6.2f}")
        else:
            start = result["step_frame"]
            final = frames[-1]["output"][0]
            print(f"  step at frame {start}, final mean output {final:.2f}, tolerance {SETTLE_CODES:g} code")
            print(f"  {'K':>2s} {'settling frames':>15s} {'first bright frame':>19s} {'next':>7s}")
            for shift in shifts:
                settled = settling(result, shift)
                text = f"> {len(frames) - start - 1}" if settled is None else str(settled)
                print(f"  {shift:2d} {text:>15s} {frames[start]['output'][shift]:19.2f} "
                      f"{frames[start + 1]['output'][shift]:7.2f}")


def main():
    parser = argparse.ArgumentParser(description="Headlight and tunnel sequences through the model for each K.")
    parser.add_argument("--variant", action="append", choices=sorted(FRAME_SIZES))
    parser.add_argument("--sequence", action="append", help="sequence name (default: all)")
    parser.add_argument("--size", help="WIDTHxHEIGHT instead of the variant's full size")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--json", type=Path, help="write every frame's figures here")
    args = parser.parse_args()

    shifts = list(SHIFTS)
    names = args.sequence or scene_gen.sequence_names()
    jobs = []
    for variant in args.variant or sorted(FRAME_SIZES):
        size = FRAME_SIZES[variant]
        if args.size:
            size = tuple(int(n) for n in args.size.lower().split("x"))
        jobs += [dict(sequence=name, variant=variant, size=size, shifts=shifts) for name in names]

    started = time.time()
    with multiprocessing.Pool(max(1, args.jobs)) as pool:
        results = pool.map(study, jobs)
    report(results, shifts)
    print(f"\nRun time {time.time() - started:.0f} s with {args.jobs} jobs")

    if args.json:
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps(results, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
