#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
GATE = ROOT / "tb" / "gate"
sys.path.insert(0, str(ROOT / "tb" / "top"))

import run_case  # noqa: E402

VARIANT_NUMBER = {"A": 0, "B": 1}
# Every host setting is moved from its default in this case, so the commit
# path into the pipeline is covered as well as the arithmetic.
SMOKE_CASE = ROOT / "tests" / "cases" / "tb_scenes.json"

# The netlist keeps the power-on count of reset_sup, 65536 osc clocks
# (883 us), where the RTL runs use 64. The testbench is told the count, and
# host steps that wait for the PLL status are given that time on top.
POR_CYCLES = 65536
POR_MARGIN_US = 1000.0


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def tool(name):
    if shutil.which(name) is None:
        raise RuntimeError(f"{name} not found on PATH")
    return name


# CELL LIBRARY
# cells_sim.v of the Yosys ECP5 library holds only a black-box DP16KD around
# its two includes, so the includes are read in place and DP16KD comes from
# tb/gate. simcells.v supplies the tristate buffers of the pins.
def cell_library(simulator="icarus"):
    datdir = Path(subprocess.run([tool("yosys-config"), "--datdir"], capture_output=True, text=True,
                                 check=True).stdout.strip())
    ecp5 = datdir / "ecp5"
    files = [ecp5 / "common_sim.vh", ecp5 / "ccu2c_sim.vh"] if simulator == "icarus" else []
    files += [datdir / "simcells.v", GATE / "DP16KD.v"] + sorted((ROOT / "tb" / "cells").glob("*.v"))
    missing = [f for f in files + [ecp5 / "common_sim.vh", ecp5 / "ccu2c_sim.vh"] if not f.exists()]
    if missing:
        raise RuntimeError(f"missing cell models: {missing}")
    return files, ecp5


# NETLISTS
# The synthesized netlist is rewritten by Yosys into a form that each
# simulator can take in reasonable time, with its logic unchanged.
#
# Verilator needs hours for the C++ of 90,000 inlined cell instances, so the
# logic cells are flattened into the netlist from the simulation models of
# the Yosys ECP5 library and optimized. Only the nets that the testbench
# probes keep their names. Block RAM, multipliers and the clock and I/O cells
# stay instances of their models.
#
# Icarus takes time that grows with the square of a net's fanout and of the
# number of generate blocks. Every net with more than FANOUT_LIMIT cell
# inputs is therefore split behind zero-delay buffers, one level deep for
# all of its inputs, and TRELLIS_FF is derived from its model into one plain
# module per parameter set. The derived flops select with ?: where the model
# uses if, so an unknown enable or reset gives X instead of holding.
FANOUT_LIMIT = 64
LOGIC_CELLS = ("TRELLIS_FF", "LUT4", "LUT2", "CCU2C", "TRELLIS_DPR16X4")
PROBES = ("osc_rst", "core_rst", "pix_clk", "pix_rst", "core_clk", "miso_oe",
          "g_camera[*].g_live.frame_start", "g_camera[*].g_live.u_rx.rx_rst",
          "g_camera[*].g_live.u_rx.rx_sclk", "u_reset.por_done")


