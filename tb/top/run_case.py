#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "verif"
RTL = ROOT / "rtl"
TB = ROOT / "tb" / "top"
sys.path.insert(0, str(TB))

from gen_vectors import POR_CYCLES  # noqa: E402

VARIANT_NUMBER = {"A": 0, "B": 1}
# largest shortfall of the chosen setting's margin against the best one, taps
MARGIN_SLACK_TAPS = 8.0

# Packages are compiled ahead of the modules that import them.
PACKAGE_ORDER = ["ltm_pkg.sv", "ltm_weights_pkg.sv"]


def design_sources():
    rtl = sorted((ROOT / "rtl").rglob("*.sv"))
    packages = [f for f in rtl if f.name.endswith("_pkg.sv")]
    packages.sort(key=lambda f: (PACKAGE_ORDER.index(f.name) if f.name in PACKAGE_ORDER else len(PACKAGE_ORDER), f.name))
    modules = [f for f in rtl if not f.name.endswith("_pkg.sv")]
    cells = sorted((ROOT / "tb" / "cells").glob("*.v"))
    return packages + modules + cells


def bench_sources():
    files = sorted(TB.glob("*.sv"))
    files.sort(key=lambda f: f.name != "tb_pkg.sv")
    return files


def build(variant, dut_files, jobs, coverage=False):
    if shutil.which("verilator") is None:
        raise RuntimeError("verilator not found on PATH")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    found = re.match(r"Verilator (\d+)\.(\d+)", version)
    if not found or (int(found.group(1)), int(found.group(2))) < (5, 20):
        raise RuntimeError(f"Verilator 5.020 or later is needed for --binary --timing, found {version.strip()!r}")
    files = (dut_files or design_sources()) + bench_sources()
    missing = [f for f in files if not f.exists()]
    if missing:
        raise RuntimeError(f"missing sources: {missing}")

    folder = BUILD / ("obj_" + variant + ("_dut" if dut_files else "") + ("_cov" if coverage else ""))
    include = sorted({str(f.parent) for f in files})
    command = [
        "verilator", "--binary", "--timing", "--top-module", "tb_top",
        f"-GVARIANT={VARIANT_NUMBER[variant]}", f"-GPOR_CYCLES={POR_CYCLES}",
        "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-assign", "unique", "--x-initial", "unique",
        "-O3", "--build-jobs", str(jobs), "-Mdir", str(folder), "-o", "sim",
    ] + (["--coverage-line"] if coverage else []) + [f"-I{d}" for d in include] + [str(f) for f in files]

    digest = hashlib.sha256(" ".join(command).encode())
    for f in files:
        digest.update(f.read_bytes())
    stamp = folder / "sources.sha256"
    binary = folder / "sim"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary

    folder.mkdir(parents=True, exist_ok=True)
    started = time.time()
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder.parent)
    if result.returncode != 0 or not binary.exists():
        tail = (folder / "build.log").read_text().splitlines()[-30:]
        raise RuntimeError("verilator build failed:\n" + "\n".join(tail))
    stamp.write_text(digest.hexdigest())
    print(f"built variant {variant} in {time.time() - started:.0f} s")
    return binary


def spoil_expected(out):
    # one channel of one pixel in the first compared frame
    path = out / "expected_cam0_alt0.bin"
    data = bytearray(path.read_bytes())
    modes = (out / "frames_cam0.txt").read_text().split()
    frame = int(modes[modes.index("E") - 1])
    size = len(data) // len(modes[0::3])
    position = frame * size + size // 2 + 1
    data[position] ^= 0x01
    path.write_bytes(bytes(data))
    return position


def check_log(text, variant, ports):
    problems = []
    result = re.search(r"^TB_RESULT (\w+) errors=(\d+)", text, re.M)
    if not result:
        problems.append("no TB_RESULT line")
    elif result.group(1) != "PASS":
        problems.append(f"testbench reports {result.group(2)} errors")
    captures = re.findall(r"^CAPTURE port(\d) frames=(\d+) exact=(\d+)", text, re.M)
    for port in ports:
        found = [c for c in captures if int(c[0]) == port]
        if not found:
            problems.append(f"no summary for port {port}")
        elif int(found[0][2]) == 0:
            problems.append(f"port {port} compared no frame")
    assertions = re.findall(r"%Error: (\S+): Assertion failed", text)
    if assertions:
        problems.append(f"{len(assertions)} design assertions failed, first in {assertions[0]}")
    if re.search(r"^(MISMATCH|ERROR)", text, re.M) and not problems:
        problems.append("errors printed but not counted")
    return problems


