#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import scene_gen  # noqa: E402

FRAME_LINE = re.compile(r"^FRAME port(\d) case_frame=(-?\d+) mode=(\w) latency_ps=(-?\d+) lines=(\d+)", re.M)


# CAPTURED FRAMES
def captured_frames(out, camera, width, height):
    # The capture dumps every pixel of each frame that maps to a sensor
    # frame, in the order of the FRAME lines of the log, so the log is needed
    # to cut the dump into frames. Unmapped frames print a latency of -1.
    log = (out / "sim.log").read_text()
    dump = (out / f"captured_cam{camera}.bin").read_bytes()
    frame_bytes = width * height * 3
    frames = {}
    position = 0
    for port, case_frame, _, latency, lines in FRAME_LINE.findall(log):
        if int(port) != camera or int(latency) == -1:
            continue
        size = min(int(lines), height) * width * 3
        if int(case_frame) in frames:
            raise ValueError(f"case frame {case_frame} captured twice on port {camera}")
        if size == frame_bytes and position + size <= len(dump):
            frames[int(case_frame)] = np.frombuffer(dump, np.uint8, size, position).reshape(height, width, 3)
        position += size

    # only the frame open when the run ended may follow the last FRAME line
    if position > len(dump) or len(dump) - position >= frame_bytes:
        raise ValueError(f"captured_cam{camera}.bin holds {len(dump)} bytes, the log accounts for {position}")
    return frames


# MODEL STUDY
STUDIES = {}


def study_module():
    if str(ROOT / "model") not in sys.path:
        sys.path.append(str(ROOT / "model"))
    import smoothing_study
    return smoothing_study


def background_mask(name, width, height):
    # the study's own mask, over the study's frames of the sequence
    smoothing_study = study_module()
    length = scene_gen.sequence_entry(scene_gen.load_sequences(), name)["study_frames"]
    return smoothing_study.background_mask(scene_gen.Sequence(name, width, height, frames=length))


def tunnel_study(name, variant, width, height):
    # The final value and the model's settling need the study's whole run of
    # the sequence, so B's two cameras share one.
    smoothing_study = study_module()
    from ltm.params import KEY_SHIFT
    if (name, width, height) not in STUDIES:
        job = dict(sequence=name, variant=variant, size=(width, height), shifts=[0, KEY_SHIFT])
        STUDIES[name, width, height] = smoothing_study.study(job)
    return smoothing_study, KEY_SHIFT, STUDIES[name, width, height]


# FRAMES OF ONE CAMERA
def codes(value):
    return f"{value:g} code" + ("" if value == 1 else "s")


def span(first, frames):
    return (f"frames {frames[0]} to {frames[-1]} (sequence frames {first + frames[0]} to "
            f"{first + frames[-1]})")


def camera_frames(out, case, camera):
    geometry = case["geometry_resolved"]
    width, height = geometry["h_active"], geometry["v_active"]
    count = case["frames_generated"]
    scene = case["scene"]
    if scene.get("kind") != "sequence":
        raise ValueError("key figures need a scene of kind sequence")

    # Frame 0 runs on DEFAULT_LOG, so the figures start at frame 1, and every
    # frame from there on must be compared and captured.
    frames = list(range(1, count))
    modes = case["modes"][str(camera)]
    if len(frames) < 2:
        raise ValueError(f"{count} frames give no change between frames 1 and later")
    not_exact = [f for f in frames if modes[f] != "E"]
    if not_exact:
        raise ValueError(f"camera {camera} frames {not_exact} are not compared exactly")
    captured = captured_frames(out, camera, width, height)
    missing = [f for f in frames if f not in captured]
    if missing:
        raise ValueError(f"camera {camera} frames {missing} missing from the capture")
    expected = np.fromfile(out / f"expected_cam{camera}_alt0.bin", np.uint8)
    if expected.size != count * height * width * 3:
        raise ValueError(f"expected_cam{camera}_alt0.bin holds {expected.size} bytes, not {count} frames")
    return dict(name=scene["names"][camera % len(scene["names"])], first=scene.get("first", 0), frames=frames,
                captured=captured, expected=expected.reshape(count, height, width, 3), width=width,
                height=height)


def mean_codes(data, mask):
    frames = data["frames"]
    rtl = [float(data["captured"][f][mask].mean()) for f in frames]
    model = [float(data["expected"][f][mask].mean()) for f in frames]
    if not all(np.isfinite(rtl)):
        raise ValueError("mean output code not finite")
    return rtl, model


