#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SYNTH = os.path.join(ROOT, "flow", "synth.sh")
SPECIFICATION = os.path.join(ROOT, "doc", "specification.rst")
VARIANTS = {"A": 0, "B": 1}
COUNTED = ("LUT4", "CCU2C", "DP16KD", "MULT18X18D")

# ROWS
# Row names as the specification's Resource budget table gives them
RECEIVERS = "Receivers"
FRONT_END = "Defect correction, raw store, two color reconstructions, sequencer"
LUMINANCE = "Luminance and log2"
SURROUND = "Surround bank and line store"
SELECTION = "Scale selection"
COMPRESSION = "Compression"
STATISTICS = "Frame statistics and key"
OUTPUT = "Gamma, output port, fallback timing"
HOST = "Host, I2C, clocks, reset and glue"
ROWS = (RECEIVERS, FRONT_END, LUMINANCE, SURROUND, SELECTION, COMPRESSION, STATISTICS, OUTPUT, HOST)

# INSTANCES
# Paths below ltm_top with the camera scope (g_camera[n].g_live) removed, so
# B's two pipelines add up in one row. Each entry covers its whole subtree.
SUBTREES = {
    "u_rx": RECEIVERS,
    "u_core.u_sequencer": FRONT_END,
    "u_core.u_raw_store": FRONT_END,
    "u_core.u_defect": FRONT_END,
    "u_core.u_color_luma": FRONT_END,
    "u_core.u_color_out": FRONT_END,
    "u_core.u_luma_log": LUMINANCE,
    "u_core.u_surround": SURROUND,
    "u_core.u_scale_select": SELECTION,
    "u_core.u_compress": COMPRESSION,
    "u_core.u_frame_stats": STATISTICS,
    "u_core.u_frame_key": STATISTICS,
    "u_core.u_gamma": OUTPUT,
    "u_video": OUTPUT,
    "u_underrun": OUTPUT,
    "u_xfer": HOST,
    "u_regs": HOST,
    "u_spi": HOST,
    "u_i2c": HOST,
    "u_clocks": HOST,
    "u_reset": HOST,
    "g_monitor[0].u_monitor": HOST,
    "g_monitor[1].u_monitor": HOST,
}

# Logic of these instances outside their children. Most of ltm_core's own
# logic makes the black rows after an early end, which stand in for output
# rows, so it goes with the output port.
OWN_CELLS = {
    "": HOST,
    "u_core": OUTPUT,
}


class Unmapped(Exception):
    pass


def scope_row(scope):
    parts = list(scope)
    if len(parts) >= 2 and re.fullmatch(r"g_camera\[\d+\]", parts[0]) and parts[1] == "g_live":
        parts = parts[2:]
    for length in range(len(parts), 0, -1):
        row = SUBTREES.get(".".join(parts[:length]))
        if row:
            return row
    row = OWN_CELLS.get(".".join(parts))
    if row:
        return row
    raise Unmapped(".".join(scope) or "ltm_top")


def primitive(kind):
    return kind.split("\\")[-1] if kind.startswith("$paramod") else kind


def flag(attributes, name):
    value = attributes.get(name, 0)
    return int(value, 2) != 0 if isinstance(value, str) else bool(value)


def lut_total(counts):
    return counts["LUT4"] + 2 * counts["CCU2C"]


# YOSYS STATISTICS
# The counts of the whole design. With a hierarchy they follow the last
# "Count including submodules" mark, which belongs to the top.
def statistics(text):
    marks = [found.end() for found in re.finditer(r"Count including submodules\.", text)]
    if marks:
        text = text[marks[-1]:]
    else:
        sections = re.split(r"^=== .* ===$", text, flags=re.M)
        if len(sections) != 2:
            raise SystemExit("unit_budget: statistics hold no single module and no hierarchy")
        text = sections[1]
    counts = collections.Counter()
    for found in re.finditer(r"^\s+(\d+)\s+(\S+)\s*$", text, flags=re.M):
        if found.group(2) in COUNTED and found.group(2) not in counts:
            counts[found.group(2)] = int(found.group(1))
    missing = [kind for kind in COUNTED if kind not in counts]
    if missing:
        raise SystemExit(f"unit_budget: statistics have no count of {', '.join(missing)}")
    return counts


