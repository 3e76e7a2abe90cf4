#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA381"

SIDE_OF_BANK = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 5: "bottom",
                6: "left", 7: "left", 8: "bottom"}
LVDS_BANKS = {2, 3, 6, 7}
VCCIO_OF_TYPE = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}
FLASH_FUNCTIONS = {"CSSPIN", "MOSI", "MISO", "IO0", "IO1", "IO2", "IO3"}

# Clock table of each variant, in MHz at the pins
CLOCKS = {
    "A": {"osc_clk": 74.25, "s0_clk": 222.75, "s1_clk": 222.75},
    "B": {"osc_clk": 74.25, "s0_clk": 111.375, "s1_clk": 111.375},
}

# Port groups: name pattern, allowed banks, I/O standard, role
GROUPS = [
    (r"osc_clk", {0}, "LVCMOS33", "pll_input"),
    (r"s0_clk", {2, 3}, "LVDS", "sensor_clock"),
    (r"s0_d\[\d+\]", {2, 3}, "LVDS", "sensor_data"),
    (r"s0_(scl|sda)", {2, 3}, "LVCMOS25", "open_drain"),
    (r"s0_xclr", {2, 3}, "LVCMOS25", ""),
    (r"s1_clk", {6, 7}, "LVDS", "sensor_clock"),
    (r"s1_d\[\d+\]", {6, 7}, "LVDS", "sensor_data"),
    (r"s1_(scl|sda)", {6, 7}, "LVCMOS25", "open_drain"),
    (r"s1_xclr", {6, 7}, "LVCMOS25", ""),
    (r"v0_(clk|hs|vs|de|data\[\d+\])", {1}, "LVCMOS33", ""),
    (r"v1_(clk|hs|vs|de|data\[\d+\])", {0, 1}, "LVCMOS33", ""),
    (r"spi_(sck|cs_n|mosi|miso)|irq|reset_n|flag\[\d+\]", {8}, "LVCMOS33", "host"),
]


class Lpf:
    def __init__(self):
        self.locate = {}
        self.iobuf = {}
        self.frequency = {}
        self.commands = []
        self.errors = []


def strip_quotes(word):
    return word[1:-1] if len(word) >= 2 and word[0] == '"' and word[-1] == '"' else word


def read_lpf(path):
    lpf = Lpf()
    text = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].split("//", 1)[0]
        text += " " + line
        while ";" in text:
            command, text = text.split(";", 1)
            words = command.split()
            if not words:
                continue
            verb = words[0]
            lpf.commands.append((verb, number))
            if verb == "LOCATE" and len(words) == 5 and words[1] == "COMP" and words[3] == "SITE":
                port = strip_quotes(words[2])
                if port in lpf.locate:
                    lpf.errors.append(f"line {number}: {port} located twice")
                lpf.locate[port] = (strip_quotes(words[4]), number)
            elif verb == "IOBUF" and len(words) >= 4 and words[1] == "PORT":
                port = strip_quotes(words[2])
                settings = lpf.iobuf.setdefault(port, {})
                for word in words[3:]:
                    if "=" not in word:
                        lpf.errors.append(f"line {number}: IOBUF setting without value: {word}")
                        continue
                    key, value = word.split("=", 1)
                    settings[key] = value
            elif verb == "FREQUENCY" and len(words) == 5 and words[1] in ("PORT", "NET"):
                scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}.get(words[4].upper())
                if scale is None:
                    lpf.errors.append(f"line {number}: unknown unit {words[4]}")
                    continue
                port = strip_quotes(words[2])
                if port in lpf.frequency:
                    lpf.errors.append(f"line {number}: second FREQUENCY for {port}")
                lpf.frequency[port] = float(words[3]) * scale
            elif verb == "SYSCONFIG":
                pass
            else:
                lpf.errors.append(f"line {number}: command not understood: {command.strip()}")
    if text.strip():
        lpf.errors.append("file ends inside a command (missing ';')")
    return lpf


def read_ports(path):
    source = re.sub(r"//[^\n]*", "", path.read_text())
    source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
    header = re.search(r"\bmodule\s+ltm_top\b.*?\)\s*\(\s*(.*?)\)\s*;", source, re.S)
    if not header:
        return None
    ports = []
    for item in header.group(1).split(","):
        match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+|logic\s+|tri\s+)?"
                         r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)\s*$", item)
        if not match:
            return None
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports.append((name, direction))
        else:
            low, high = sorted((int(msb), int(lsb)))
            ports += [(f"{name}[{i}]", direction) for i in range(low, high + 1)]
    return ports


def load_package(path):
    database = json.loads(path.read_text())
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    balls = {}
    by_site = {}
    for ball, where in database["packages"][PACKAGE].items():
        key = (where["row"], where["col"], where["pio"])
        info = metadata.get(key)
        if info is None:
            continue
        balls[ball] = {"row": key[0], "col": key[1], "pio": key[2], "bank": info["bank"],
                       "function": info.get("function", "")}
        by_site[key] = ball
    return balls, by_site


