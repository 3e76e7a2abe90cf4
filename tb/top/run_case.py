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

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "verif"
TB = ROOT / "tb" / "top"
sys.path.insert(0, str(TB))

VARIANT_NUMBER = {"A": 0, "B": 1}
POR_CYCLES = 64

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


def build(variant, dut_files, jobs):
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

    folder = BUILD / ("obj_" + variant + ("_dut" if dut_files else ""))
    include = sorted({str(f.parent) for f in files})
    command = [
        "verilator", "--binary", "--timing", "--top-module", "tb_top",
        f"-GVARIANT={VARIANT_NUMBER[variant]}", f"-GPOR_CYCLES={POR_CYCLES}",
        "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-assign", "unique", "--x-initial", "unique",
        "-O3", "--build-jobs", str(jobs), "-Mdir", str(folder), "-o", "sim",
    ] + [f"-I{d}" for d in include] + [str(f) for f in files]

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


def check_log(text, variant, video):
    problems = []
    result = re.search(r"^TB_RESULT (\w+) errors=(\d+)", text, re.M)
    if not result:
        problems.append("no TB_RESULT line")
    elif result.group(1) != "PASS":
        problems.append(f"testbench reports {result.group(2)} errors")
    captures = re.findall(r"^CAPTURE port(\d) frames=(\d+) exact=(\d+)", text, re.M)
    ports = {"A": 1, "B": 2}[variant] if video else 0
    for port in range(ports):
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


def run_one(case, variant, binary, args):
    from gen_vectors import generate

    name = case.stem + ("_full" if args.full else "")
    out = BUILD / "cases" / name / variant
    if out.exists():
        shutil.rmtree(out)
    generate(case, variant, out, args.full, args.model_dir)
    lines = []
    if args.spoil_expected:
        lines.append(f"expected output spoiled at byte {spoil_expected(out)}")

    plusargs = (out / "plusargs.txt").read_text().split()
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
    seconds = time.time() - started

    text = log_path.read_text()
    problems = [] if code == 0 else (["wall-clock time-out"] if code is None else [f"simulator exit code {code}"])
    problems += check_log(text, variant, json.loads(case.read_text()).get("video", True))
    for line in text.splitlines():
        if line.startswith(("MISMATCH", "ERROR", "CAPTURE", "LATENCY", "RETURN", "TB_RESULT", "TIMEOUT", "[")):
            if args.verbose or not line.startswith(("MISMATCH", "ERROR", "[")) or problems:
                lines.append(f"  {line}")
    return problems, seconds, log_path, lines


def main():
    parser = argparse.ArgumentParser(description="Run top-level testbench cases against ltm_top.")
    parser.add_argument("cases", nargs="*", type=Path)
    parser.add_argument("--all-short", action="store_true", help="every short-frame case in tests/cases")
    parser.add_argument("--all-full", action="store_true", help="every case with a full-size form, at full size")
    parser.add_argument("--variant", choices=("A", "B", "both"), default="both")
    parser.add_argument("--full", action="store_true", help="full-size frames (release runs)")
    parser.add_argument("--timeout", type=float, help="wall-clock limit per run in seconds (900, or 14400 with --full)")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs and simulations side by side")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--init", choices=("random", "zero", "ones"), default="random",
                        help="initial value of every register before its reset")
    parser.add_argument("--model-dir", type=Path, default=ROOT / "model")
    parser.add_argument("--dut", type=Path, nargs="*", help="design sources replacing the RTL tree")
    parser.add_argument("--spoil-expected", action="store_true", help="flip one expected pixel; the run must fail")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    if args.dut:
        args.dut = [f.resolve() for f in args.dut]
    if args.all_short or args.all_full:
        for case in sorted((ROOT / "tests" / "cases").glob("tb_*.json")):
            spec = json.loads(case.read_text())
            if (args.all_full and "frames_full" in spec) or (args.all_short and not spec.get("full_only")):
                args.cases.append(case)
        args.full = args.full or args.all_full
    if not args.cases:
        parser.error("no case given")
    if args.timeout is None:
        args.timeout = 14400.0 if args.full else 900.0

    failures = 0
    runs = []
    for case in args.cases:
        if not case.exists():
            print(f"FAIL {case}: no such case file")
            failures += 1
            continue
        for variant in ("A", "B") if args.variant == "both" else (args.variant,):
            if variant in json.loads(case.read_text()).get("variants", "AB"):
                runs.append((case, variant))

    import gen_vectors
    try:
        gen_vectors.load_model(args.model_dir)
    except Exception as error:
        print(f"FAIL cannot load the model from {args.model_dir}: {error}")
        return 1

    binaries = {}
    for variant in sorted({variant for _, variant in runs}):
        try:
            binaries[variant] = build(variant, args.dut, args.jobs)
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

    rows = []
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(attempt, case, variant): (case, variant) for case, variant in runs}
        for future in as_completed(futures):
            case, variant = futures[future]
            problems, seconds, log_path, lines = future.result()
            status = "PASS" if not problems else "FAIL"
            failures += bool(problems)
            rows.append((case.stem, variant, status, seconds))
            print(f"{status} {case.stem} variant {variant} in {seconds:.1f} s" + (f" ({log_path})" if log_path else ""))
            for line in lines:
                print(line)
            for problem in problems:
                print(f"  {problem}")

    print()
    for stem, variant, status, seconds in sorted(rows):
        print(f"{status:4s} {variant} {seconds:7.1f} s  {stem}")
    if not rows:
        print("no case was run")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