def top_module(netlist):
    modules = netlist.get("modules")
    if not isinstance(modules, dict):
        raise SystemExit("unit_budget: netlist has no modules")
    tops = [name for name, module in modules.items() if flag(module.get("attributes", {}), "top")]
    if len(tops) != 1:
        raise SystemExit(f"unit_budget: netlist has {len(tops)} top modules")
    return tops[0]


# HIERARCHICAL NETLIST
# Cells per row, and the input ports of every instance for the flat
# attribution below.
def hierarchy(netlist):
    modules = netlist["modules"]
    rows = {row: collections.Counter() for row in ROWS}
    inputs = {}

    def walk(name, scope, depth):
        if depth > 64:
            raise SystemExit(f"unit_budget: hierarchy below {'.'.join(scope)} does not end")
        module = modules[name]
        try:
            row = scope_row(scope)
        except Unmapped as error:
            raise SystemExit(f"unit_budget: instance {error} ({name.split('$')[0]}) has no row")
        inputs[scope] = {port for port, value in module.get("ports", {}).items()
                         if value.get("direction") == "input"}
        for cell_name, cell in module.get("cells", {}).items():
            kind = cell["type"]
            if kind in modules and not flag(modules[kind].get("attributes", {}), "blackbox"):
                walk(kind, scope + tuple(cell_name.split(".")), depth + 1)
            else:
                rows[row][primitive(kind)] += 1

    walk(top_module(netlist), (), 0)
    return rows, inputs


# FLAT NETLIST
# Every cell that drives a net with an RTL name (hdlname) belongs to that
# name's instance. A net carries the names of every port it passes, so input
# ports are skipped and the deepest remaining name is the driver's own. The
# other cells, mostly LUTs and carry cells, take the row of the nearest
# named cell that they feed, and failing that of the one that feeds them.
def attribute(netlist, inputs):
    module = netlist["modules"][top_module(netlist)]
    cells = module.get("cells", {})

    names = {}
    scopes = collections.defaultdict(set)
    for net in module.get("netnames", {}).values():
        hdlname = net.get("attributes", {}).get("hdlname")
        if not hdlname:
            continue
        parts = tuple(hdlname.split(" "))
        if parts[-1] in inputs.get(parts[:-1], ()):
            continue
        try:
            row = scope_row(parts[:-1])
        except Unmapped as error:
            raise SystemExit(f"unit_budget: instance {error} has no row")
        for bit in net["bits"]:
            if isinstance(bit, int):
                key = (len(parts), parts, row)
                if bit not in names or key > names[bit]:
                    names[bit] = key
                scopes[bit].add(parts[:-1])

    driver = {}
    loads = collections.defaultdict(list)
    for cell_name in sorted(cells):
        cell = cells[cell_name]
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port, "input")
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    driver[bit] = cell_name
                else:
                    loads[bit].append(cell_name)

    def bits_of(cell, output):
        return [bit for port, bits in cell["connections"].items()
                if (cell["port_directions"].get(port, "input") == "output") == output
                for bit in bits if isinstance(bit, int)]

    # A cell that optimization shared between rows also carries a name of
    # another row outside the chosen instance's parents.
    row_of = {}
    shared = 0
    for cell_name in sorted(cells):
        outputs = [bit for bit in bits_of(cells[cell_name], True) if bit in names]
        if outputs:
            _, parts, row = max(names[bit] for bit in outputs)
            row_of[cell_name] = row
            shared += any(parts[:len(scope)] != scope and scope_row(scope) != row
                          for bit in outputs for scope in scopes[bit])
    named = len(row_of)

    queue = collections.deque(sorted(row_of))
    while queue:
        cell_name = queue.popleft()
        for bit in bits_of(cells[cell_name], False):
            source = driver.get(bit)
            if source is not None and source not in row_of:
                row_of[source] = row_of[cell_name]
                queue.append(source)
    queue = collections.deque(sorted(row_of))
    while queue:
        cell_name = queue.popleft()
        for bit in bits_of(cells[cell_name], True):
            for load in loads.get(bit, ()):
                if load not in row_of:
                    row_of[load] = row_of[cell_name]
                    queue.append(load)

    left = sorted(name for name in cells if name not in row_of)
    if left:
        raise SystemExit(f"unit_budget: {len(left)} cells reach no named cell, first {left[0]}")

    rows = {row: collections.Counter() for row in ROWS}
    for cell_name, cell in cells.items():
        rows[row_of[cell_name]][primitive(cell["type"])] += 1

    # LUTs and carry cells that feed a cell of another row are where the
    # attribution is a choice.
    boundary = 0
    for cell_name, cell in cells.items():
        if primitive(cell["type"]) in ("LUT4", "CCU2C"):
            targets = {row_of[load] for bit in bits_of(cell, True) for load in loads.get(bit, ())}
            if targets - {row_of[cell_name]}:
                boundary += 1
    return rows, {"cells": len(cells), "named": named, "shared": shared, "boundary": boundary}