def group_of(port):
    for pattern, banks, io_type, role in GROUPS:
        if re.fullmatch(pattern, port):
            return banks, io_type, role
    return None


def check(lpf, ports, balls, by_site):
    errors = list(lpf.errors)
    rows = []
    taken = {}

    def take(ball, owner):
        if ball in taken:
            errors.append(f"{owner}: ball {ball} already used by {taken[ball]}")
        else:
            taken[ball] = owner

    # PORTS AGAINST THE LPF
    names = {name for name, _ in ports}
    for name in sorted(names - set(lpf.locate)):
        errors.append(f"{name}: no LOCATE")
    for name in sorted(set(lpf.locate) - names):
        errors.append(f"{name}: LOCATE for a port that ltm_top does not have")
    for name in sorted(names - set(lpf.iobuf)):
        errors.append(f"{name}: no IOBUF")
    for name in sorted(set(lpf.iobuf) - names):
        errors.append(f"{name}: IOBUF for a port that ltm_top does not have")
    for verb, number in lpf.commands:
        if verb == "FREQUENCY":
            errors.append(f"line {number}: FREQUENCY in the pin file, clocks belong in each variant's clock file")

    # EACH PLACED PORT
    bank_vccio = {}
    clock_bank = {}
    for name, direction in ports:
        if name not in lpf.locate:
            continue
        ball, line = lpf.locate[name]
        settings = lpf.iobuf.get(name, {})
        io_type = settings.get("IO_TYPE", "")
        if ball not in balls:
            errors.append(f"{name}: ball {ball} (line {line}) is not a user I/O of {PACKAGE}")
            continue
        info = balls[ball]
        bank = info["bank"]
        function = info["function"]
        tokens = set(function.split("/")) if function else set()
        take(ball, name)
        row = {"port": name, "direction": direction, "ball": ball, "complement": "", "bank": bank,
               "side": SIDE_OF_BANK[bank], "io_type": io_type, "function": function}
        rows.append(row)

        group = group_of(name)
        if group is None:
            errors.append(f"{name}: no pin rule for this port")
            continue
        banks, wanted_type, role = group
        if bank not in banks:
            errors.append(f"{name}: ball {ball} is in bank {bank}, expected bank {sorted(banks)}")
        if io_type != wanted_type:
            errors.append(f"{name}: IO_TYPE {io_type or 'missing'}, expected {wanted_type}")
        if io_type in VCCIO_OF_TYPE:
            vccio = VCCIO_OF_TYPE[io_type]
            other = bank_vccio.setdefault(bank, (vccio, name))
            if other[0] != vccio:
                errors.append(f"{name}: bank {bank} needs {vccio} V but {other[1]} needs {other[0]} V")
        if tokens & FLASH_FUNCTIONS:
            errors.append(f"{name}: ball {ball} ({function}) belongs to the configuration flash")

        if io_type == "LVDS":
            if bank not in LVDS_BANKS:
                errors.append(f"{name}: LVDS on bank {bank}, true LVDS inputs are on banks 2, 3, 6 and 7")
            if info["pio"] not in ("A", "C"):
                errors.append(f"{name}: ball {ball} is the complement side (PIO {info['pio']}) of its pair")
            else:
                partner = "B" if info["pio"] == "A" else "D"
                complement = by_site.get((info["row"], info["col"], partner))
                if complement is None:
                    errors.append(f"{name}: ball {ball} has no bonded complement")
                else:
                    take(complement, name + " (complement)")
                    row["complement"] = complement
        if role == "sensor_clock":
            if not any(token.startswith("PCLKT") for token in tokens):
                errors.append(f"{name}: ball {ball} ({function or 'no function'}) is not a PCLK true input")
            clock_bank[name[:2]] = bank
        if role == "pll_input" and not any("GPLL" in token and token.endswith("T_IN") for token in tokens):
            errors.append(f"{name}: ball {ball} ({function or 'no function'}) is not a PLL input")
        if role == "open_drain" and settings.get("OPENDRAIN") != "ON":
            errors.append(f"{name}: open-drain port without OPENDRAIN=ON")

    # SENSOR PAIRS SHARE THE CLOCK BANK
    for name, _ in ports:
        group = group_of(name)
        if not group or group[2] != "sensor_data" or name not in lpf.locate:
            continue
        ball = lpf.locate[name][0]
        sensor = name[:2]
        if ball in balls and sensor in clock_bank and balls[ball]["bank"] != clock_bank[sensor]:
            errors.append(f"{name}: bank {balls[ball]['bank']} differs from the {sensor}_clk bank "
                          f"{clock_bank[sensor]}, so the edge clock cannot reach it")
    return errors, rows


