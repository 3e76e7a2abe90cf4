#!/usr/bin/env python3
import argparse
import json
import math
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "verif"
TAP_PS = 25.0
TAPS = 128


def write_case(path, hold_ns):
    steps = ["echo power-up", "reset_n 0", "wait_ns 1000", "reset_n 1", "spi_poll STATUS 0001 0001 500"]
    for tap in range(TAPS):
        steps += [f"spi_write RX0_DELAY {tap:04x}", f"wait_ns {hold_ns}"]
    steps.append("end")
    case = {
        "title": "RX0_DELAY stepped over every tap, window samples of each lane counted per tap",
        "variants": "AB",
        "video": False,
        "geometry": {"h_active": 128, "v_active": 32, "h_blank": 64, "v_blank": 24},
        "geometry_B": {"h_blank": 66},
        "frames": 2,
        "scene": {"kind": "noise", "seed": 1},
        "steps": steps,
        "plusargs": {"tap_log": 1},
        "timeout_us": 400.0 + TAPS * (hold_ns / 1000.0 + 8.0),
    }
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(case, indent=2) + "\n")


def plusargs(folder):
    values = {}
    for line in (folder / "plusargs.txt").read_text().split():
        name, value = line[1:].split("=", 1)
        values[name] = value
    return values


# Taps at which a lane's data edge lies inside the window around a sampling
# edge. The delay reaches the clock edge of bit step k + n. For n = 0 clock
# and data share the jitter of their step, otherwise the two steps add theirs.
def formula(args, lane, setup_ps, hold_ps, widened):
    bit_ps = float(args["s0_bit_ps"])
    skews = [float(args[f"s0_skew{j}"]) for j in range(4)]
    offset = skews[lane] - min(skews)
    offset = (offset - math.floor(offset)) * bit_ps
    centre = float(args["s0_clock_ui"]) * bit_ps - offset
    lane_jitter = float(args["s0_lane_jitter_ps"])
    taps = set()
    for n in range(-2, 4):
        spread = lane_jitter + (2.0 * float(args["s0_jitter_ps"]) if n != 0 else 0.0) if widened else 0.0
        low = centre + n * bit_ps - setup_ps - spread
        high = centre + n * bit_ps + hold_ps + spread
        taps.update(t for t in range(TAPS) if low <= t * TAP_PS <= high)
    return taps


def measured(log, threshold):
    rows = []
    final = None
    for line in log.read_text().splitlines():
        found = re.match(r"TAP \S+ us camera 0 taps=(\d+) window_samples=(\d+) (\d+) (\d+) (\d+)", line)
        if found:
            rows.append([int(x) for x in found.groups()])
        found = re.match(r"IDDR camera 0 window_samples=(\d+) (\d+) (\d+) (\d+)", line)
        if found:
            final = [int(x) for x in found.groups()]
    if final is None or not rows:
        raise RuntimeError(f"{log}: no tap log or no final window count")
    counts = [[0] * TAPS for _ in range(4)]
    for index, row in enumerate(rows):
        following = rows[index + 1][1:] if index + 1 < len(rows) else final
        for lane in range(4):
            counts[lane][row[0]] += following[lane] - row[1 + lane]
    # Edges already in the delay line at a step are sampled after it, so a
    # few samples of one tap are booked on the next.
    return [{t for t in range(TAPS) if counts[lane][t] > threshold} for lane in range(4)], counts


def ranges(taps):
    text = []
    for tap in sorted(taps):
        if text and tap == text[-1][1] + 1:
            text[-1][1] = tap
        else:
            text.append([tap, tap])
    return ", ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in text) or "none"


def main():
    parser = argparse.ArgumentParser(description="Measure the taps of the IDDRX2F window zones and compare them with the formula.")
    parser.add_argument("--variant", choices=("A", "B", "both"), default="both")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--hold-ns", type=float, default=2000.0, help="time at each tap")
    parser.add_argument("--setup-ps", type=float, default=320.0, help="setup window of the formula")
    parser.add_argument("--hold-ps", type=float, default=320.0, help="hold window of the formula")
    parser.add_argument("--threshold", type=int, default=8, help="samples of one tap booked on the next")
    args = parser.parse_args()

    case = BUILD / "probe" / "tb_window_probe.json"
    write_case(case, args.hold_ns)
    command = [sys.executable, str(ROOT / "tb" / "top" / "run_case.py"), str(case), "--variant", args.variant,
               "--jobs", str(args.jobs)]
    if subprocess.run(command).returncode != 0:
        print("FAIL the probe run failed")
        return 1

    failures = 0
    for variant in ("A", "B") if args.variant == "both" else (args.variant,):
        folder = BUILD / "cases" / "tb_window_probe" / variant
        values = plusargs(folder)
        seen, counts = measured(folder / "sim.log", args.threshold)
        print(f"\nvariant {variant}, bit {float(values['s0_bit_ps']):.1f} ps, clock_ui {values['s0_clock_ui']}")
        print(f"{'lane':5s} {'formula':24s} {'with jitter':24s} {'measured':24s}")
        union = set()
        for lane in range(4):
            strict = formula(values, lane, args.setup_ps, args.hold_ps, False)
            wide = formula(values, lane, args.setup_ps, args.hold_ps, True)
            union |= seen[lane]
            good = strict <= seen[lane] <= wide
            failures += not good
            print(f"{lane:<5d} {ranges(strict):24s} {ranges(wide):24s} {ranges(seen[lane]):24s}"
                  + ("" if good else "  MISMATCH"))
        print(f"error zone {ranges(union)}, clean {ranges(set(range(TAPS)) - union)}")
    print("\nFAIL measured zones differ from the formula" if failures else "\nPASS measured zones match the formula")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