def simulate(binary, out, args):
    plusargs = (out / "plusargs.txt").read_text().split()
    if args.geometry_poke:
        plusargs.append("+geometry_poke=1")
    plusargs += [f"+{item}" for item in args.plusarg]
    reset_mode = {"zero": 0, "ones": 1, "random": 2}[args.init]
    # Design assertions are counted from the log instead of stopping the run,
    # so one firing check does not hide the rest of the case.
    command = [str(binary)] + plusargs + [f"+verilator+seed+{args.seed}", f"+verilator+rand+reset+{reset_mode}",
                                          "+verilator+error+limit+100000"]
    started = time.time()
    log_path = out / "sim.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=out)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    return code, log_path, time.time() - started


def same_history(out, recording, cameras):
    from gen_vectors import load_history

    geometry = json.loads((out / "case.json").read_text())["geometry_resolved"]
    problems = []
    for camera in cameras:
        try:
            first, again = (load_history(folder / f"taken_cam{camera}.txt", geometry["h_active"],
                                         geometry["v_active"], None) for folder in (recording, out))
        except ValueError as error:
            problems.append(str(error))
            continue
        if len(first) != len(again) or any(a[2] != b[2] or not np.array_equal(a[0], b[0])
                                           for a, b in zip(first, again)):
            problems.append(f"camera {camera}: the early frames differ from those of the recording run")
    return problems


def search_margins(case, variant, text):
    """Margin of each camera's chosen RXn_DELAY against the best one of the range."""
    from gen_vectors import CAMERAS, sampling_margins

    problems, lines = [], []
    faults = set(case.get(f"search_fault_{variant}", case.get("search_fault", [])))
    for camera in range(CAMERAS[variant]):
        margins = sampling_margins(case, camera, variant)
        best = max(range(128), key=lambda setting: margins[setting])
        chosen = re.findall(rf"^SEARCH camera {camera} chose (\d+)", text, re.M)
        fault = re.findall(rf"^SEARCH camera {camera} fault (.*)$", text, re.M)
        windows = re.findall(rf"^WINDOW camera {camera} setting (\d+) .*, (clean|errored)$", text, re.M)
        for setting, verdict in windows:
            # a window that disagrees with the zones by more than a tap
            margin = margins[int(setting)]
            if (verdict == "clean" and margin < -1.0) or (verdict == "errored" and margin > 1.0):
                problems.append(f"camera {camera} setting {setting} {verdict} at a margin of {margin:.1f} taps")
        if camera in faults:
            lines.append(f"  SEARCH camera {camera} expected fault, found {fault or chosen}, "
                         f"best setting {best} margin {margins[best]:.1f} taps")
            if chosen or not fault:
                problems.append(f"camera {camera}: expected no clean setting, found {fault or chosen}")
            if margins[best] > 0.0:
                problems.append(f"camera {camera}: setting {best} has a margin of {margins[best]:.1f} taps, "
                                "so the link has a clean setting")
            continue
        if len(chosen) != 1:
            problems.append(f"camera {camera}: {len(chosen)} SEARCH choices, fault {fault}")
            continue
        setting = int(chosen[0])
        lines.append(f"  MARGIN camera {camera} chose {setting} margin {margins[setting]:.1f} taps, "
                     f"best {best} margin {margins[best]:.1f} taps")
        if margins[best] - margins[setting] > MARGIN_SLACK_TAPS:
            problems.append(f"camera {camera}: setting {setting} leaves {margins[setting]:.1f} taps, "
                            f"{margins[best] - margins[setting]:.1f} under the best of {margins[best]:.1f}")
    return problems, lines


def same_words(out, recording, listed):
    from gen_vectors import load_taken

    geometry = json.loads((out / "case.json").read_text())["geometry_resolved"]
    problems = []
    for camera, frames in listed.items():
        try:
            first = load_taken(recording / f"taken_cam{camera}.txt", frames, geometry["h_active"], geometry["v_active"])
            again = load_taken(out / f"taken_cam{camera}.txt", frames, geometry["h_active"], geometry["v_active"])
        except ValueError as error:
            problems.append(str(error))
            continue
        for frame in frames:
            if not np.array_equal(again[frame], first[frame]):
                problems.append(f"camera {camera} frame {frame}: the core took other words than in the recording run")
    return problems


