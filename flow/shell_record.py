#!/usr/bin/env python3
import argparse
import ast
import hashlib
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = "flow/shell_record.py"
PIN_FILE = "flow/ltm.lpf"

# sysIO attributes that an IOBUF line can set. Any other attribute that the
# pin file sets is compared as well.
BUFFER_KEYS = {"IO_TYPE", "DRIVE", "SLEWRATE", "PULLMODE", "OPENDRAIN", "DIFFRESISTOR", "TERMINATION",
               "HYSTERESIS", "CLAMP", "DIFFDRIVE", "VREF"}

# Cells with fixed sites in the shell. nextpnr folds DELAYF into the IOLOGIC
# of its pad, and adds TRELLIS_ECLKBUF and DCCA cells of its own for the edge
# and global clocks.
SITED = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DELAYF", "ECLKSYNCB", "TRELLIS_ECLKBUF", "CLKDIVF", "EHXPLLL", "DCCA"}

# A pipeline's own DCCA (its reset line) belongs to the core, not the shell.
CORE = re.compile(r"g_camera\[\d+\]\.g_live\.u_core\.")


class Unreadable(Exception):
    pass


# ROUTED NETLIST
# nextpnr writes the routed design as one module named top, whatever the
# name of the synthesized top. It keeps the IOBUF settings as attributes of
# each TRELLIS_IO cell, some with a trailing space.
def routed_cells(path, keys):
    try:
        with open(path) as handle:
            design = json.load(handle)
        modules = design["modules"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: cannot read a routed netlist ({error})")
    tops = [module for module in modules.values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") == "1"]
    if len(tops) != 1 and len(modules) == 1:
        tops = list(modules.values())
    if len(tops) != 1:
        raise Unreadable(f"{path}: expected one top module, found {len(tops)}")

    cells = {}
    buffers = {}
    for name, cell in tops[0].get("cells", {}).items():
        if cell.get("type") not in SITED or CORE.match(name):
            continue
        attributes = cell.get("attributes", {})
        bel = attributes.get("NEXTPNR_BEL")
        if not bel:
            raise Unreadable(f"{path}: {cell['type']} {name} has no site, the netlist is not placed")
        cells[name] = {"type": cell["type"], "bel": bel}
        if cell["type"] == "TRELLIS_IO":
            port = name[:-len("$tr_io")] if name.endswith("$tr_io") else name
            buffers[port] = {key: str(value).strip() for key, value in attributes.items() if key in keys}
    if not buffers:
        raise Unreadable(f"{path}: no placed TRELLIS_IO cell")
    return cells, buffers


# PIN FILE
# The shell depends on the pins and their buffer settings, not on the clock
# frequencies or the comments, so the digest covers the other commands only,
# each with its white space collapsed.
def read_pins(text, where):
    body = " ".join(line.split("#", 1)[0].split("//", 1)[0] for line in text.splitlines())
    *parts, rest = body.split(";")
    if rest.strip():
        raise Unreadable(f"{where}: ends inside a command (missing ';')")
    commands = [" ".join(part.split()) for part in parts if part.split()]
    commands = [command for command in commands if command.split()[0].upper() != "FREQUENCY"]

    buffers = {}
    for command in commands:
        words = command.split()
        if words[0].upper() != "IOBUF":
            continue
        if len(words) < 4 or words[1].upper() != "PORT":
            raise Unreadable(f"{where}: IOBUF not understood: {command}")
        settings = buffers.setdefault(words[2].strip('"'), {})
        for word in words[3:]:
            key, separator, value = word.partition("=")
            if not separator:
                raise Unreadable(f"{where}: IOBUF setting without value: {word}")
            settings[key] = value
    return {"digest": hashlib.sha256("\n".join(commands).encode()).hexdigest(), "buffers": buffers}


def pin_file(root):
    path = os.path.join(root, PIN_FILE)
    try:
        with open(path) as handle:
            return read_pins(handle.read(), path)
    except OSError as error:
        raise Unreadable(f"{path}: cannot read ({error})")


# A record before release 1.2 holds the digest of the whole pin file, which
# then also held the FREQUENCY lines. The committed version with that digest
# is found in the history and read like the current one.
def committed_pins(root, digest):
    path = os.path.join(root, PIN_FILE)
    if os.path.isfile(path):
        with open(path, "rb") as handle:
            if hashlib.sha256(handle.read()).hexdigest() == digest:
                return pin_file(root), "the checkout"
    log = subprocess.run(["git", "-C", root, "log", "--format=%H", "--", PIN_FILE], capture_output=True, text=True)
    if log.returncode != 0:
        raise Unreadable(f"{root}: no history to find the recorded {PIN_FILE} in ({log.stderr.strip()})")
    for commit in log.stdout.split():
        shown = subprocess.run(["git", "-C", root, "show", f"{commit}:{PIN_FILE}"], capture_output=True)
        if shown.returncode == 0 and hashlib.sha256(shown.stdout).hexdigest() == digest:
            return read_pins(shown.stdout.decode(), f"{commit[:7]}:{PIN_FILE}"), f"commit {commit[:7]}"
    raise Unreadable(f"{root}: no committed version of {PIN_FILE} has the recorded digest {digest[:12]}")


# FLOORPLAN
# The floorplan is a nextpnr script, so it is parsed rather than run. Only
# the REGIONS and MEMBERS literals are read. A shell region set anywhere
# else in the file cannot be judged without running it, so it is refused.
# A key assigned one by one, such as REGIONS[f"core_{unit}{camera}"], names a
# core region when its text starts with "core_" before any part that is only
# known when the script runs.
def core_key(key):
    if isinstance(key, ast.Constant):
        return isinstance(key.value, str) and key.value.startswith("core_")
    if isinstance(key, ast.JoinedStr) and key.values and isinstance(key.values[0], ast.Constant):
        return str(key.values[0].value).startswith("core_")
    return False


def shell_regions(path):
    try:
        with open(path) as handle:
            tree = ast.parse(handle.read(), path)
    except (OSError, SyntaxError, ValueError) as error:
        raise Unreadable(f"{path}: cannot parse ({error})")

    literals = {}
    for node in tree.body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
            name = node.targets[0].id
            if name in ("REGIONS", "MEMBERS"):
                if name in literals:
                    raise Unreadable(f"{path}: {name} is assigned twice")
                try:
                    literals[name] = ast.literal_eval(node.value)
                except ValueError:
                    raise Unreadable(f"{path}: {name} is not a literal")
    if "REGIONS" not in literals:
        raise Unreadable(f"{path}: no REGIONS literal")

    for node in ast.walk(tree):
        call = node.func if isinstance(node, ast.Call) and isinstance(node.func, ast.Attribute) else None
        if call is not None and isinstance(call.value, ast.Name) and call.value.id in ("REGIONS", "MEMBERS") \
                and call.attr in ("update", "setdefault", "pop", "popitem", "clear"):
            keys = None
            try:
                if call.attr == "update" and len(node.args) == 1 and not node.keywords:
                    keys = list(ast.literal_eval(node.args[0]))
                elif call.attr in ("setdefault", "pop") and node.args:
                    keys = [ast.literal_eval(node.args[0])]
            except ValueError:
                pass
            if keys is None or any(not str(key).startswith("core_") for key in keys):
                raise Unreadable(f"{path}: line {node.lineno} changes {call.value.id} outside its literal")
        targets = []
        if isinstance(node, ast.Assign):
            targets = node.targets
        elif isinstance(node, (ast.AugAssign, ast.AnnAssign, ast.Delete)):
            targets = node.targets if isinstance(node, ast.Delete) else [node.target]
        for target in targets:
            if isinstance(target, ast.Subscript) and isinstance(target.value, ast.Name) and target.value.id in ("REGIONS", "MEMBERS") \
                    and not (isinstance(node, ast.Assign) and core_key(target.slice)):
                raise Unreadable(f"{path}: line {node.lineno} changes {target.value.id} outside its literal")

    members = literals.get("MEMBERS", {})
    regions = {}
    for name, corners in literals["REGIONS"].items():
        if name.startswith("core_"):
            continue
        regions[name] = {"tiles": list(corners), "members": sorted(members.get(name, ()))}
    if not regions:
        raise Unreadable(f"{path}: no shell region")
    return regions


# SOURCES
def shell_files(root):
    paths = []
    for folder, _, names in os.walk(os.path.join(root, "rtl", "shell")):
        paths += [os.path.join(folder, name) for name in names]
    if not paths:
        raise Unreadable(f"{root}: no file under rtl/shell")

    hashes = {}
    for path in paths:
        try:
            with open(path, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
        except OSError as error:
            raise Unreadable(f"{path}: cannot read ({error})")
        hashes[os.path.relpath(path, root).replace(os.sep, "/")] = digest
    return hashes


def variant_runs(items):
    runs = {}
    for item in items:
        variant, separator, path = item.partition("=")
        if not separator or not variant or not path:
            raise Unreadable(f"expected VARIANT=ROUTED_JSON, got {item}")
        if variant in runs:
            raise Unreadable(f"variant {variant} given twice")
        runs[variant] = path
    if not runs:
        raise Unreadable("no routed netlist given")
    return runs


def collect(root, runs):
    pins = pin_file(root)
    keys = BUFFER_KEYS | {key for settings in pins["buffers"].values() for key in settings}
    variants = {}
    for variant, path in runs.items():
        cells, buffers = routed_cells(path, keys)
        variants[variant] = {"source": path, "cells": cells, "buffers": buffers}
    return {
        "files": shell_files(root),
        "pins": {"file": PIN_FILE, "digest": pins["digest"]},
        "regions": shell_regions(os.path.join(root, "flow", "floorplan.py")),
        "variants": variants,
    }, pins


# A routed design made from another pin file is not the checkout's shell
def routed_against_pins(current, pins):
    found = []
    for variant, entry in sorted(current["variants"].items()):
        found += buffer_changes(f"{variant} port", pins["buffers"], entry["buffers"], "the pin file",
                                "{key} {old} in the pin file, {new} in the routed design")
    return found


def buffer_changes(label, before, after, source, wording):
    found = []
    for port in sorted(set(before) | set(after)):
        if port not in after:
            found.append(f"{label} {port}: in {source} but no I/O cell in the routed design")
            continue
        if port not in before:
            found.append(f"{label} {port}: I/O cell not in {source}")
            continue
        for key in sorted(set(before[port]) | set(after[port])):
            old, new = before[port].get(key, "unset"), after[port].get(key, "unset")
            if old != new:
                found.append(f"{label} {port}: " + wording.format(key=key, old=old, new=new))
    return found


# One entry per line, so that a change to the record reads as a short diff
def layout(value, depth=0):
    if isinstance(value, dict) and value and (depth <= 1 or any(isinstance(item, dict) for item in value.values())):
        pad = " " * (depth + 1)
        lines = [f"{pad}{json.dumps(key)}: {layout(value[key], depth + 1)}" for key in sorted(value)]
        return "{\n" + ",\n".join(lines) + "\n" + " " * depth + "}"
    return json.dumps(value, sort_keys=True)


# COMPARE
# Returns the differences and the notes that explain an accepted change of
# the record's form.
def differences(recorded, current, root, repaired=()):
    found = []
    notes = []
    release = recorded.get("release", "?")

    # PINS
    recorded_files = dict(recorded["files"])
    if "pins" in recorded:
        recorded_digest = recorded["pins"].get("digest")
        recorded_buffers = {variant: entry.get("buffers") for variant, entry in recorded["variants"].items()}
    else:
        whole = recorded_files.pop(PIN_FILE, None)
        if whole is None:
            raise Unreadable(f"the record of release {release} has neither pins nor a digest of {PIN_FILE}")
        pins, where = committed_pins(root, whole)
        notes.append(f"the record of release {release} digests the whole {PIN_FILE}; {where} has that digest "
                     f"and is compared without its FREQUENCY lines and comments")
        recorded_digest = pins["digest"]
        recorded_buffers = {}
        for variant, entry in recorded["variants"].items():
            ports = {name[:-len("$tr_io")] for name, cell in entry["cells"].items()
                     if cell.get("type") == "TRELLIS_IO" and name.endswith("$tr_io")}
            recorded_buffers[variant] = {port: pins["buffers"].get(port, {}) for port in ports}
    if recorded_digest != current["pins"]["digest"]:
        found.append(f"pin file {PIN_FILE}: changed (digest without FREQUENCY lines and comments)")
    for variant in sorted(set(recorded_buffers) & set(current["variants"])):
        if not isinstance(recorded_buffers[variant], dict):
            raise Unreadable(f"the record of release {release} has no buffer settings of {variant}")
        found += buffer_changes(f"{variant} port", recorded_buffers[variant], current["variants"][variant]["buffers"],
                                "the record", "{key} {old} now {new}")

    # A repair names the shell files that it changes. Any other change fails,
    # and so does a named file that did not change, so the list stays exact.
    for path in sorted(set(recorded_files) | set(current["files"])):
        before, after = recorded_files.get(path), current["files"].get(path)
        if before is None:
            found.append(f"file {path}: added")
        elif after is None:
            found.append(f"file {path}: missing")
        elif before != after and path in repaired:
            notes.append(f"file {path}: changed by a named repair")
        elif before != after:
            found.append(f"file {path}: changed")
        elif path in repaired:
            found.append(f"file {path}: named as repaired but unchanged")
    for path in sorted(set(repaired) - set(recorded_files) - set(current["files"])):
        found.append(f"file {path}: named as repaired but not a shell file")

    for name in sorted(set(recorded["regions"]) | set(current["regions"])):
        before, after = recorded["regions"].get(name), current["regions"].get(name)
        if before is None:
            found.append(f"region {name}: added, tiles {after['tiles']}")
        elif after is None:
            found.append(f"region {name}: missing, was tiles {before['tiles']}")
        else:
            for key in ("tiles", "members"):
                if before.get(key) != after.get(key):
                    found.append(f"region {name}: {key} {before.get(key)} now {after.get(key)}")

    for variant in sorted(set(recorded["variants"]) | set(current["variants"])):
        if variant not in current["variants"]:
            found.append(f"variant {variant}: recorded but no routed netlist given")
            continue
        if variant not in recorded["variants"]:
            found.append(f"variant {variant}: not in the record")
            continue
        before, after = recorded["variants"][variant]["cells"], current["variants"][variant]["cells"]
        for name in sorted(set(before) | set(after)):
            old, new = before.get(name), after.get(name)
            if old is None:
                found.append(f"{variant} cell {name}: added, {new['type']} at {new['bel']}")
            elif new is None:
                found.append(f"{variant} cell {name}: missing, was {old['type']} at {old['bel']}")
            elif old["type"] != new["type"]:
                found.append(f"{variant} cell {name}: type {old['type']} now {new['type']}")
            elif old["bel"] != new["bel"]:
                found.append(f"{variant} cell {name}: moved from {old['bel']} to {new['bel']}")
    return found, notes


def load_record(path):
    try:
        with open(path) as handle:
            record = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: cannot read the record ({error})")
    if not isinstance(record, dict) or record.get("generator") != GENERATOR:
        raise Unreadable(f"{path}: not a record written by {GENERATOR}")
    for key in ("files", "regions", "variants"):
        if not isinstance(record.get(key), dict) or not record[key]:
            raise Unreadable(f"{path}: record has no {key}")
    for variant, entry in record["variants"].items():
        if not isinstance(entry, dict) or not isinstance(entry.get("cells"), dict):
            raise Unreadable(f"{path}: variant {variant} has no cells")
    return record


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=ROOT, help="checkout whose floorplan, rtl/shell and pin file are read")
    modes = parser.add_subparsers(dest="mode", required=True)
    record_mode = modes.add_parser("record")
    record_mode.add_argument("--release", required=True)
    record_mode.add_argument("--output", required=True)
    record_mode.add_argument("runs", nargs="+", metavar="VARIANT=ROUTED_JSON")
    compare_mode = modes.add_parser("compare")
    compare_mode.add_argument("record")
    compare_mode.add_argument("--repaired", nargs="+", default=[], metavar="PATH",
                              help="shell files whose digest a repair changes, for example rtl/shell/async_fifo.sv")
    compare_mode.add_argument("runs", nargs="+", metavar="VARIANT=ROUTED_JSON")
    arguments = parser.parse_args(argv)

    try:
        runs = variant_runs(arguments.runs)
        if arguments.mode == "compare":
            recorded = load_record(arguments.record)
        current, pins = collect(arguments.root, runs)
        mismatches = routed_against_pins(current, pins)
        if arguments.mode == "compare":
            found, notes = differences(recorded, current, arguments.root, set(arguments.repaired))
    except Unreadable as error:
        print(f"shell_record: {error}", file=sys.stderr)
        return 2

    if arguments.mode == "record":
        for line in mismatches:
            print(line)
        if mismatches:
            print(f"shell_record: the routed designs do not carry the buffer settings of {PIN_FILE}, no record written")
            return 1
        record = dict(current, generator=GENERATOR, release=arguments.release)
        with open(arguments.output, "w") as handle:
            handle.write(layout(record) + "\n")
        counts = ", ".join(f"{variant} {len(entry['cells'])} cells and {len(entry['buffers'])} buffers"
                           for variant, entry in sorted(record["variants"].items()))
        print(f"shell_record: wrote {arguments.output} ({counts}, {len(record['regions'])} regions, "
              f"{len(record['files'])} files)")
        return 0

    for note in notes:
        print(f"note: {note}")
    found = mismatches + found
    for line in found:
        print(line)
    release = recorded.get("release", "?")
    if found:
        print(f"shell_record: shell differs from release {release} ({len(found)} found)")
        return 1
    print(f"shell_record: shell identical to release {release}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
