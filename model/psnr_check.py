#!/usr/bin/env python3
import argparse
import json
import multiprocessing
import sys
import time
import traceback
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
MEAN_TARGET = 35.0         # dB, mean over the scenes of one frame size
SCENE_TARGET = 32.0        # dB, every scene
FRAME_SIZES = {"A": (1920, 1080), "B": (1280, 720)}
SCORED_FRAME = 1           # frame 0 runs on the default key; a sequence scores its last frame


def psnr(test, reference):
    error = np.mean((test.astype(np.float64) - reference.astype(np.float64)) ** 2)
    return float("inf") if error == 0 else 10.0 * np.log10(255.0 ** 2 / error)


def import_model(model_dir):
    # Python puts this script's own folder first on the path, which would find
    # the checked-in model whatever --model-dir says.
    model_dir = Path(model_dir).resolve()
    sys.path[:] = [p for p in sys.path if Path(p or ".").resolve() != Path(__file__).resolve().parent]
    for path in (str(CASES), str(model_dir)):
        if path not in sys.path:
            sys.path.insert(0, path)
    import ltm
    from ltm import float_ref, params, pipeline, weights
    if Path(ltm.__file__).resolve().parent.parent != model_dir:
        raise ImportError(f"ltm was found in {Path(ltm.__file__).parent}, not in {model_dir}")
    return float_ref, params, pipeline, weights


def check_scene(job):
    started = time.time()
    result = dict(scene=job["scene"], variant=job["variant"], sequence=job["sequence"], psnr=None, error=None)
    try:
        float_ref, params, pipeline, weights = import_model(job["model_dir"])
        import scene_gen

        width, height = job["size"]
        if job["sequence"]:
            # Only the scored frame is tone-mapped, the others set the smoothed key.
            sequence = scene_gen.Sequence(job["scene"], width, height)
            raw = np.stack([sequence.raw(k) for k in range(len(sequence))])
            scored = len(sequence) - 1
            shift = params.KEY_SHIFT
            result["scene"] = f"{job['scene']}@{scored}"
        else:
            raw = scene_gen.generate(job["scene"], width, height)
            scored, shift = SCORED_FRAME, 0
        if raw.shape[1:] != (height, width) or len(raw) <= scored or raw.min() < 1 or raw.max() > 4094:
            raise ValueError(f"scene generator gave shape {raw.shape}, range {raw.min()}..{raw.max()}")

        settings = params.Settings()
        frames = list(raw)
        model = pipeline.run(frames, settings, job["variant"], smoothing=shift, pixels=[scored])
        reference = float_ref.run(frames, settings, list(weights.SIGMA), keep=True, smoothing=shift,
                                  pixels=[scored])

        model_rgb = np.asarray(model[scored]["rgb"])
        reference_rgb = reference[scored]["rgb"]
        if model_rgb.shape != reference_rgb.shape or model_rgb.dtype != np.uint8:
            raise ValueError(f"model output is {model_rgb.dtype} {model_rgb.shape}, "
                             f"expected uint8 {reference_rgb.shape}")

        # Deliberately broken model output, to show that the check can fail.
        if job["bad"]:
            rng = np.random.default_rng(7)
            noise = rng.integers(-24, 25, model_rgb.shape)
            model_rgb = np.clip(model_rgb.astype(np.int64) + noise, 0, 255).astype(np.uint8)

        result["psnr"] = psnr(model_rgb, reference_rgb)
        result["key_model"] = model[scored]["A"] / 4.0
        result["key_reference"] = reference[scored]["A"]
        selected = np.asarray(model[scored].get("sel", []))
        if selected.shape == reference[scored]["sel"].shape:
            result["sel_agree"] = float(np.mean(selected == reference[scored]["sel"]))
    except Exception:
        result["error"] = traceback.format_exc().strip().splitlines()[-1]
        result["trace"] = traceback.format_exc()
    result["seconds"] = time.time() - started
    return result


