#!/usr/bin/env python3
import argparse
import csv
import difflib
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from pinout import read_ports

TABLE = "tests/cases/mutants.csv"
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "check", "status", "note"]

# OPERATORS
# Each takes one source line and returns the faulty line, or None where it
# does not apply. The list is fixed; new kinds of fault get new names.
NUMBER = re.compile(r"(?<![\w'.])(\d+)(?![\w.'])|(\d+)'([dDhHbB])([0-9a-fA-F_]+)")


def _replace_first(pattern, replacement):
    regex = re.compile(pattern)

    def operator(line):
        faulty, count = regex.subn(replacement, line, count=1)
        return faulty if count else None
    return operator


def _condition_invert(line):
    match = re.search(r"\bif\s*\((.*)\)\s*(begin)?\s*$", line)
    if not match:
        return None
    start, end = match.span(1)
    return line[:start] + "!(" + line[start:end] + ")" + line[end:]


def _constant_increment(line):
    match = NUMBER.search(line)
    if not match:
        return None
    if match.group(1) is not None:
        value = str(int(match.group(1)) + 1)
        return line[:match.start(1)] + value + line[match.end(1):]
    base = {"d": 10, "h": 16, "b": 2}[match.group(3).lower()]
    digits = match.group(4).replace("_", "")
    value = int(digits, base) + 1
    text = {10: str(value), 16: format(value, "x"), 2: format(value, "b")}[base]
    return line[:match.start(4)] + text + line[match.end(4):]


def _frequency_halve(line):
    match = re.search(r"FREQUENCY\s+(PORT|NET)\s+\S+\s+([\d.]+)\s*MHZ", line, re.I)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]


def _iotype_swap(line):
    swaps = {"LVDS": "LVCMOS25", "LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33"}
    match = re.search(r"IO_TYPE=(\w+)", line)
    if not match or match.group(1) not in swaps:
        return None
    return line[:match.start(1)] + swaps[match.group(1)] + line[match.end(1):]


def _site_shift(line):
    match = re.search(r'SITE\s+"([A-Z])(\d+)"', line)
    if not match:
        return None
    row = int(match.group(2))
    row = row + 1 if row < 20 else row - 1
    return line[:match.start(2)] + str(row) + line[match.end(2):]


OPERATORS = {
    "eq_to_ne": _replace_first(r"==", "!="),
    "ne_to_eq": _replace_first(r"!=", "=="),
    "lt_to_ge": _replace_first(r"(?<=[\w)\]]) < (?=[\w(])", " >= "),
    "gt_to_le": _replace_first(r"(?<=[\w)\]]) > (?=[\w(])", " <= "),
    "plus_to_minus": _replace_first(r"(?<=[\w)\]]) \+ (?=[\w(])", " - "),
    "minus_to_plus": _replace_first(r"(?<=[\w)\]]) - (?=[\w(])", " + "),
    "and_to_or": _replace_first(r"&&", "||"),
    "or_to_and": _replace_first(r"\|\|", "&&"),
    "bitand_to_bitor": _replace_first(r"(?<=[\w)\]]) & (?=[\w(~])", " | "),
    "shift_right_more": _replace_first(r">> (\d+)", lambda m: f">> {int(m.group(1)) + 1}"),
    "condition_invert": _condition_invert,
    "constant_increment": _constant_increment,
    "frequency_halve": _frequency_halve,
    "iotype_swap": _iotype_swap,
    "site_shift": _site_shift,
}

RTL_OPERATORS = [name for name in OPERATORS
                 if name not in ("frequency_halve", "iotype_swap", "site_shift")]
LPF_OPERATORS = ["frequency_halve", "iotype_swap", "site_shift"]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


DECLARATION = re.compile(r"^(logic|wire|reg|bit|int|integer|localparam|parameter|input|output|inout|"
                         r"typedef|genvar|module|import|function|endfunction|task|assign\s+\w+\s*=\s*'0)\b")


# Faults go into statements, not declarations, because a changed width is
# mostly equivalent and says little about the checks.
def is_code(line, path):
    text = line.strip()
    if not text:
        return False
    comment = "#" if path.endswith(".lpf") else "//"
    if text.startswith(comment) or text.startswith("/*"):
        return False
    return path.endswith(".lpf") or not DECLARATION.match(text)


