#!/usr/bin/env python3
import argparse
import hashlib
import re
import shutil
import subprocess
import sys
import threading
import time
import traceback
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
ROOT = Path(__file__).resolve().parents[2]
UNIT = ROOT / "tb" / "unit"
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(UNIT))

import vectors_backend  # noqa: E402
import vectors_fifo  # noqa: E402
import vectors_frontend  # noqa: E402
import vectors_store  # noqa: E402
import vectors_surround  # noqa: E402
from ltm.params import KEY_SHIFT  # noqa: E402

CORE = ROOT / "rtl" / "core"
SHELL = ROOT / "rtl" / "shell"
GEN = ROOT / "rtl" / "gen"
PACKAGES = [CORE / "ltm_pkg.sv", GEN / "ltm_weights_pkg.sv"]
SURROUND = [CORE / "surround_pkg.sv", CORE / "sdp_ram.sv", CORE / "line_store.sv", CORE / "surround_tree.sv",
            CORE / "surround_vertical.sv", CORE / "surround_horizontal.sv", CORE / "surround_bank.sv"]

MAX_JOBS = 4
PRINT_MISMATCHES = 5


@dataclass
class Bench:
    name: str
    top: str
    rtl: list
    generate: object                  # generate(folder, rng) -> expected line count
    params: dict = field(default_factory=dict)
    checked: object = None            # which expected lines carry a compared value
    timeout: int = 120
    weight: int = 1                   # relative build and run time, heavy ones start first


def flag_row(fields):
    return int(fields[3], 16) & 0x4 != 0


def pixel(fields):
    return fields[1] != "-1"


def rows_known(fields):
    return int(fields[4], 16) & 1 != 0


STORE = [CORE / "sdp_ram.sv", CORE / "line_store.sv"]
RAW_STORE = [CORE / "surround_pkg.sv", CORE / "sdp_ram.sv", CORE / "raw_store.sv"]
FIFO = [SHELL / "sync_2ff.sv", SHELL / "sync_reset.sv", SHELL / "async_fifo.sv"]
A = {"PPC": 2, "COLS": 960, "LAYOUT": 0}
B = {"PPC": 1, "COLS": 1280, "LAYOUT": 1}

BENCHES = [
    # LINE STORE
    Bench("line_store_a", "tb_line_store", STORE, lambda folder, rng: vectors_store.line_store(folder, rng, 960, 0),
          params={"COLS": 960, "LAYOUT": 0}, checked=lambda f: f[2] != "0"),
    Bench("line_store_b", "tb_line_store", STORE, lambda folder, rng: vectors_store.line_store(folder, rng, 1280, 1),
          params={"COLS": 1280, "LAYOUT": 1}, checked=lambda f: f[2] != "0"),

    # SURROUND BANK
    Bench("surround_a", "tb_surround_bank", PACKAGES + SURROUND,
          lambda folder, rng: vectors_surround.surround(folder, rng, "A"),
          params=A, checked=flag_row, timeout=240, weight=3),
    Bench("surround_b", "tb_surround_bank", PACKAGES + SURROUND,
          lambda folder, rng: vectors_surround.surround(folder, rng, "B"),
          params=B, checked=flag_row, timeout=240, weight=3),
    Bench("surround_b_gap32", "tb_surround_bank", PACKAGES + SURROUND,
          lambda folder, rng: vectors_surround.surround_min_gap(folder, rng, "B"),
          params=B, checked=flag_row, timeout=240),

    # BACK END
    Bench("scale_select_a", "tb_scale_select", PACKAGES + [CORE / "scale_select.sv"],
          lambda folder, rng: vectors_backend.scale_select(folder, rng, 2), params={"PPC": 2}, checked=pixel),
    Bench("compress_a", "tb_compress", PACKAGES + [CORE / "compress.sv"],
          lambda folder, rng: vectors_backend.compress(folder, rng, 2), params={"PPC": 2}, checked=pixel),
    Bench("gamma_lut_a", "tb_gamma_lut", PACKAGES + [GEN / "gamma_pkg.sv", CORE / "gamma_lut.sv"],
          lambda folder, rng: vectors_backend.gamma(folder, rng, 2), params={"PPC": 2}, checked=pixel),
    Bench("stats_key_a", "tb_stats_key", PACKAGES + [CORE / "frame_stats.sv", CORE / "frame_key.sv"],
          lambda folder, rng: vectors_backend.stats_key(folder, rng, 2, (1080, 1920), KEY_SHIFT),
          params={"PPC": 2, "KEY_SHIFT": KEY_SHIFT}, checked=lambda f: f[0] == "1", timeout=180),

    # FRONT END
    Bench("defect_correct_a", "tb_defect_correct", PACKAGES + [CORE / "defect_correct.sv"],
          lambda folder, rng: vectors_frontend.defect_correct(folder, rng, 2), params={"PPC": 2}, checked=flag_row),
    Bench("defect_correct_b", "tb_defect_correct", PACKAGES + [CORE / "defect_correct.sv"],
          lambda folder, rng: vectors_frontend.defect_correct(folder, rng, 1), params={"PPC": 1}, checked=flag_row),
    Bench("raw_store_a", "tb_raw_store", PACKAGES + RAW_STORE,
          lambda folder, rng: vectors_frontend.raw_store(folder, rng, 2, 0, 0),
          params=A | {"PORT_REG": 0}, checked=rows_known, timeout=180, weight=2),
    Bench("raw_store_a_lag3", "tb_raw_store", PACKAGES + RAW_STORE,
          lambda folder, rng: vectors_frontend.raw_store(folder, rng, 2, 0, 1),
          params=A | {"PORT_REG": 1}, checked=rows_known, timeout=180, weight=2),
    Bench("raw_store_b_lag3", "tb_raw_store", PACKAGES + RAW_STORE,
          lambda folder, rng: vectors_frontend.raw_store(folder, rng, 1, 1, 0),
          params=B | {"PORT_REG": 0}, checked=rows_known, timeout=180, weight=4),
    Bench("raw_store_b", "tb_raw_store", PACKAGES + RAW_STORE,
          lambda folder, rng: vectors_frontend.raw_store(folder, rng, 1, 1, 1),
          params=B | {"PORT_REG": 1}, checked=rows_known, timeout=180, weight=4),
    Bench("color_recon_a", "tb_color_recon", PACKAGES + [CORE / "color_recon.sv"],
          lambda folder, rng: vectors_frontend.color_recon(folder, rng, 2), params={"PPC": 2}, checked=flag_row),
    Bench("color_recon_b", "tb_color_recon", PACKAGES + [CORE / "color_recon.sv"],
          lambda folder, rng: vectors_frontend.color_recon(folder, rng, 1), params={"PPC": 1}, checked=flag_row),
    Bench("luma_log_a", "tb_luma_log", PACKAGES + [CORE / "luma_log.sv"],
          lambda folder, rng: vectors_frontend.luma_log(folder, rng, 2), params={"PPC": 2}, checked=pixel),

    # RECEIVE FIFO
    Bench("fifo_fast_write", "tb_async_fifo", FIFO,
          lambda folder, rng: vectors_fifo.reset_sweep(folder, rng, 111.375, 74.25)),
    Bench("fifo_slow_write", "tb_async_fifo", FIFO,
          lambda folder, rng: vectors_fifo.reset_sweep(folder, rng, 55.6875, 74.25)),
]