# ESTIMATES
# The customer's LUT estimate of each row, from the first column of the
# specification's Resource budget table that is headed Estimate.
def estimates(text):
    section = re.search(r"^Resource budget\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]{3,}\n|\Z)", text, flags=re.M | re.S)
    if not section:
        raise SystemExit("unit_budget: specification has no Resource budget section")
    table = re.search(r"^\.\. list-table::.*?\n((?:[ \t]+.*\n|\n)+)", section.group(1), flags=re.M)
    if not table:
        raise SystemExit("unit_budget: Resource budget has no list-table")
    rows = []
    for line in table.group(1).splitlines():
        entry = re.match(r"^\s+(\* )?- (.*)$", line)
        if entry and entry.group(1):
            rows.append([entry.group(2).strip()])
        elif entry and rows:
            rows[-1].append(entry.group(2).strip())
        elif line.strip() and rows and not line.strip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
    if not rows:
        raise SystemExit("unit_budget: Resource budget table is empty")
    header = rows[0]
    columns = [index for index, title in enumerate(header) if title.startswith("Estimate")]
    if not columns:
        raise SystemExit("unit_budget: Resource budget table has no Estimate column")
    found = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise SystemExit(f"unit_budget: Resource budget row {row[0]} has {len(row)} cells")
        figures = re.sub(r"\(.*?\)", "", row[columns[0]]).split("/")
        try:
            values = [int(figure.strip().replace(",", "")) for figure in figures]
        except ValueError:
            raise SystemExit(f"unit_budget: estimate {row[columns[0]]} of {row[0]} is no number")
        if len(values) not in (1, 2):
            raise SystemExit(f"unit_budget: estimate {row[columns[0]]} of {row[0]} has no A / B form")
        found[row[0]] = {"A": values[0], "B": values[-1]}
    missing = [row for row in ROWS + ("Total",) if row not in found]
    if missing:
        raise SystemExit(f"unit_budget: Resource budget table has no row {missing[0]}")
    return found