def split_fanout(design):
    top = design["modules"]["ltm_top"]
    users = {}
    last = 0
    for name, cell in top["cells"].items():
        for port, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    last = max(last, bit)
                    if cell["port_directions"].get(port) == "input":
                        users.setdefault(bit, []).append((name, port, index))
    for net in top["netnames"].values():
        last = max([last] + [b for b in net["bits"] if isinstance(b, int)])

    buffers = 0
    for bit, sinks in users.items():
        if len(sinks) <= FANOUT_LIMIT:
            continue
        group = max(FANOUT_LIMIT // 2, math.ceil(math.sqrt(len(sinks))))
        for start in range(0, len(sinks), group):
            last += 1
            top["cells"][f"gate_fanout_{bit}_{start // group}"] = {
                "hide_name": 1, "type": "$_BUF_", "parameters": {}, "attributes": {},
                "port_directions": {"A": "input", "Y": "output"},
                "connections": {"A": [bit], "Y": [last]}}
            for name, port, index in sinks[start:start + group]:
                top["cells"][name]["connections"][port][index] = last
            buffers += 1
    return buffers


def driver(design, net, index):
    top = design["modules"]["ltm_top"]
    if net not in top["netnames"]:
        raise RuntimeError(f"netlist has no net {net}")
    bit = top["netnames"][net]["bits"][index]
    for name, cell in top["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output" and bits == [bit]:
                return f"dut.\\{name} .{port}"
    raise RuntimeError(f"no single-bit cell output drives {net}[{index}]")


def check_probes(design, variant):
    top = design["modules"]["ltm_top"]
    driven = set()
    for cell in top["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                driven.update(bits)
    for port in top["ports"].values():
        if port["direction"] == "input":
            driven.update(port["bits"])
    cameras = 2 if variant == "B" else 1
    names = [p for p in PROBES if "[*]" not in p and not (p.startswith("pix_") and variant == "B")]
    names += [p.replace("[*]", f"[{n}]") for p in PROBES if "[*]" in p for n in range(cameras)]
    for name in names:
        bits = top["netnames"].get(name, {}).get("bits")
        if not bits or not any(b in driven for b in bits if isinstance(b, int)):
            raise RuntimeError(f"probe {name} is missing or undriven in the netlist of {variant}")


def prepare(variant, source, out, simulator):
    if not source.exists():
        raise RuntimeError(f"no synthesized netlist {source} (make synth-{variant})")
    out.mkdir(parents=True, exist_ok=True)
    verilog = out / f"ltm_top_{variant}_{simulator}.v"
    stamp = out / f"ltm_top_{variant}_{simulator}.sha256"
    _, ecp5 = cell_library()
    models = [ecp5 / "common_sim.vh", ecp5 / "ccu2c_sim.vh"]
    key = digest([source, Path(__file__)] + models)
    if verilog.exists() and stamp.exists() and stamp.read_text() == key:
        return verilog
    started = time.time()

    # Derived modules left from synthesis would shadow the ones made here.
    design = json.loads(source.read_text())
    for name in [m for m in design["modules"] if m.startswith("$paramod")]:
        del design["modules"][name]
    buffers = 0
    check_probes(design, variant)
    if simulator == "icarus":
        # Forces go on the driving cell, because a net name in the written
        # netlist may be an alias that no cell reads.
        (out / "force_por_done.vh").write_text(f"force {driver(design, 'u_reset.por_done', 0)} = 1'b1;\n")
        (out / "force_x.vh").write_text(f"force {driver(design, 'locked', 0)} = 1'bx;\n")
        buffers = split_fanout(design)
    cleaned = out / f"ltm_top_{variant}_{simulator}.json"
    cleaned.write_text(json.dumps(design))

    read = f"read_json {cleaned}; "
    if simulator == "verilator":
        keep = " ".join(f"w:{name}" for name in PROBES)
        cells = " ".join(f"={cell} %d" for cell in LOGIC_CELLS)
        script = (read + f"setattr -set keep 1 {keep}; "
                  f"read_verilog -overwrite -DNO_INCLUDES {models[0]} {models[1]}; "
                  f"blackbox =* {cells} =ltm_top %d; hierarchy -top ltm_top; proc; flatten; "
                  "delete t:$scopeinfo; opt -fast; opt_clean -purge; ")
    else:
        script = (read + f"read_verilog -overwrite -DNO_INCLUDES {models[0]}; "
                  "blackbox =* =TRELLIS_FF %d =ltm_top %d; hierarchy -top ltm_top; proc; ")
    script += f"rename ltm_top ltm_top_netlist; write_verilog -noattr {verilog}"
    result = subprocess.run([tool("yosys"), "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not verilog.exists():
        raise RuntimeError("netlist preparation failed:\n" + result.stdout[-2000:] + result.stderr[-2000:])
    cleaned.unlink()
    stamp.write_text(key)
    extra = f" with {buffers} fanout buffers" if buffers else ""
    print(f"wrote {verilog.name}{extra} in {time.time() - started:.0f} s")
    return verilog


# BLOCK RAM MODEL CHECK
# Memories inferred by synth_ecp5 in the widths the design uses (9, 18 and
# 36 bits, ROM and RAM) are simulated against their own RTL.
def ram_model(args):
    started = time.time()
    problems = []
    folder = args.out / "ram_check"
    folder.mkdir(parents=True, exist_ok=True)
    try:
        library, ecp5 = cell_library()
        if args.model:
            library = [args.model.resolve() if f.name == "DP16KD.v" else f for f in library]
        source = GATE / "ram_check.v"
        verilog = folder / "ram_check_gate.v"
        script = (f"read_verilog {source}; synth_ecp5 -top ram_check -nowidelut; "
                  f"rename ram_check ram_check_gate; write_verilog -noattr {verilog}")
        result = subprocess.run([tool("yosys"), "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError("synthesis of the RAM check failed:\n" + result.stderr[-2000:])
        widths = sorted(set(re.findall(r"\.DATA_WIDTH_[AB]\(32'd(\d+)\)", verilog.read_text())), key=int)
        if widths != ["9", "18", "36"]:
            problems.append(f"netlist has DP16KD widths {widths}, expected 9, 18 and 36")

        image = folder / "sim.vvp"
        command = [tool("iverilog"), "-g2012", "-o", str(image), f"-I{ecp5}", "-s", "tb_ram_check",
                   str(GATE / "tb_ram_check.v"), str(source), str(verilog)] + [str(f) for f in library]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError("iverilog failed:\n" + (result.stdout + result.stderr)[-2000:])
        result = subprocess.run([tool("vvp"), "-n", str(image)], capture_output=True, text=True,
                                timeout=args.timeout, cwd=folder)
        text = result.stdout + result.stderr
        for line in text.splitlines():
            if line.startswith(("MISMATCH", "RAMCHECK_RESULT", "ERROR")):
                print(f"  {line}")
        verdict = re.search(r"^RAMCHECK_RESULT (\w+)", text, re.M)
        if not verdict:
            problems.append("no RAMCHECK_RESULT line")
        elif verdict.group(1) != "PASS":
            problems.append("netlist and RTL disagree")
    except subprocess.TimeoutExpired:
        problems.append(f"wall-clock time-out after {args.timeout:.0f} s")
    except Exception as error:
        problems.append(f"{type(error).__name__}: {error}")
    status = "PASS" if not problems else "FAIL"
    print(f"{status} DP16KD model against inferred block RAM")
    for problem in problems:
        print(f"  {problem}")
    return [("-", status, time.time() - started)]


# SMOKE TEST
# The C++ of the flattened netlist is about 120 MB. It is compiled file by
# file at low optimization, because grouped files at -Os take hours.
def build_verilator(variant, verilog, folder, jobs):
    library, ecp5 = cell_library("verilator")
    files = [GATE / "ltm_top_gate.sv", verilog] + library + run_case.bench_sources()
    command = [
        tool("verilator"), "--binary", "--timing", "--top-module", "tb_top",
        f"-GVARIANT={VARIANT_NUMBER[variant]}", f"-GPOR_CYCLES={POR_CYCLES}", "--timescale", "1ps/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
        "--x-assign", "unique", "--x-initial", "unique",
        "--output-groups", "0", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0",
        "--build-jobs", str(jobs), "-Mdir", str(folder), "-o", "sim",
        f"-I{ecp5}", f"-I{ROOT / 'tb' / 'top'}",
    ] + ["+define+GATE_LEVEL"] + (["+define+GATE_B"] if variant == "B" else []) + [str(f) for f in files]

    key = digest(files, " ".join(command))
    stamp = folder / "sources.sha256"
    binary = folder / "sim"
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        return binary
    folder.mkdir(parents=True, exist_ok=True)
    started = time.time()
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder.parent)
    if result.returncode != 0 or not binary.exists():
        tail = (folder / "build.log").read_text().splitlines()[-30:]
        raise RuntimeError("verilator build failed:\n" + "\n".join(tail))
    stamp.write_text(key)
    print(f"built gate-level variant {variant} in {time.time() - started:.0f} s")
    return binary


def lengthen_power_on(out):
    script = out / "script.txt"
    lines = script.read_text().splitlines()
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["spi_poll", "02"]:
            words[-1] = f"{float(words[-1]) + POR_MARGIN_US:.0f}"
            lines[index] = " ".join(words)
            break
    else:
        raise RuntimeError("case script has no STATUS poll to lengthen for the power-on count")
    script.write_text("\n".join(lines) + "\n")

    plusargs = out / "plusargs.txt"
    text = plusargs.read_text()
    found = re.search(r"^\+timeout_us=([0-9.eE+-]+)$", text, re.M)
    if not found:
        raise RuntimeError("plusargs have no timeout_us")
    limit = float(found.group(1)) + POR_MARGIN_US
    plusargs.write_text(text.replace(found.group(0), f"+timeout_us={limit}"))


def smoke(args):
    from gen_vectors import CAMERAS, camera_video, generate

    rows = []
    for variant in args.variants:
        started = time.time()
        problems = []
        log_path = None
        try:
            verilog = prepare(variant, args.synth / variant / "ltm_top.json", args.out / "netlist", "verilator")
            binary = build_verilator(variant, verilog, args.out / f"obj_{variant}", args.jobs)
            case = json.loads(args.case.read_text())
            out = args.out / "cases" / args.case.stem / variant
            if out.exists():
                shutil.rmtree(out)
            generate(args.case, variant, out)
            lengthen_power_on(out)
            if args.spoil_expected:
                print(f"expected output spoiled at byte {run_case.spoil_expected(out)}")

            command = [str(binary)] + (out / "plusargs.txt").read_text().split() + [
                f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2", "+verilator+error+limit+100000"]
            log_path = out / "sim.log"
            run_started = time.time()
            with open(log_path, "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=out)
            if result.returncode != 0:
                problems.append(f"simulator exit code {result.returncode}")
            text = log_path.read_text()
            problems += run_case.check_log(text, variant, [c for c in range(CAMERAS[variant])
                                                           if camera_video(case, c, variant)])
            for line in text.splitlines():
                if line.startswith(("CAPTURE", "LATENCY", "TB_RESULT", "TIMEOUT")) or (problems and line.startswith(("ERROR", "MISMATCH"))):
                    print(f"  {line}")
            print(f"  simulation {time.time() - run_started:.0f} s")
        except subprocess.TimeoutExpired:
            problems.append(f"wall-clock time-out after {args.timeout:.0f} s")
        except Exception as error:  # a run that cannot happen is a failure
            problems.append(f"{type(error).__name__}: {error}")
        status = "PASS" if not problems else "FAIL"
        rows.append((variant, status, time.time() - started))
        print(f"{status} gate-level {args.case.stem} variant {variant}" + (f" ({log_path})" if log_path else ""))
        for problem in problems:
            print(f"  {problem}")
    return rows


# FOUR-STATE RESET RUN
def reset_x(args):
    rows = []
    for variant in args.variants:
        started = time.time()
        problems = []
        try:
            verilog = prepare(variant, args.synth / variant / "ltm_top.json", args.out / "netlist", "icarus")
            library, ecp5 = cell_library("icarus")
            folder = args.out / f"icarus_{variant}"
            folder.mkdir(parents=True, exist_ok=True)
            image = folder / "sim.vvp"
            files = [GATE / "tb_reset_x.v", verilog] + library
            forces = [verilog.parent / "force_por_done.vh", verilog.parent / "force_x.vh"]
            command = [tool("iverilog"), "-g2012", "-o", str(image), f"-I{ecp5}", f"-I{verilog.parent}",
                       "-s", "tb_reset_x",
                       f"-Ptb_reset_x.VARIANT={VARIANT_NUMBER[variant]}", f"-Ptb_reset_x.RUN_US={args.run_us}"]
            command += [str(f) for f in files]
            key = digest(files + forces, " ".join(command))
            stamp = image.with_suffix(".sha256")
            if not (image.exists() and stamp.exists() and stamp.read_text() == key):
                compile_started = time.time()
                result = subprocess.run(command, capture_output=True, text=True)
                (folder / "build.log").write_text(result.stdout + result.stderr)
                if result.returncode != 0 or not image.exists():
                    raise RuntimeError("iverilog failed:\n" + (result.stdout + result.stderr)[-2000:])
                stamp.write_text(key)
                print(f"compiled four-state variant {variant} in {time.time() - compile_started:.0f} s")

            log_path = folder / ("sim_x.log" if args.inject_x else "sim.log")
            run_started = time.time()
            with open(log_path, "w") as log:
                result = subprocess.run([tool("vvp"), "-n", str(image)] + (["+inject_x"] if args.inject_x else []),
                                        stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=folder)
            text = log_path.read_text()
            for line in text.splitlines():
                if line.startswith(("RELEASE", "INJECT", "STATUS", "END", "TOGGLES", "ERROR", "XCHECK_RESULT")):
                    print(f"  {line}")
            print(f"  simulation {time.time() - run_started:.0f} s")
            verdict = re.search(r"^XCHECK_RESULT (\w+) errors=(\d+)", text, re.M)
            if result.returncode != 0:
                problems.append(f"vvp exit code {result.returncode}")
            if not verdict:
                problems.append("no XCHECK_RESULT line")
            elif verdict.group(1) != "PASS":
                problems.append(f"{verdict.group(2)} unknown or misdriven outputs")
            if not re.search(r"^RELEASE ", text, re.M):
                problems.append("the resets never ended")
        except subprocess.TimeoutExpired:
            problems.append(f"wall-clock time-out after {args.timeout:.0f} s")
        except Exception as error:
            problems.append(f"{type(error).__name__}: {error}")
        status = "PASS" if not problems else "FAIL"
        rows.append((variant, status, time.time() - started))
        print(f"{status} four-state reset run variant {variant}" + (" with an injected X" if args.inject_x else ""))
        for problem in problems:
            print(f"  {problem}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Gate-level runs of the synthesized netlists.")
    parser.add_argument("mode", choices=("ram-model", "smoke", "reset-x"),
                        help="ram-model: DP16KD model against inferred block RAM; "
                             "smoke: one top-level case against the model in Verilator; "
                             "reset-x: four-state run after reset in Icarus")
    parser.add_argument("--variant", choices=("A", "B", "both"), default="both")
    parser.add_argument("--synth", type=Path, default=ROOT / "build" / "synth",
                        help="folder with <variant>/ltm_top.json from make synth")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "gate")
    parser.add_argument("--case", type=Path, default=SMOKE_CASE)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=3600.0, help="wall-clock limit per run in seconds")
    parser.add_argument("--run-us", type=int, default=40, help="reset-x: checked time after the last core reset ends")
    parser.add_argument("--spoil-expected", action="store_true", help="smoke: flip one expected pixel; must fail")
    parser.add_argument("--inject-x", action="store_true", help="reset-x: force one internal bit to X; must fail")
    parser.add_argument("--model", type=Path, help="ram-model: another DP16KD model to check")
    args = parser.parse_args()
    args.variants = ("A", "B") if args.variant == "both" else (args.variant,)
    args.synth = args.synth.resolve()
    args.out = args.out.resolve()
    args.case = args.case.resolve()

    modes = {"ram-model": ram_model, "smoke": smoke, "reset-x": reset_x}
    rows = modes[args.mode](args)
    print()
    for variant, status, seconds in rows:
        print(f"{status:4s} {variant} {seconds:7.1f} s  {args.mode}")
    return 0 if rows and all(status == "PASS" for _, status, _ in rows) else 1


if __name__ == "__main__":
    sys.exit(main())