# DRAW
# A line range limits the draw to one part of a single file, and the row's
# note keeps the range and the seed.
def line_range(arguments):
    if not arguments.lines:
        return None
    match = re.fullmatch(r"(\d+)-(\d+)", arguments.lines)
    if not match or len(arguments.files) != 1:
        sys.exit("mutants: --lines takes FIRST-LAST and exactly one file")
    first, last = int(match.group(1)), int(match.group(2))
    length = len(open(arguments.files[0]).read().splitlines())
    if not 1 <= first <= last <= length:
        sys.exit(f"mutants: lines {first}-{last} are not within the {length} lines of {arguments.files[0]}")
    return first, last


def draw_rows(rows, files, bounds, seed, count, check, note):
    generator = random.Random(seed)
    used = {(row["file"], row["anchor"]) for row in rows}
    next_id = max((int(row["id"][1:]) for row in rows), default=0) + 1
    drawn = []
    attempts = 0
    while len(drawn) < count and attempts < 10000:
        attempts += 1
        path = generator.choice(files)
        lines = open(path).read().splitlines()
        index = generator.randrange(bounds[0] - 1, bounds[1]) if bounds else generator.randrange(len(lines))
        line = lines[index]
        if not is_code(line, path) or (path, line.strip()) in used:
            continue
        names = LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
        usable = [name for name in names if OPERATORS[name](line) not in (None, line)]
        if not usable:
            continue
        operator = generator.choice(usable)
        occurrence = sum(1 for other in lines[:index] if other.strip() == line.strip()) + 1
        drawn.append({"id": f"M{next_id:03d}", "file": path, "anchor": line.strip(),
                      "occurrence": str(occurrence), "operator": operator,
                      "check": check, "status": "live", "note": note})
        used.add((path, line.strip()))
        next_id += 1
    if len(drawn) < count:
        sys.exit(f"mutants: drew only {len(drawn)} of {count}")
    return drawn


def draw(arguments):
    rows = read_table()
    bounds = line_range(arguments)
    note = f"drawn from lines {bounds[0]}-{bounds[1]}, seed {arguments.seed}" if bounds else ""
    drawn = draw_rows(rows, arguments.files, bounds, arguments.seed, arguments.count, arguments.check, note)
    write_table(rows + drawn)
    print(f"mutants: {len(drawn)} rows added to {TABLE}")


# REPLACE
# A row that does not build or is equivalent gets one new row from its own
# file, line range, seed and check. The seed restarts the draw and every line
# already in the table is passed over, so a second replacement from the same
# lines finds the next one.
DRAWN = re.compile(r"drawn from (?:lines (\d+)-(\d+)|the whole file), seed (\d+)")


def replace(arguments):
    rows = read_table()
    row = next((row for row in rows if row["id"] == arguments.id), None)
    if row is None:
        sys.exit(f"mutants: no row {arguments.id}")
    if row["status"] not in ("not building", "equivalent"):
        sys.exit(f"mutants: {row['id']} is {row['status']}, only a row that does not build or is "
                 "equivalent is replaced")
    if any(other["note"].startswith(f"replaces {row['id']},") for other in rows):
        sys.exit(f"mutants: {row['id']} already has a replacement")

    found = DRAWN.search(row["note"])
    if found:
        bounds = (int(found.group(1)), int(found.group(2))) if found.group(1) else None
        seed = int(found.group(3))
        if arguments.seed is not None and arguments.seed != seed:
            sys.exit(f"mutants: {row['id']} was drawn with seed {seed}")
    elif arguments.seed is None:
        sys.exit(f"mutants: the note of {row['id']} gives no seed, so --seed is needed")
    else:
        bounds, seed = None, arguments.seed

    # The range is only meaningful while the row still sits inside it.
    lines = [line.strip() for line in open(row["file"]).read().splitlines()]
    hits = [index + 1 for index, line in enumerate(lines) if line == row["anchor"]]
    if not hits:
        sys.exit(f"mutants: the line of {row['id']} is no longer in {row['file']}")
    if bounds and not bounds[0] <= hits[min(int(row["occurrence"]), len(hits)) - 1] <= bounds[1]:
        sys.exit(f"mutants: the line of {row['id']} has left lines {bounds[0]}-{bounds[1]} of {row['file']}")

    where = f"lines {bounds[0]}-{bounds[1]}" if bounds else "the whole file"
    note = f"replaces {row['id']}, drawn from {where}, seed {seed}"
    drawn = draw_rows(rows, [row["file"]], bounds, seed, 1, row["check"], note)
    write_table(rows + drawn)
    print(f"mutants: {drawn[0]['id']} replaces {row['id']} in {TABLE}")