# TABLES
def figures_table(variant, rows, flat, estimate):
    lines = [f"Variant {variant}, cells attributed in the flat netlist", "",
             "| Row | LUT4 | CCU2C | LUTs | DP16KD | MULT18X18D | Estimate LUTs |",
             "|---|---|---|---|---|---|---|"]
    total = collections.Counter()
    for row in ROWS:
        counts = rows[row]
        total.update({kind: counts[kind] for kind in COUNTED})
        lines.append(f"| {row} | {counts['LUT4']:,} | {counts['CCU2C']:,} | {lut_total(counts):,} "
                     f"| {counts['DP16KD']} | {counts['MULT18X18D']} | {estimate[row][variant]:,} |")
    lines.append(f"| Sum of rows | {total['LUT4']:,} | {total['CCU2C']:,} | {lut_total(total):,} "
                 f"| {total['DP16KD']} | {total['MULT18X18D']} | {estimate['Total'][variant]:,} |")
    lines.append(f"| Flat synthesis | {flat['LUT4']:,} | {flat['CCU2C']:,} | {lut_total(flat):,} "
                 f"| {flat['DP16KD']} | {flat['MULT18X18D']} | |")
    lines.append(f"| Difference | {total['LUT4'] - flat['LUT4']:+,} | {total['CCU2C'] - flat['CCU2C']:+,} "
                 f"| {lut_total(total) - lut_total(flat):+,} | {total['DP16KD'] - flat['DP16KD']:+} "
                 f"| {total['MULT18X18D'] - flat['MULT18X18D']:+} | |")
    return lines + [""], total


def hierarchy_table(variant, flat_rows, kept_rows, kept_total, flat):
    lines = [f"Variant {variant}, LUTs with the hierarchy kept", "",
             "| Row | Flat, attributed | Hierarchy kept | Difference | DP16KD | MULT18X18D |",
             "|---|---|---|---|---|---|"]
    for row in ROWS:
        flat_luts = lut_total(flat_rows[row])
        kept = kept_rows[row]
        lines.append(f"| {row} | {flat_luts:,} | {lut_total(kept):,} | {lut_total(kept) - flat_luts:+,} "
                     f"| {kept['DP16KD']} | {kept['MULT18X18D']} |")
    lines.append(f"| Total | {lut_total(flat):,} | {lut_total(kept_total):,} "
                 f"| {lut_total(kept_total) - lut_total(flat):+,} | {kept_total['DP16KD']} "
                 f"| {kept_total['MULT18X18D']} |")
    return lines + [""]


def specification_table(results, estimate):
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Unit", "     - Estimate LUTs A / B", "     - LUTs A / B",
             "     - RAM A / B", "     - MULT A / B"]
    for row in ROWS + ("Total",):
        a, b = (results[variant]["total"] if row == "Total" else results[variant]["rows"][row]
                for variant in ("A", "B"))
        if estimate[row]["A"] == estimate[row]["B"]:
            guess = f"{estimate[row]['A']:,}"
        else:
            guess = f"{estimate[row]['A']:,} / {estimate[row]['B']:,}"
        lines += [f"   * - {row}", f"     - {guess}",
                  f"     - {lut_total(a):,} / {lut_total(b):,}",
                  f"     - {a['DP16KD']} / {b['DP16KD']}",
                  f"     - {a['MULT18X18D']} / {b['MULT18X18D']}"]
    return lines + [""]


# UNITS OF A RUN
# Every counted kind is written, also where it is zero, so that a missing
# count in a units file or record is an error and not a zero.
def counts_of(counts):
    return {**{kind: counts[kind] if kind in counts else 0 for kind in COUNTED}, **counts}


def plain(results):
    return {variant: {key: ({row: counts_of(counts) for row, counts in value.items()}
                            if key in ("rows", "hierarchy") else
                            counts_of(value) if key in ("total", "hierarchy_total") else dict(value))
                      for key, value in result.items()}
            for variant, result in results.items()}


def read_counts(entry, where):
    if not isinstance(entry, dict):
        raise SystemExit(f"unit_budget: {where} holds no counts")
    missing = [kind for kind in COUNTED if type(entry.get(kind)) is not int]
    if missing:
        raise SystemExit(f"unit_budget: {where} has no count of {missing[0]}")
    counts = {kind: entry[kind] for kind in COUNTED}
    if "LUTs" in entry and entry["LUTs"] != lut_total(counts):
        raise SystemExit(f"unit_budget: {where} gives {entry['LUTs']} LUTs for "
                         f"{counts['LUT4']} LUT4 and {counts['CCU2C']} CCU2C")
    return counts