# BUILD
def sources(bench):
    return bench.rtl + [UNIT / "tb_unit_pkg.sv", UNIT / f"{bench.top}.sv"]


# Testbenches with the same top and parameters share one model, built once.
build_locks = defaultdict(threading.Lock)


def model_folder(bench, build_dir):
    return build_dir / "obj" / "_".join([bench.top] + [f"{k}{v}" for k, v in sorted(bench.params.items())])


def build(bench, obj):
    files = sources(bench)
    missing = [str(f.relative_to(ROOT)) for f in files if not f.exists()]
    if missing:
        raise RuntimeError("missing source " + ", ".join(missing))

    command = ["verilator", "--binary", "--top-module", bench.top, "--build-jobs", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "-Mdir", str(obj), "-o", "sim"]
    command += [f"-G{key}={value}" for key, value in bench.params.items()]
    command += [str(f) for f in files]

    digest = hashlib.sha256(" ".join(command).encode())
    for f in files:
        digest.update(f.read_bytes())
    stamp = obj / "sources.sha256"
    binary = obj / "sim"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return
    if stamp.exists():
        stamp.unlink()

    obj.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(command, cwd=obj, capture_output=True, text=True, timeout=600)
    (obj / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line or "error:" in line]
        raise RuntimeError("build failed: " + (errors[0] if errors else f"verilator exit {result.returncode}"))
    stamp.write_text(digest.hexdigest())