# FIGURES OF ONE CAMERA
def settling_figure(case, camera, name, first, frames, rtl, model, limit):
    geometry = case["geometry_resolved"]
    smoothing_study, shift, result = tunnel_study(name, case["variant"], geometry["h_active"], geometry["v_active"])
    tolerance = smoothing_study.SETTLE_CODES
    rows = result["frames"]
    step = result["step_frame"] - first
    if step < frames[0]:
        raise ValueError(f"the step at sequence frame {result['step_frame']} is not inside the run")
    if first + frames[-1] >= len(rows):
        raise ValueError(f"the run goes past the study's {len(rows)} frames of {name}")
    final = rows[-1]["output"][0]
    problems = []

    # the study must run the same frames as the case's model
    study = [rows[first + f]["output"][shift] for f in frames]
    other = [f for f, a, b in zip(frames, study, model) if abs(a - b) > 1e-6]
    if other:
        problems.append(f"camera {camera} model study differs from the case's model in frames {other}")

    # last frame outside the tolerance, from the step on
    outside = [f for f, value in zip(frames, rtl) if f >= step and abs(value - final) > tolerance]
    settled = outside[-1] + 1 - step if outside else 0
    seen = frames[-1] - step
    model_settled = smoothing_study.settling(result, shift)
    model_text = f"{model_settled} frames" if model_settled is not None else "no settling"
    distances = [value - final for value in rtl]

    lines = [f"  KEY camera {camera} final value {final:.2f} (model, frame {len(rows) - 1} at K = 0), "
             f"tolerance {tolerance:g} code"]
    if outside and outside[-1] == frames[-1]:
        lines.append(f"  KEY camera {camera} not settled by frame {frames[-1]}, bound {limit} frames, "
                     f"{span(first, frames)}")
        problems.append(f"camera {camera} still {abs(distances[-1]):.2f} codes from the final value in the last "
                        f"frame {frames[-1]}")
    else:
        lines.append(f"  KEY camera {camera} settles {settled} frames after the step at frame {step} (within "
                     f"tolerance from frame {step + settled} through {frames[-1]}), bound {limit} frames, "
                     f"model study {model_text} over {len(rows)} frames at K = {shift}, {span(first, frames)}")
        if settled > limit:
            problems.append(f"camera {camera} settles {settled} frames after the step (frame {step + settled}), "
                            f"over the bound of {limit}")
    if seen < limit + 3:
        problems.append(f"camera {camera} run ends {seen} frames after the step, too few to see the bound of "
                        f"{limit} frames and 3 more")
    return problems, lines, distances


def apart_figure(case, camera, figure, loaded):
    # Frames where this camera's whole picture moves by more than "moving"
    # codes and by "ratio" times the change of every other camera. Cameras
    # that shared or crossed their key states would move together.
    others = [c for c in range({"A": 1, "B": 2}[case["variant"]]) if c != camera]
    if not others:
        raise ValueError("the apart figure needs a second camera")
    whole = np.ones((loaded(camera)["height"], loaded(camera)["width"]), dtype=bool)
    series = {c: mean_codes(loaded(c), whole) for c in [camera] + others}
    frames, first = loaded(camera)["frames"], loaded(camera)["first"]
    if any(loaded(c)["frames"] != frames for c in others):
        raise ValueError("the cameras were captured over different frames")
    moving, ratio = figure["moving"], figure["ratio"]
    changes = {c: np.abs(np.diff(rtl)) for c, (rtl, _) in series.items()}
    largest_other = np.max([changes[c] for c in others], axis=0)
    apart = [i for i in range(len(frames) - 1)
             if changes[camera][i] > moving and changes[camera][i] >= ratio * largest_other[i]]

    others_text = f"camera{'s' if len(others) > 1 else ''} {', '.join(map(str, others))}"
    lines = [f"  KEY camera {camera} against {others_text}, change of the whole picture's mean output code",
             f"  KEY {'frame':>5s} " + " ".join(f"{'camera ' + str(c):>9s}" for c in [camera] + others)]
    for i, frame in enumerate(frames[1:]):
        row = " ".join(f"{changes[c][i]:9.2f}" for c in [camera] + others)
        lines.append(f"  KEY {frame:5d} {row}{'  apart' if i in apart else ''}")

    problems = []
    for c, (rtl, model) in series.items():
        differing = [f for f, a, b in zip(frames, rtl, model) if a != b]
        if differing:
            problems.append(f"camera {c} whole picture differs from the model in frames {differing}")
    condition = f"moves by more than {codes(moving)} and {ratio:g} times as much as {others_text}"
    if apart:
        largest = max(apart, key=lambda i: changes[camera][i])
        lines.append(f"  KEY camera {camera} {condition} into frames {', '.join(str(frames[i + 1]) for i in apart)} "
                     f"(largest {changes[camera][largest]:.2f} codes against {largest_other[largest]:.2f}), "
                     f"{span(first, frames)}")
    else:
        problems.append(f"camera {camera} never {condition}, {span(first, frames)}")
    return problems, lines