# RELEASE RECORD
# The flat rows of every variant at a release, which a later release is
# checked against.
def make_record(units, release, path, state):
    return {
        "generator": f"flow/unit_budget.py --release {release} --record {path}",
        "release": release,
        "sources": state,
        "variants": {variant: {row: {**{kind: result["rows"][row][kind] for kind in COUNTED},
                                     "LUTs": lut_total(result["rows"][row])}
                               for row in ROWS}
                     for variant, result in sorted(units.items())},
    }


def load_record(path):
    record = load(path)
    if not isinstance(record, dict) or not str(record.get("generator", "")).startswith("flow/unit_budget.py"):
        raise SystemExit(f"unit_budget: {path} is no record written by flow/unit_budget.py")
    if not isinstance(record.get("release"), str) or not isinstance(record.get("variants"), dict):
        raise SystemExit(f"unit_budget: {path} has no release or no variants")
    for variant in VARIANTS:
        rows = record["variants"].get(variant)
        if not isinstance(rows, dict):
            raise SystemExit(f"unit_budget: {path} has no variant {variant}")
        if STATISTICS not in rows:
            raise SystemExit(f"unit_budget: {path} has no row {STATISTICS} in {variant}")
        read_counts(rows[STATISTICS], f"{path}, {variant} row {STATISTICS}")
    return record


# GROWTH AGAINST A RELEASE
# The statistics and key units may grow by a tenth of their LUTs at the
# release, rounded down, and by no block RAM or multiplier.
def growth(record, units, path):
    release = record["release"]
    lines = [f"{STATISTICS} against release {release} ({path})", "",
             f"| Variant | LUTs {release} | LUTs now | Growth | Allowance | DP16KD growth | MULT18X18D growth |",
             "|---|---|---|---|---|---|---|"]
    excess = []
    for variant in sorted(VARIANTS):
        before = read_counts(record["variants"][variant][STATISTICS], f"{path}, {variant} row {STATISTICS}")
        result = units.get(variant) if isinstance(units, dict) else None
        if not isinstance(result, dict) or not isinstance(result.get("rows"), dict):
            raise SystemExit(f"unit_budget: no rows of {variant} to compare with release {release}")
        if STATISTICS not in result["rows"]:
            raise SystemExit(f"unit_budget: {variant} has no row {STATISTICS}")
        after = read_counts(result["rows"][STATISTICS], f"{variant} row {STATISTICS}")

        luts = lut_total(after) - lut_total(before)
        allowance = lut_total(before) // 10
        rams = after["DP16KD"] - before["DP16KD"]
        multipliers = after["MULT18X18D"] - before["MULT18X18D"]
        lines.append(f"| {variant} | {lut_total(before):,} | {lut_total(after):,} | {luts:+,} | {allowance:,} "
                     f"| {rams:+} | {multipliers:+} |")
        if luts > allowance:
            excess.append(f"{variant} grows by {luts:,} LUTs, over its allowance of {allowance:,}")
        if rams > 0:
            excess.append(f"{variant} adds {rams} DP16KD")
        if multipliers > 0:
            excess.append(f"{variant} adds {multipliers} MULT18X18D")
    verdict = "; ".join(excess) if excess else f"within the allowance in {' and '.join(sorted(VARIANTS))}"
    return lines + ["", f"{STATISTICS}: {verdict}", ""], excess


# SOURCES
# The Makefile's order: ltm_pkg first, then the generated and other packages.
def default_sources():
    packages = ["rtl/core/ltm_pkg.sv"] + sorted(glob.glob("rtl/gen/*_pkg.sv", root_dir=ROOT))
    packages += [path for path in sorted(glob.glob("rtl/core/*_pkg.sv", root_dir=ROOT)) if path not in packages]
    core = [path for path in sorted(glob.glob("rtl/core/*.sv", root_dir=ROOT)) if path not in packages]
    return packages + core + sorted(glob.glob("rtl/shell/*.sv", root_dir=ROOT)) + ["rtl/top/ltm_top.sv"]