# PLANTED ERROR
def plant_error(bench, path):
    lines = path.read_text().splitlines()
    checked = bench.checked or (lambda fields: True)
    for index in list(range(len(lines) // 2, len(lines))) + list(range(len(lines) // 2)):
        fields = lines[index].split()
        if fields and checked(fields):
            fields[-1] = f"{int(fields[-1], 16) ^ 1:x}"
            lines[index] = " ".join(fields)
            path.write_text("\n".join(lines) + "\n")
            return index + 1
    raise RuntimeError("no compared line to corrupt")


# RUN ONE TESTBENCH
@dataclass
class Outcome:
    name: str
    passed: bool
    summary: str
    details: list
    seconds: float


def run_bench(bench, build_dir, seed, plant, split_row=None):
    start = time.monotonic()
    folder = build_dir / bench.name
    folder.mkdir(parents=True, exist_ok=True)
    details = []
    try:
        rng = np.random.default_rng([seed, sum(bench.name.encode())])
        expected = bench.generate(folder, rng)
        if not expected:
            raise RuntimeError("generator produced no expected values")
        if plant:
            line = plant_error(bench, folder / "expect.txt")
            details.append(f"planted error at expect.txt line {line}")

        obj = model_folder(bench, build_dir)
        with build_locks[obj]:
            build(bench, obj)

        command = [str(obj / "sim"), f"+stim={folder / 'stim.txt'}", f"+expect={folder / 'expect.txt'}",
                   "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
        if split_row is not None:
            command.append(f"+split_tail={split_row}")
        try:
            result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=bench.timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"simulation timed out after {bench.timeout} s")
        log = result.stdout + result.stderr
        (folder / "sim.log").write_text(log)

        details += [line for line in log.splitlines() if line.startswith("SUMMARY")]
        details += [line for line in log.splitlines() if line.startswith(("MISMATCH", "ERROR"))][:PRINT_MISMATCHES]
        verdict = re.findall(r"^RESULT compared=(\d+) mismatches=(\d+)$", log, re.MULTILINE)
        problem = [line for line in log.splitlines() if "%Error" in line or line.startswith("ERROR")]
        if result.returncode != 0:
            raise RuntimeError(f"simulation exit {result.returncode}" + (f": {problem[0]}" if problem else ""))
        # a design $error fails the bench also when the error limit lets the run go on
        if problem:
            raise RuntimeError(problem[0])
        if len(verdict) != 1:
            raise RuntimeError("no RESULT line in the simulation log")
        compared, mismatches = (int(v) for v in verdict[0])
        if compared == 0:
            raise RuntimeError("testbench compared nothing")
        passed = mismatches == 0
        summary = f"{compared} compared, {mismatches} mismatches"
    except Exception as error:  # every failure of a bench is reported, never skipped
        passed = False
        summary = str(error).splitlines()[0] if str(error) else type(error).__name__
        if not isinstance(error, (RuntimeError, subprocess.SubprocessError)):
            (folder / "error.log").write_text(traceback.format_exc())
            summary = f"{type(error).__name__}: {summary} (see {folder / 'error.log'})"
    return Outcome(bench.name, passed, summary, details, time.monotonic() - start)


# BUILD ONLY
def build_models(benches, build_dir, jobs):
    models = {}
    for bench in benches:
        models.setdefault(model_folder(bench, build_dir), bench)

    def build_one(item):
        obj, bench = item
        try:
            build(bench, obj)
            return obj.name, None
        except Exception as error:
            return obj.name, str(error).splitlines()[0] if str(error) else type(error).__name__

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(build_one, models.items()))
    for name, problem in results:
        print(f"{'BUILT' if problem is None else 'FAIL '} {name}" + (f"  {problem}" if problem else ""))
    failed = sum(problem is not None for _, problem in results)
    print(f"{len(results) - failed} built, {failed} failed")
    return 1 if failed else 0


def tool_problem():
    if shutil.which("verilator") is None:
        return "verilator not found on PATH"
    try:
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True, timeout=30).stdout
    except (OSError, subprocess.SubprocessError) as error:
        return f"verilator does not run: {error}"
    found = re.match(r"Verilator (\d+)\.", version)
    if not found or int(found.group(1)) < 5:
        return f"Verilator 5 or later is needed, found {version.strip() or 'nothing'}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build-dir", default=str(ROOT / "build" / "unit"))
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", nargs="*", help="testbench names (default every one)")
    parser.add_argument("--plant-error", action="store_true",
                        help="flip one compared value in every expected file; every testbench must then fail")
    parser.add_argument("--split-tail", type=int, metavar="ROW",
                        help="run only the raw store benches of the split layout, forcing the first tail write of "
                             "raw store row ROW (0 to 22, e.g. 22 for c19, which shares its tail word with c18) "
                             "to another column for one clock; the store's two-columns check must then fail them")
    parser.add_argument("--build-only", action="store_true",
                        help="build the model of every selected testbench and run none")
    args = parser.parse_args()

    benches = BENCHES
    if args.only:
        unknown = set(args.only) - {b.name for b in BENCHES}
        if unknown:
            parser.error("unknown testbench " + ", ".join(sorted(unknown)))
        benches = [b for b in BENCHES if b.name in args.only]
    if args.split_tail is not None:
        benches = [b for b in benches if b.top == "tb_raw_store" and b.params["LAYOUT"] == 1]
        if not benches:
            parser.error("--split-tail needs a raw store bench of the split layout")

    build_dir = Path(args.build_dir).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    problem = tool_problem()
    if args.build_only:
        if problem:
            print(f"FAIL  {problem}")
            return 1
        return build_models(benches, build_dir, max(1, min(args.jobs, MAX_JOBS)))
    if problem:
        outcomes = [Outcome(b.name, False, problem, [], 0.0) for b in benches]
    else:
        jobs = max(1, min(args.jobs, MAX_JOBS))
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            futures = {b.name: pool.submit(run_bench, b, build_dir, args.seed, args.plant_error, args.split_tail)
                       for b in sorted(benches, key=lambda b: -b.weight)}
            outcomes = [futures[b.name].result() for b in benches]

    for outcome in outcomes:
        print(f"{'PASS' if outcome.passed else 'FAIL'}  {outcome.name:<20} {outcome.summary}  ({outcome.seconds:.0f} s)")
        for line in outcome.details:
            print(f"      {line}")

    passed = sum(o.passed for o in outcomes)
    failed = len(outcomes) - passed
    print(f"run time {time.monotonic() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