def report(results, variants, shift):
    misses = []
    for variant, (width, height) in variants:
        rows = sorted((r for r in results if r["variant"] == variant), key=lambda r: r["sequence"])
        print(f"\nVariant {variant}, {width}x{height}, frame {SCORED_FRAME} of each scene, "
              f"last frame of each sequence with K = {shift}")
        print(f"  {'scene':14s} {'PSNR dB':>8s} {'A model':>9s} {'A float':>9s} {'sel agree':>9s} {'time s':>7s}")
        figures = []
        for r in rows:
            if r["error"]:
                print(f"  {r['scene']:14s} {'error':>8s}   {r['error']}")
                misses.append(f"{variant} {r['scene']}: error: {r['error']}")
                continue
            figures.append(r["psnr"])
            agree = f"{100 * r['sel_agree']:8.2f}%" if "sel_agree" in r else f"{'-':>9s}"
            print(f"  {r['scene']:14s} {r['psnr']:8.2f} {r['key_model']:9.1f} {r['key_reference']:9.1f} "
                  f"{agree} {r['seconds']:7.1f}")
            if r["psnr"] < SCENE_TARGET:
                misses.append(f"{variant} {r['scene']}: {r['psnr']:.2f} dB is under {SCENE_TARGET:.0f} dB")
        if len(figures) == len(rows) and rows:
            mean = float(np.mean(figures))
            worst = min(rows, key=lambda r: r["psnr"])
            print(f"  mean {mean:.2f} dB, minimum {worst['psnr']:.2f} dB ({worst['scene']})")
            if mean < MEAN_TARGET:
                misses.append(f"{variant} mean: {mean:.2f} dB is under {MEAN_TARGET:.0f} dB")
        else:
            print("  mean and minimum not formed, scenes are missing")
            misses.append(f"{variant}: mean and minimum not formed")
    return misses


def main():
    parser = argparse.ArgumentParser(description="PSNR of the bit-exact model against the float reference.")
    parser.add_argument("--variant", action="append", choices=sorted(FRAME_SIZES),
                        help="frame size to check (default: both)")
    parser.add_argument("--scene", action="append", help="scene to check (default: all in the catalog)")
    parser.add_argument("--sequence", action="append",
                        help="sequence to check (default: all, unless --scene is given)")
    parser.add_argument("--size", help="WIDTHxHEIGHT instead of the variant's full size")
    parser.add_argument("--model-dir", type=Path, default=ROOT / "model", help="folder that holds ltm")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds for the whole run")
    parser.add_argument("--json", type=Path, help="write the figures here")
    parser.add_argument("--selftest-bad", action="store_true",
                        help="add noise to the model output; the check must then fail")
    args = parser.parse_args()

    try:
        _, params, _, _ = import_model(args.model_dir)
        import scene_gen
        chosen = args.scene or args.sequence
        names = [(name, False) for name in (args.scene or ([] if chosen else scene_gen.scene_names()))]
        names += [(name, True) for name in (args.sequence or ([] if chosen else scene_gen.sequence_names()))]
    except Exception:
        traceback.print_exc()
        print("FAIL: the model, the float reference or the scene generator cannot be loaded")
        return 2

    variants = []
    for variant in args.variant or sorted(FRAME_SIZES):
        size = FRAME_SIZES[variant]
        if args.size:
            size = tuple(int(n) for n in args.size.lower().split("x"))
        variants.append((variant, size))

    # Sequences go first because they take longest.
    jobs = [dict(scene=name, sequence=sequence, variant=variant, size=size, model_dir=str(args.model_dir),
                 bad=args.selftest_bad)
            for sequence in (True, False) for variant, size in variants
            for name, is_sequence in names if is_sequence == sequence]

    started = time.time()
    pool = multiprocessing.Pool(max(1, args.jobs))
    pending = [(job, pool.apply_async(check_scene, (job,))) for job in jobs]
    results = []
    for job, future in pending:
        remaining = max(1.0, args.timeout - (time.time() - started))
        try:
            results.append(future.get(remaining))
        except multiprocessing.TimeoutError:
            results.append(dict(scene=job["scene"], variant=job["variant"], sequence=job["sequence"], psnr=None,
                                error=f"timed out after {args.timeout:.0f} s", seconds=0.0))
        except Exception as failure:
            results.append(dict(scene=job["scene"], variant=job["variant"], sequence=job["sequence"], psnr=None,
                                error=f"worker failed: {failure!r}", seconds=0.0))
    pool.terminate()
    pool.join()

    for r in results:
        if r.get("trace"):
            print(f"\n{r['variant']} {r['scene']}:\n{r['trace']}", file=sys.stderr)

    misses = report(results, variants, params.KEY_SHIFT)
    elapsed = time.time() - started
    if args.json:
        args.json.write_text(json.dumps(dict(results=[{k: v for k, v in r.items() if k != "trace"}
                                                      for r in results],
                                             misses=misses, seconds=elapsed), indent=1))

    print(f"\nRun time {elapsed:.0f} s with {args.jobs} jobs")
    if args.selftest_bad:
        print("Model output was perturbed on purpose (--selftest-bad)")
    for miss in misses:
        print(f"MISS {miss}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