# A changed file is named with the blob id of the copy that was read.
def source_state(sources, source):
    try:
        commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"],
                                capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "--"] + sources,
                                 capture_output=True, text=True, check=True).stdout.split("\n")
    except (OSError, subprocess.CalledProcessError):
        return "sources outside a git checkout"
    changed = sorted(line[3:] for line in changed if line.strip())
    if not changed:
        return f"sources of commit {commit}"
    blobs = []
    for path in changed:
        with open(os.path.join(source, path), "rb") as handle:
            content = handle.read()
        blob = hashlib.sha1(b"blob %d\0" % len(content) + content).hexdigest()[:7]
        blobs.append(f"{path} (blob {blob})")
    return f"working tree of commit {commit}, changed: {', '.join(blobs)}"


# The hierarchical run is flow/synth.sh with the hierarchy kept, derived from
# it at each run so that the two cannot drift apart.
def hierarchy_script(path):
    with open(SYNTH) as handle:
        text = handle.read()
    for old, new in (("read_slang --top", "read_slang --keep-hierarchy --top"),
                     ("synth_ecp5 -top", "synth_ecp5 -noflatten -top")):
        if text.count(old) != 1:
            raise SystemExit(f"unit_budget: flow/synth.sh has {text.count(old)} places for {new}")
        text = text.replace(old, new)
    with open(path, "w") as handle:
        handle.write(text)