def run_one(case, variant, binary, args):
    from gen_vectors import CAMERAS, camera_video, generate, history_cameras, taken_frames

    name = case.stem + ("_full" if args.full else "")
    out = BUILD / ("cases_cov" if args.coverage else "cases") / name / variant
    if out.exists():
        shutil.rmtree(out)
    lines = []

    # A frame that the model runs on the words the core took needs a first
    # run that records them. The judged run repeats its stimulus exactly.
    spec = json.loads(case.read_text())
    listed = taken_frames(spec, variant)
    early = history_cameras(spec, variant)
    recording = out / "recording"
    seconds = 0.0
    if listed or early:
        generate(case, variant, recording, args.full, args.model_dir, late_geometry=args.late_geometry)
        code, log_path, seconds = simulate(binary, recording, args)
        if code is None:
            raise RuntimeError(f"wall-clock time-out in the recording run ({log_path})")
    generate(case, variant, out, args.full, args.model_dir, recording if listed or early else None,
             late_geometry=args.late_geometry)
    for camera, frames in listed.items():
        lines.append(f"  camera {camera} frames {', '.join(map(str, frames))} modelled on the words the core took")
    for camera in early:
        lines.append(f"  camera {camera} key state modelled on the early frames that the core took")
    if args.spoil_expected:
        lines.append(f"expected output spoiled at byte {spoil_expected(out)}")

    code, log_path, judged = simulate(binary, out, args)
    seconds += judged

    text = log_path.read_text()
    problems = [] if code == 0 else (["wall-clock time-out"] if code is None else [f"simulator exit code {code}"])
    if listed:
        problems += same_words(out, recording, listed)
    if early:
        problems += same_history(out, recording, early)
    problems += check_log(text, variant, [c for c in range(CAMERAS[variant]) if camera_video(spec, c, variant)])
    if re.search(r"^(SEARCH|WINDOW) ", text, re.M) or "bringup" in spec.get("steps", []):
        found, text_lines = search_margins(spec, variant, text)
        problems += found
        lines += text_lines
    if args.coverage and not (out / "coverage.dat").exists():
        problems.append("no coverage.dat written")
    if args.geometry_poke:
        # the poke spoils the video as well, so only the assertion is judged
        caught = re.findall(r"^ERROR \d+ ps geometry_static: .*$", text, re.M)
        counted = re.search(r"^TB_RESULT FAIL errors=[1-9]", text, re.M)
        problems = [] if caught and counted else ["geometry_static did not report the poked geometry copy"]
        lines += [f"  expected failure: {line}" for line in caught]
    for line in text.splitlines():
        if line.startswith(("MISMATCH", "ERROR", "CAPTURE", "LATENCY", "CORE_LATENCY", "RETURN", "IDDR", "TB_RESULT", "TIMEOUT", "[")):
            if args.verbose or not line.startswith(("MISMATCH", "ERROR", "[")) or problems:
                lines.append(f"  {line}")

    # figures of the smoothed key, taken from the captured frames
    if "key_figures" in json.loads(case.read_text()) and not args.geometry_poke:
        from key_figures import check_figures
        found, text = check_figures(out, args.background_bound, args.settle_bound)
        problems += found
        lines += text
    return problems, seconds, log_path, lines


# LINE COVERAGE
def merge_coverage(data_files, folder):
    if shutil.which("verilator_coverage") is None:
        raise RuntimeError("verilator_coverage not found on PATH")
    folder.mkdir(parents=True, exist_ok=True)
    info = folder / "coverage.info"
    annotated = folder / "annotated"
    if annotated.exists():
        shutil.rmtree(annotated)
    command = ["verilator_coverage", "--write", str(folder / "merged.dat"), "--write-info", str(info),
               "--annotate", str(annotated), "--annotate-min", "1"] + [str(f) for f in data_files]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not info.exists():
        raise RuntimeError("verilator_coverage failed:\n" + result.stdout + result.stderr)
    return info


def line_coverage(info):
    # Lines are counted per source line over every instance and both
    # variants, so a line is covered once any run reaches it.
    lines = {}
    source = None
    for text in info.read_text().splitlines():
        if text.startswith("SF:"):
            source = Path(text[3:]).resolve()
        elif text.startswith("DA:") and source is not None:
            number, count = text[3:].split(",")[:2]
            key = (source, int(number))
            lines[key] = lines.get(key, 0) + int(count)
        elif text == "end_of_record":
            source = None
        elif not text.startswith(("TN:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:", "FN:", "FNDA:", "FNF:", "FNH:")):
            raise RuntimeError(f"unparsed line in {info}: {text!r}")
    files = {}
    for (source, number), count in lines.items():
        if RTL not in source.parents:
            continue
        hit, total = files.get(source, (0, 0))
        files[source] = (hit + (count > 0), total + 1)
    if not files:
        raise RuntimeError(f"no line of rtl/ in {info}")
    return files