# LOCATE
# A row follows its line: the exact text first, then the same text in
# another file of the tree, then the closest line of its own file.
def locate(root, row):
    anchor = row["anchor"]
    path = os.path.join(root, row["file"])
    candidates = [row["file"]] if os.path.exists(path) else []
    candidates += [name for name in tracked_files(root)
                   if name != row["file"] and name.endswith(os.path.splitext(row["file"])[1])]
    for name in candidates:
        lines = open(os.path.join(root, name)).read().splitlines()
        hits = [index for index, line in enumerate(lines) if line.strip() == anchor]
        if hits:
            occurrence = min(int(row["occurrence"]), len(hits))
            return name, hits[occurrence - 1], "exact"
    if os.path.exists(path):
        lines = open(path).read().splitlines()
        stripped = [line.strip() for line in lines]
        close = difflib.get_close_matches(anchor, stripped, n=1, cutoff=0.6)
        if close:
            return row["file"], stripped.index(close[0]), "closest"
    return None, None, "lost"


def tracked_files(root):
    result = subprocess.run(["git", "ls-files"], cwd=root, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("mutants: git ls-files failed")
    return result.stdout.split()


# BUILD
# Each mutant is built the way the flow would take it before its check runs,
# so a fault that the tools refuse is never counted as a catch. RTL is read
# by read_slang as synthesis reads it and then built by the check's own
# Verilator builds, and a constraint file is built by nextpnr.
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]


def build_step(row, name):
    words = shlex.split(row["check"])
    if name.endswith(".sv") and any(word.endswith("tb/unit/run_units.py") for word in words):
        return [["make", "-s", "elaborate"], words + ["--build-only"]]
    if name.endswith(".lpf"):
        return "constraints"
    return None


# The constraint file is built on a stand-in with the ports of ltm_top and
# only glue logic, which takes seconds against minutes for the real netlist.
# nextpnr refuses a missing ball, two ports on one ball or an unknown I/O
# standard while binding, routing and writing the configuration, and does so
# for either design.
def stand_in(ports):
    widths = {}
    for name, direction in ports:
        base, _, index = name.partition("[")
        width = int(index[:-1]) + 1 if index else 0
        widths[base] = (direction, max(width, widths.get(base, (direction, 0))[1]))
    declarations = [f"  {direction} wire {f'[{width - 1}:0] ' if width else ''}{base}"
                    for base, (direction, width) in widths.items()]
    inputs = [base for base, (direction, _) in widths.items() if direction == "input"]
    body = ["  wire mix = ^{" + ", ".join(inputs) + "};"]
    for base, (direction, width) in widths.items():
        if direction == "output":
            body.append(f"  assign {base} = {f'{{{width}{{mix}}}}' if width else 'mix'};")
        elif direction == "inout":
            body.append(f"  assign {base} = mix ? 1'bz : 1'b0;")
    return "module ltm_top (\n" + ",\n".join(declarations) + "\n);\n" + "\n".join(body) + "\nendmodule\n"


def build_constraints(work, name, handle):
    ports = read_ports(Path(work) / "rtl" / "top" / "ltm_top.sv")
    if not ports:
        handle.write("ERROR: port list of ltm_top not parsed\n")
        return 1
    folder = os.path.join(work, "build", "stand_in")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "ltm_top.v"), "w") as source:
        source.write(stand_in(ports))

    commands = [["yosys", "-q", "-p", "read_verilog ltm_top.v; synth_ecp5 -top ltm_top -json ltm_top.json"],
                ["nextpnr-ecp5"] + DEVICE + ["--json", "ltm_top.json", "--lpf", os.path.join(work, name),
                                             "--textcfg", "ltm_top.config", "--quiet"]]
    for command in commands:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
        if result.returncode != 0:
            return result.returncode
    return 0


def first_error(log, start):
    with open(log) as handle:
        handle.seek(start)
        lines = handle.read().splitlines()
    for line in lines:
        if re.search(r"%Error|\bERROR\b|\bFAIL\b|error:", line):
            return line.strip()
    return lines[-1].strip() if lines else "no output"


# RUN
# A live row must build and be caught. A row listed as missed must build and
# still be missed, and a row listed as not building must still fail to build.
# Equivalent rows are only reported.
STATUSES = ("live", "missed", "not building", "equivalent")