def camera_figure(case, camera, figure, loaded, bound, settle_bound):
    if figure["figure"] == "apart":
        return apart_figure(case, camera, figure, loaded)
    data = loaded(camera)
    name, first, frames = data["name"], data["first"], data["frames"]
    width, height = data["width"], data["height"]
    problems = []

    if figure["figure"] == "background":
        mask = background_mask(name, width, height)
        if not mask.any():
            raise ValueError(f"{name} has no background at {width}x{height}")
        title = f"background ({100 * mask.mean():.1f} % of the frame)"
    elif figure["figure"] in ("picture", "settling"):
        mask = np.ones((height, width), dtype=bool)
        title = "whole picture"
    else:
        raise ValueError(f"unknown key figure {figure['figure']!r}")
    rtl, model = mean_codes(data, mask)

    settle_problems, settle_lines, distances = [], [], None
    if figure["figure"] == "settling":
        limit = figure["bound"] if settle_bound is None else settle_bound
        settle_problems, settle_lines, distances = settling_figure(case, camera, name, first, frames, rtl, model,
                                                                   limit)

    # TABLE
    steps = [None] + [b - a for a, b in zip(rtl, rtl[1:])]
    lines = [f"  KEY camera {camera}, {name} from frame {first}, mean output code of the {title}",
             f"  KEY {'frame':>5s} {'sequence':>8s} {'RTL':>7s} {'model':>7s} {'change':>7s}"
             + (f" {'to final':>8s}" if distances else "")]
    for index, (frame, value, reference, step) in enumerate(zip(frames, rtl, model, steps)):
        change = "" if step is None else f"{step:+7.2f}"
        distance = f" {distances[index]:+8.2f}" if distances else ""
        lines.append(f"  KEY {frame:5d} {first + frame:8d} {value:7.2f} {reference:7.2f} {change:>7s}{distance}")
    lines += settle_lines

    differing = [f for f, a, b in zip(frames, rtl, model) if a != b]
    if differing:
        problems.append(f"camera {camera} mean output code differs from the model in frames {differing}")
    if figure["figure"] == "picture":
        lines.append(f"  KEY camera {camera} whole picture against the model, {span(first, frames)}")
    if figure["figure"] == "background":
        limit = figure["bound"] if bound is None else bound
        changes = np.abs(np.diff(rtl))
        at = int(np.argmax(changes))
        largest = float(changes[at])
        lines.append(f"  KEY camera {camera} largest change {largest:.2f} codes into frame {frames[at + 1]} "
                     f"(sequence frame {first + frames[at + 1]}), bound {limit:g} codes, {span(first, frames)}")
        if not largest <= limit:
            problems.append(f"camera {camera} background changes by {largest:.2f} codes into frame "
                            f"{frames[at + 1]} (sequence frame {first + frames[at + 1]}), over the bound of {limit:g}")
    return problems + settle_problems, lines


def check_figures(out, bound=None, settle_bound=None):
    out = Path(out)
    case = json.loads((out / "case.json").read_text())
    cameras = {"A": 1, "B": 2}[case["variant"]]
    frames = {}

    def loaded(camera):
        if camera not in frames:
            frames[camera] = camera_frames(out, case, camera)
        return frames[camera]

    # one figure or a list of them per camera
    problems, lines = [], []
    for camera in sorted(int(c) for c in case.get("key_figures", {})):
        if camera >= cameras:
            continue
        figures = case["key_figures"][str(camera)]
        for figure in figures if isinstance(figures, list) else [figures]:
            if case["variant"] not in figure.get("variants", "AB"):
                continue
            try:
                found, text = camera_figure(case, camera, figure, loaded, bound, settle_bound)
            except Exception as error:  # a figure that cannot be computed fails
                found, text = [f"camera {camera} {figure.get('figure')} figure not computed: "
                               f"{type(error).__name__}: {error}"], []
            problems += found
            lines += text
    if not lines and not problems:
        problems.append("no key figure computed")
    # the apart figures of both cameras report the same model difference
    return list(dict.fromkeys(problems)), lines


def main():
    parser = argparse.ArgumentParser(description="Key figures of a finished run from its captured output frames.")
    parser.add_argument("out", type=Path, help="case folder of one variant (holds case.json and sim.log)")
    parser.add_argument("--bound", type=float, help="largest background change allowed, instead of the case's")
    parser.add_argument("--settle-bound", type=int, help="most frames to settle after the tunnel step, instead of the case's")
    args = parser.parse_args()
    problems, lines = check_figures(args.out, args.bound, args.settle_bound)
    for line in lines:
        print(line)
    for problem in problems:
        print(f"FAIL {problem}")
    if not problems:
        print("PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