# CLOCK FILES
# A clock file holds the FREQUENCY lines of one variant and nothing else.
def check_clocks(path, variant):
    lpf = read_lpf(path)
    errors = [f"{path.name} {error}" for error in lpf.errors]
    for verb, number in lpf.commands:
        if verb != "FREQUENCY":
            errors.append(f"{path.name} line {number}: {verb} in a clock file, pins belong in the pin file")
    for clock, rate in CLOCKS[variant].items():
        if clock not in lpf.frequency:
            errors.append(f"{path.name}: no FREQUENCY for {clock}, {variant} needs {rate} MHz")
        elif abs(lpf.frequency[clock] - rate) > 1e-3:
            errors.append(f"{path.name}: {clock} at {lpf.frequency[clock]:g} MHz, {variant} needs {rate} MHz")
    for clock in sorted(set(lpf.frequency) - set(CLOCKS[variant])):
        errors.append(f"{path.name}: FREQUENCY for {clock}, which is not a clock of {variant}")
    return errors


def clock_files(items):
    files = {}
    for item in items:
        variant, separator, path = item.partition("=")
        if not separator or variant not in CLOCKS or variant in files:
            return None, f"--clocks {item}: expected one VARIANT=FILE for each of {', '.join(CLOCKS)}"
        files[variant] = Path(path)
    missing = sorted(set(CLOCKS) - set(files))
    if missing:
        return None, f"no clock file for {', '.join(missing)}"
    return files, None


def check_doc(path, rows):
    errors = []
    lines = path.read_text().splitlines()
    start = next((i for i, line in enumerate(lines)
                  if line.startswith(".. csv-table::") and "Pinout" in line), None)
    if start is None:
        return [f"{path}: no csv-table titled Pinout"]
    entries = {}
    for number in range(start + 1, len(lines)):
        line = lines[number].strip()
        if line.startswith(":"):
            continue
        if not line:
            if entries:
                break
            continue
        cells = [cell.strip() for cell in line.split(",")]
        if len(cells) != 6:
            errors.append(f"{path}:{number + 1}: expected 6 cells: {line}")
            continue
        entries[cells[0].strip("`")] = (cells, number + 1)

    direction_word = {"input": "in", "output": "out", "inout": "in/out"}
    for row in rows:
        port = row["port"]
        if port not in entries:
            errors.append(f"{path}: {port} missing from the pinout table")
            continue
        cells, number = entries.pop(port)
        ball = row["ball"] + (f" / {row['complement']}" if row["complement"] else "")
        vccio = VCCIO_OF_TYPE.get(row["io_type"])
        expected = [cells[0], ball, str(row["bank"]), f"{vccio} V" if vccio else "?",
                    row["io_type"], direction_word[row["direction"]]]
        for title, seen, wanted in zip(("ball", "bank", "VCCIO", "standard", "direction"),
                                       cells[1:], expected[1:]):
            if seen != wanted:
                errors.append(f"{path}:{number}: {port} {title} is {seen}, the LPF gives {wanted}")
    for port, (_, number) in entries.items():
        errors.append(f"{path}:{number}: {port} is not a port of ltm_top")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf", type=Path, nargs="?", default=ROOT / "flow" / "ltm.lpf", help="pin file")
    parser.add_argument("--clocks", action="append", metavar="VARIANT=FILE",
                        help="clock file of a variant, one for each variant (flow/clocks-A.lpf and "
                             "flow/clocks-B.lpf by default)")
    parser.add_argument("--top", type=Path, default=ROOT / "rtl" / "top" / "ltm_top.sv")
    parser.add_argument("--iodb", type=Path, default=IODB)
    parser.add_argument("--doc", type=Path, default=ROOT / "doc" / "interface.rst")
    parser.add_argument("--table", action="store_true", help="print the pin table")
    args = parser.parse_args()

    default = [f"{variant}={ROOT / 'flow' / f'clocks-{variant}.lpf'}" for variant in CLOCKS]
    clocks, problem = clock_files(args.clocks or default)
    if problem:
        print(f"FAIL: {problem}")
        return 1

    for path in (args.lpf, *clocks.values(), args.top, args.iodb, args.doc):
        if not path.is_file():
            print(f"FAIL: {path} not found")
            return 1
    ports = read_ports(args.top)
    if not ports:
        print(f"FAIL: port list of ltm_top not parsed from {args.top}")
        return 1
    balls, by_site = load_package(args.iodb)
    if not balls:
        print(f"FAIL: no {PACKAGE} balls in {args.iodb}")
        return 1

    errors, rows = check(read_lpf(args.lpf), ports, balls, by_site)
    for variant, path in clocks.items():
        errors += check_clocks(path, variant)
    errors += check_doc(args.doc, rows)
    if args.table:
        for row in rows:
            print("{port:<14} {direction:<7} {ball:<4} {complement:<4} {bank:>2} {side:<7} "
                  "{io_type:<9} {function}".format(**row))
    for error in errors:
        print("FAIL:", error)
    used = len(rows) + sum(1 for row in rows if row["complement"])
    if errors:
        print(f"pinout: {len(errors)} errors")
        return 1
    print(f"pinout: {len(rows)} ports on {used} balls checked against {PACKAGE}, "
          f"clocks of {' and '.join(clocks)} checked, no errors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