def synthesize(script, variant, folder, source, sources, timeout):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    start = time.monotonic()
    command = ["bash", script, str(VARIANTS[variant]), folder] + sources
    with open(os.path.join(folder, "run.out"), "w") as output:
        try:
            status = subprocess.run(command, cwd=source, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = f"timeout after {timeout} s"
    return folder, status, time.monotonic() - start


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"unit_budget: {path} missing")
    try:
        with open(path) as handle:
            return json.load(handle) if path.endswith(".json") else handle.read()
    except (OSError, ValueError) as error:
        raise SystemExit(f"unit_budget: {path} cannot be read: {error}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Resources per row of the specification's budget table")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "units"))
    parser.add_argument("--variant", action="append", choices=sorted(VARIANTS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per synthesis")
    parser.add_argument("--no-synth", action="store_true", help="tabulate the netlists already in --out")
    parser.add_argument("--against", metavar="RECORD",
                        help="check the growth of the statistics and key units against a release record")
    parser.add_argument("--units", metavar="UNITS_JSON",
                        help="with --against, check the units.json of an earlier run and read no netlist")
    parser.add_argument("--record", metavar="RECORD", help="write the rows of this run as a release record")
    parser.add_argument("--release", help="release named in --record")
    parser.add_argument("sources", nargs="*", help="RTL sources relative to the repository, in read order")
    args = parser.parse_args(argv)

    variants = sorted(set(args.variant or VARIANTS))
    if args.record and (not args.release or variants != sorted(VARIANTS)):
        parser.error("--record needs --release and both variants")
    if args.units and (not args.against or args.record):
        parser.error("--units needs --against and makes no record")
    record = load_record(args.against) if args.against else None

    if args.units:
        lines, excess = growth(record, load(args.units), args.against)
        print("\n".join(lines))
        if excess:
            raise SystemExit("unit_budget: " + "; ".join(excess))
        return

    sources = args.sources or default_sources()
    out = os.path.abspath(args.out)
    source = os.path.join(out, "source")
    estimate = estimates(load(SPECIFICATION))
    start = time.monotonic()
    report = []

    # SYNTHESIS
    # Both runs read one copy of the sources, because the working tree can
    # change while they run.
    if not args.no_synth:
        shutil.rmtree(source, ignore_errors=True)
        for path in sources:
            if os.path.isabs(path) or not os.path.isfile(os.path.join(ROOT, path)):
                raise SystemExit(f"unit_budget: {path} is no file relative to the repository")
            os.makedirs(os.path.dirname(os.path.join(source, path)), exist_ok=True)
            shutil.copy2(os.path.join(ROOT, path), os.path.join(source, path))
        state = source_state(sources, source)
        with open(os.path.join(out, "source.txt"), "w") as handle:
            handle.write(state + "\n" + " ".join(sources) + "\n")
        hierarchy_script(os.path.join(out, "synth_hierarchy.sh"))

        jobs = []
        for variant in variants:
            jobs.append((SYNTH, variant, os.path.join(out, variant, "flat")))
            jobs.append((os.path.join(out, "synth_hierarchy.sh"), variant, os.path.join(out, variant, "hierarchy")))
        failed = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            runs = [pool.submit(synthesize, script, variant, folder, source, sources, args.timeout)
                    for script, variant, folder in jobs]
            for run in runs:
                folder, status, seconds = run.result()
                print(f"{os.path.relpath(folder, out)}: {'done' if status == 0 else f'failed ({status})'}"
                      f" in {seconds:.0f} s", flush=True)
                if status != 0:
                    failed.append(folder)
        for folder in failed:
            with open(os.path.join(folder, "run.out"), errors="replace") as handle:
                sys.stderr.write("".join(handle.readlines()[-20:]))
        if failed:
            raise SystemExit(f"unit_budget: {len(failed)} synthesis runs failed")

    state = load(os.path.join(out, "source.txt")).splitlines()[0]
    report += [f"Synthesized from the {state}.", ""]

    # ATTRIBUTION
    results = {}
    for variant in variants:
        flat_folder = os.path.join(out, variant, "flat")
        kept_folder = os.path.join(out, variant, "hierarchy")
        flat = statistics(load(os.path.join(flat_folder, "utilization.txt")))
        kept_total = statistics(load(os.path.join(kept_folder, "utilization.txt")))
        kept_rows, inputs = hierarchy(load(os.path.join(kept_folder, "ltm_top.json")))
        for kind in COUNTED:
            walked = sum(counts[kind] for counts in kept_rows.values())
            if walked != kept_total[kind]:
                raise SystemExit(f"unit_budget: {variant} hierarchy holds {walked} {kind}, "
                                 f"its statistics {kept_total[kind]}")
        flat_rows, attribution = attribute(load(os.path.join(flat_folder, "ltm_top.json")), inputs)

        lines, total = figures_table(variant, flat_rows, flat, estimate)
        if any(total[kind] != flat[kind] for kind in COUNTED):
            raise SystemExit(f"unit_budget: {variant} rows do not add up to the flat statistics")
        report += lines
        report += [f"{attribution['named']:,} of {attribution['cells']:,} cells drive a named net, "
                   f"{attribution['shared']:,} of them with names in another row too. "
                   f"{attribution['boundary']:,} LUT4 and CCU2C cells feed a cell of another row.", ""]
        report += hierarchy_table(variant, flat_rows, kept_rows, kept_total, flat)
        results[variant] = {"rows": flat_rows, "total": total, "hierarchy": kept_rows,
                            "hierarchy_total": kept_total, "attribution": attribution}

    if set(variants) == set(VARIANTS):
        report += ["Specification table", ""] + specification_table(results, estimate)
    units = plain(results)
    excess = []
    if record:
        lines, excess = growth(record, units, args.against)
        report += lines
    report.append(f"Run time {time.monotonic() - start:.0f} s")

    print("\n".join(report))
    with open(os.path.join(out, "units.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    with open(os.path.join(out, "units.json"), "w") as handle:
        json.dump(units, handle, indent=1)

    if args.record:
        path = os.path.relpath(os.path.abspath(args.record), ROOT)
        if path.startswith(".."):
            path = os.path.abspath(args.record)
        with open(args.record, "w") as handle:
            json.dump(make_record(units, args.release, path, state), handle, indent=1)
            handle.write("\n")
        print(f"unit_budget: wrote {args.record}")
    if excess:
        raise SystemExit("unit_budget: " + "; ".join(excess))


if __name__ == "__main__":
    main()