def report_coverage(files, folder, minimum):
    rows = sorted(files.items(), key=lambda item: item[1][0] / item[1][1])
    hit = sum(h for h, _ in files.values())
    total = sum(t for _, t in files.values())
    text = [f"{'file':40s} {'lines':>6s} {'hit':>6s} {'cover':>7s}"]
    for source, (h, t) in rows:
        text.append(f"{str(source.relative_to(ROOT)):40s} {t:6d} {h:6d} {100.0 * h / t:6.1f}%")
    text.append(f"{'total rtl/':40s} {total:6d} {hit:6d} {100.0 * hit / total:6.1f}%")
    (folder / "line_coverage.txt").write_text("\n".join(text) + "\n")
    print()
    print("\n".join(text))
    print(f"annotated sources in {folder / 'annotated'}")
    if minimum is not None and 100.0 * hit / total < minimum:
        print(f"FAIL line coverage {100.0 * hit / total:.1f}% is under {minimum:g}%")
        return False
    return True


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="Run top-level testbench cases against ltm_top.")
    parser.add_argument("cases", nargs="*", type=Path)
    parser.add_argument("--all-short", action="store_true", help="every short-frame case in tests/cases")
    parser.add_argument("--all-full", action="store_true", help="every case with a full-size form, at full size")
    parser.add_argument("--all-long", action="store_true", help="the short runs marked long, which CI leaves out")
    parser.add_argument("--variant", choices=("A", "B", "both"), default="both")
    parser.add_argument("--full", action="store_true", help="full-size frames (release runs)")
    parser.add_argument("--timeout", type=float, help="wall-clock limit per run in seconds (900, or 25000 with --full)")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs and simulations side by side")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--init", choices=("random", "zero", "ones"), default="random",
                        help="initial value of every register before its reset")
    parser.add_argument("--model-dir", type=Path, default=ROOT / "model")
    parser.add_argument("--dut", type=Path, nargs="*", help="design sources replacing the RTL tree")
    parser.add_argument("--spoil-expected", action="store_true", help="flip one expected pixel; the run must fail")
    parser.add_argument("--geometry-poke", action="store_true",
                        help="change the camera 0 geometry copy while the core runs; passes only if geometry_static fails")
    parser.add_argument("--background-bound", type=float,
                        help="largest background change of a key figure in codes, instead of the case's")
    parser.add_argument("--settle-bound", type=int,
                        help="most frames of a key figure to settle after the tunnel step, instead of the case's")
    parser.add_argument("--plusarg", action="append", default=[], metavar="NAME=VALUE",
                        help="extra simulator plusarg, for example search_rule=middle")
    parser.add_argument("--late-geometry", action="store_true",
                        help="the bring-up writes the geometry after the core release")
    parser.add_argument("--list", action="store_true", help="print the runs that would be made and stop")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--coverage", action="store_true",
                        help="build with --coverage-line and report the merged line coverage of rtl/")
    parser.add_argument("--coverage-min", type=float, help="fail when the rtl/ line coverage is under this percent")
    parser.add_argument("--build-dir", type=Path, default=BUILD, help="folder for builds and case outputs")
    args = parser.parse_args()
    BUILD = args.build_dir.resolve()
    if args.coverage and (args.full or args.all_full):
        parser.error("coverage is collected over short cases only")
    if args.dut:
        args.dut = [f.resolve() for f in args.dut]
    # variants of each case to run, every variant of a case named on the command line
    chosen = {}
    if args.all_short or args.all_full or args.all_long:
        for case in sorted((ROOT / "tests" / "cases").glob("tb_*.json")):
            spec = json.loads(case.read_text())
            full = "frames_full" in spec
            # short runs marked long stay out of CI and run with make full
            long = spec.get("long", "")
            if args.all_full and full:
                chosen[case] = "AB"
            elif args.all_short and not spec.get("full_only") and set("AB") - set(long):
                chosen[case] = "".join(set("AB") - set(long))
            elif args.all_long and long:
                chosen[case] = long
            if case in chosen:
                args.cases.append(case)
        args.full = args.full or args.all_full
    if not args.cases:
        parser.error("no case given")
    # A full-size run's limit leaves room for B's tunnel case, whose 48 frames
    # took between 4 and 7 minutes each on the release machines.
    if args.timeout is None:
        args.timeout = 25000.0 if args.full else 900.0

    failures = 0
    runs = []
    for case in args.cases:
        if not case.exists():
            print(f"FAIL {case}: no such case file")
            failures += 1
            continue
        for variant in ("A", "B") if args.variant == "both" else (args.variant,):
            if variant in json.loads(case.read_text()).get("variants", "AB") and variant in chosen.get(case, "AB"):
                runs.append((case, variant))

    # Full-size runs start longest first, so that the tunnel case does not
    # begin last. A full frame of B takes about a third longer than one of A.
    if args.full:
        runs.sort(key=lambda run: -json.loads(run[0].read_text()).get("frames_full", 0) * (1.3 if run[1] == "B" else 1.0))
    if args.list:
        for case, variant in runs:
            print(f"{case.stem} {variant}" + (" full" if args.full else ""))
        return 1 if failures or not runs else 0

    import gen_vectors
    try:
        gen_vectors.load_model(args.model_dir)
    except Exception as error:
        print(f"FAIL cannot load the model from {args.model_dir}: {error}")
        return 1

    binaries = {}
    for variant in sorted({variant for _, variant in runs}):
        try:
            binaries[variant] = build(variant, args.dut, args.jobs, args.coverage)
        except Exception as error:  # a variant that cannot build fails all its cases
            binaries[variant] = error

    def attempt(case, variant):
        binary = binaries[variant]
        if isinstance(binary, Exception):
            return [f"{type(binary).__name__}: {binary}"], 0.0, None, []
        try:
            return run_one(case, variant, binary, args)
        except Exception as error:  # a case that cannot run is a failure
            return [f"{type(error).__name__}: {error}"], 0.0, None, []

    # Known misses still run and are reported, but do not fail the run. A listed
    # case that passes fails it, so that the list never outlives its miss.
    known = {}
    known_path = ROOT / "tests" / "cases" / "known_misses.txt"
    if known_path.exists():
        for number, text in enumerate(known_path.read_text().splitlines(), 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 2)
            if len(fields) < 3 or fields[1] not in ("A", "B"):
                print(f"FAIL {known_path}:{number}: expected 'case variant reason', got '{text}'")
                return 1
            known[(fields[0], fields[1])] = fields[2]

    rows = []
    misses = 0
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(attempt, case, variant): (case, variant) for case, variant in runs}
        for future in as_completed(futures):
            case, variant = futures[future]
            problems, seconds, log_path, lines = future.result()
            status = "PASS" if not problems else "FAIL"
            reason = known.get((case.stem, variant))
            if reason is not None and problems:
                status = "MISS"
                misses += 1
            elif reason is not None:
                problems = [f"listed as a known miss ({reason}) but passed: take it off the list"]
                status = "FAIL"
                failures += 1
            else:
                failures += bool(problems)
            rows.append((case.stem, variant, status, seconds))
            print(f"{status} {case.stem} variant {variant} in {seconds:.1f} s" + (f" ({log_path})" if log_path else ""))
            for line in lines:
                print(line)
            for problem in problems:
                print(f"  {problem}")
            if status == "MISS":
                print(f"  known miss: {reason}")

    print()
    for stem, variant, status, seconds in sorted(rows):
        print(f"{status:4s} {variant} {seconds:7.1f} s  {stem}")
    if not rows:
        print("no case was run")
        return 1
    passed = sum(status == "PASS" for _, _, status, _ in rows)
    print(f"{misses} known misses, listed in {known_path.relative_to(ROOT)}")
    print(f"{passed} passed, {failures} failed")

    if args.coverage:
        data = sorted((BUILD / "cases_cov").glob("*/*/coverage.dat"))
        expected = {(case.stem, variant) for case, variant in runs}
        found = {(f.parent.parent.name, f.parent.name) for f in data}
        if expected - found:
            print(f"FAIL no coverage data from {sorted(expected - found)}")
            failures += 1
        data = [f for f in data if (f.parent.parent.name, f.parent.name) in expected]
        try:
            files = line_coverage(merge_coverage(data, BUILD / "coverage"))
            failures += not report_coverage(files, BUILD / "coverage", args.coverage_min)
        except Exception as error:
            print(f"FAIL coverage: {error}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