def run_one(row, source_root, keep, log_dir):
    work = tempfile.mkdtemp(prefix=f"mutant_{row['id']}_", dir="/tmp")
    try:
        for name in tracked_files(source_root):
            target = os.path.join(work, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(os.path.join(source_root, name), target)
        subprocess.run(["git", "init", "-q"], cwd=work, check=True)
        subprocess.run(["git", "add", "-A"], cwd=work, check=True)
        venv = os.path.join(source_root, "build", "venv")
        os.makedirs(os.path.join(work, "build"), exist_ok=True)
        if os.path.isdir(venv):
            os.symlink(os.path.abspath(venv), os.path.join(work, "build", "venv"))
            open(os.path.join(work, "build", "venv", "ok"), "a").close()

        name, index, how = locate(work, row)
        if name is None:
            return row, "error", "line not found"
        path = os.path.join(work, name)
        lines = open(path).read().split("\n")
        faulty = OPERATORS[row["operator"]](lines[index])
        if faulty is None or faulty == lines[index]:
            return row, "error", f"operator no longer applies to {name}:{index + 1}"
        lines[index] = faulty
        open(path, "w").write("\n".join(lines))
        where = f"{name}:{index + 1}"

        build = build_step(row, name)
        if build is None:
            return row, "error", f"no build step for {name} under the check {row['check']}"

        log = os.path.join(log_dir, f"{row['id']}.log")
        os.makedirs(log_dir, exist_ok=True)
        with open(log, "w") as handle:
            handle.write(f"{where} ({how})\n{faulty}\n\nBUILD\n")
            handle.flush()
            start = handle.tell()
            if build == "constraints":
                built = build_constraints(work, name, handle)
            else:
                built = 0
                for command in build:
                    handle.write("$ " + " ".join(command) + "\n")
                    handle.flush()
                    built = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                           timeout=3600).returncode
                    if built != 0:
                        break
            handle.flush()
            if built != 0:
                return row, "does not build", f"{where}: {first_error(log, start)}"
            if row["status"] == "not building":
                return row, "builds", where

            handle.write("\nCHECK\n")
            handle.flush()
            result = subprocess.run(row["check"], shell=True, cwd=work, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=3600)
        if result.returncode == 0:
            return row, "missed", where
        return row, "caught", f"{where}, check exit {result.returncode}"
    except subprocess.TimeoutExpired:
        return row, "error", "build or check timed out"
    finally:
        if not keep:
            shutil.rmtree(work, ignore_errors=True)


EXPECTED = {"live": "caught", "missed": "missed", "not building": "does not build"}


def run(arguments):
    table = read_table()
    unknown = sorted({row["status"] for row in table} - set(STATUSES))
    if unknown:
        sys.exit(f"mutants: unknown status {', '.join(unknown)} in {TABLE}")
    live = [row for row in table if row["status"] == "live"]

    # The table as a whole needs three live rows and one in the constraints
    # or flow settings. A run of chosen rows runs exactly those.
    if arguments.only:
        missing = sorted(set(arguments.only) - {row["id"] for row in table})
        if missing:
            sys.exit(f"mutants: no row {', '.join(missing)}")
        table = [row for row in table if row["id"] in arguments.only]
    else:
        if len(live) < 3:
            sys.exit(f"mutants: {len(live)} live rows, at least 3 are required")
        if not any(row["file"].endswith(".lpf") or row["file"].startswith("flow/") for row in live):
            sys.exit("mutants: no live row in the constraints or flow settings")

    rows = [row for row in table if row["status"] != "equivalent"]
    root = os.getcwd()
    log_dir = os.path.abspath(arguments.log_dir or os.path.join(root, "build", "mutants"))
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = {row["id"]: result for row, result in
                   zip(rows, pool.map(lambda row: run_one(row, root, arguments.keep, log_dir), rows))}

    counts = {}
    failures = 0
    for row in table:
        if row["status"] == "equivalent":
            outcome, detail = "equivalent", row["note"]
        else:
            _, outcome, detail = results[row["id"]]
        good = outcome == EXPECTED.get(row["status"], "equivalent")
        if row["status"] != "live" and good:
            outcome = outcome + " (listed)"
        failures += not good
        counts[outcome] = counts.get(outcome, 0) + 1
        print(f"{row['id']} {row['operator']:20s} {outcome:25s} {detail}"
              + ("" if good else f"  FAIL, the table gives {row['status']}"))
    print(", ".join(f"{outcome} {count}" for outcome, count in counts.items()) + f", failed {failures}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--check", required=True)
    draw_parser.add_argument("--lines", metavar="FIRST-LAST", help="draw only from these lines of a single file")
    draw_parser.add_argument("files", nargs="+")
    replace_parser = commands.add_parser("replace")
    replace_parser.add_argument("id", help="a row that does not build or is equivalent")
    replace_parser.add_argument("--seed", type=int, help="for a row whose note gives no seed")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--keep", action="store_true")
    run_parser.add_argument("--only", nargs="+")
    run_parser.add_argument("--log-dir", help="folder of the logs, build/mutants by default")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments)
        return 0
    if arguments.command == "replace":
        replace(arguments)
        return 0
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
