#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

CAMERAS = {"A": (0,), "B": (0, 1)}

# CLOCK PLAN
# Frequencies in MHz of every clock that a variant times, from the clock and
# reset plan. The bounds of a variant come from its own periods, never from
# the constraints of the run, so a run constrained at another rate cannot
# move them. The run's constraints are checked against this table instead.
FREQUENCIES = {
    "A": {"osc": 74.25, "core": 74.25, "pix": 148.5, "rx_sclk0": 111.375},
    "B": {"osc": 74.25, "core": 74.25, "rx_sclk0": 55.6875, "rx_sclk1": 55.6875},
}

# nextpnr keeps a period in whole picoseconds, so 111.375 MHz reads 111.3834
TOLERANCE = 2e-4


# CLOCK NAMES
# The report names a clock by its global net, for example
# "posedge $glbnet$g_camera[1].g_live.u_rx.rx_sclk", and an I/O pin as <async>.
def clock_of(event):
    name = event.split(" ", 1)[-1]
    name = re.sub(r"^\$glbnet\$", "", name)
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    if name == "<async>":
        return "pin"
    match = re.fullmatch(r"g_camera\[(\d)\]\.g_live\.u_rx\.rx_sclk", name)
    if match:
        return f"rx_sclk{match.group(1)}"
    return {"osc_clk": "osc", "core_clk": "core", "pix_clk": "pix"}.get(name, name)


def periods_of(variant):
    return {clock: 1000.0 / frequency for clock, frequency in FREQUENCIES[variant].items()}


def check_clocks(report, variant):
    if variant not in FREQUENCIES:
        return [f"clocks: cannot judge, unknown variant {variant!r}"]
    constrained = {clock_of(name): value.get("constraint") for name, value in report["fmax"].items()}
    problems = []
    for clock, frequency in FREQUENCIES[variant].items():
        found = constrained.get(clock)
        if not found:
            problems.append(f"clock {clock}: not constrained in the run, {variant} runs it at {frequency:g} MHz")
        elif abs(found / frequency - 1) > TOLERANCE:
            problems.append(f"clock {clock}: constrained at {found:.2f} MHz, {variant} runs it at {frequency:g} MHz")
    for clock in sorted(set(constrained) - set(FREQUENCIES[variant])):
        problems.append(f"clock {clock}: timed in the run but not a clock of {variant}")
    return problems


# PLAN
# One row per crossing of the clock and reset plan, matched by the capturing
# register (and, where that register has no usable name, by the net or its
# driver). A bound is "shorter" (the shorter of the two periods), "source"
# or "destination" (one period of that clock), or "two destination" (two
# periods of the destination clock).
def row(name, sources, destination, cell, bound, net=None, ports=None, variants="AB", unreported=None):
    return {"name": name, "sources": tuple(dict.fromkeys(sources)), "destination": destination, "cell": cell,
            "net": net, "ports": ports, "bound": bound, "variants": variants, "unreported": unreported}


RAM_UNREPORTED = "the word crosses inside the RAM cell, no routed net crosses"


def plan(variant):
    port_clock = "pix" if variant == "A" else "core"
    rows = []
    for n in (0, 1):
        camera = rf"^g_camera\[{n}\]\.g_live\."
        rx = camera + r"u_rx\."
        sclk = f"rx_sclk{n}"
        present = "AB" if n == 0 else "B"
        rows += [
            # RECEIVER
            row(f"receive write pointer {n}", [sclk], "core", rx + r"u_fifo\.u_wr_gray_sync\.meta", "shorter", variants=present),
            row(f"receive read pointer {n}", ["core"], sclk, rx + r"u_fifo\.u_rd_gray_sync\.meta", "shorter", variants=present),
            row(f"receive FIFO word {n}", [sclk], "core", rx + r"u_fifo\.(mem|rd_data)", "destination",
                variants=present, unreported=RAM_UNREPORTED),
            row(f"receiver reset to FIFO read side {n}", [sclk], "core", rx + r"u_fifo\.u_wr_down\.", "destination", variants=present),
            row(f"core reset to FIFO write side {n}", ["core"], sclk, rx + r"u_fifo\.u_rd_down\.", "destination", variants=present),
            row(f"receiver reset request {n}", ["osc"], sclk, rx + r"u_rx_rst\.", "destination", variants=present),
            row(f"sync error event {n}", [sclk], "core", rx + r"u_sync_err\.u_sync\.meta", "shorter", variants=present),
            row(f"overflow event {n}", [sclk], "core", rx + r"u_overflow\.u_sync\.meta", "shorter", variants=present),
            row(f"alignment status {n}", [sclk], "osc", rx + r"u_aligned\.meta", "destination", variants=present),
            row(f"clock monitor toggle {n}", [sclk], "osc", rf"^g_monitor\[{n}\]\.u_monitor\.u_sync\.meta",
                "destination", variants=present),
            row(f"DELAYF control {n}", ["osc"], sclk, rf"^s{n}_d\[\d+\]\$tr_io\$IOL$", "source",
                net=rx + r"(delay_|u_delay\.)", ports=("LOADN", "MOVE", "DIRECTION"), variants=present),

            # HOST LINK
            row(f"settings request and receiver idle {n}", ["osc"], "core", camera + r"u_xfer\.u_request\.meta",
                "destination", variants=present),
            # Synthesis names many settings registers after the logic they
            # feed, so the held set is known by its net.
            row(f"held settings {n}", ["osc"], "core", camera, "destination", net=r"^held\[\d+\]$|^u_regs\.held",
                variants=present),
            row(f"frame log mean {n}", ["core"], "osc", r".", "destination",
                net=camera + r"(u_xfer\.log_mean|u_core\.u_frame_stats\.)", variants=present),

            # CORE RELEASE
            row(f"core reset release {n}", ["osc"], "core", rf"^u_reset\.g_core_rst\[{n}\]\.u_core_rst\.", "destination",
                variants=present),

            # GEOMETRY
            row(f"geometry to pipeline {n}", ["osc"], "core", camera + r"u_core\.", "two destination", variants=present),
            row(f"geometry to port timing {n}", ["osc"], port_clock, camera + r"u_video\.u_timing\.", "two destination",
                variants=present),
        ]

    video = r"^g_camera\[0\]\.g_live\.u_video\."
    rows += [
        # REGISTER FILE
        row("event counts", ["core"], "osc", r"^u_regs\.u_counts\.meta", "shorter"),
        row("load done, port flag and lock", ["core", port_clock], "osc", r"^u_regs\.u_levels\.meta", "destination"),

        # A'S PORT
        row("port write pointer", ["core"], "pix", video + r"u_fifo\.u_wr_gray_sync\.meta", "shorter", variants="A"),
        row("port read pointer", ["pix"], "core", video + r"u_fifo\.u_rd_gray_sync\.meta", "shorter", variants="A"),
        row("port FIFO word", ["core"], "pix", video + r"u_fifo\.mem", "destination", variants="A", unreported=RAM_UNREPORTED),
        row("core reset to port read side", ["core"], "pix", video + r"u_fifo\.u_wr_down\.", "destination", variants="A"),
        row("port reset to write side", ["pix"], "core", video + r"u_fifo\.u_rd_down\.", "destination", variants="A"),
        row("frame start event", ["core"], "pix", video + r"u_frame_event\.u_sync\.meta", "shorter", variants="A"),
        row("black frame", ["core"], "pix", video + r"u_black\.meta", "destination", variants="A"),
        row("underrun event", ["pix"], "core", r"^g_camera\[0\]\.g_live\.u_underrun\.u_sync\.meta", "shorter",
            variants="A"),

        # SUPERVISOR
        row("pix reset release", ["osc"], "pix", r"^u_reset\.u_pix_rst\.", "destination", variants="A"),
        row("core running flag", ["core"], "osc", r"^u_reset\.u_core_running\.meta", "destination"),
        row("PLL lock", ["pin"], "osc", r"^u_reset\.u_locked\.meta", "destination",
            unreported="the PLL's LOCK output has no timing arc in nextpnr"),

        # PINS
        row("reset pin", ["pin"], "osc", r"^u_reset\.u_pin_rst\.", "destination"),
        row("SPI pins", ["pin"], "osc", r"^u_spi\.u_pins\.meta", "destination"),
        row("I2C lines", ["pin"], "osc", r"^u_i2c\.u_lines\.meta", "destination"),
    ]
    return rows


# CROSSING ENDPOINTS
# nextpnr lists every endpoint once per launching clock but names only one
# launching clock per net. An endpoint listed more than once therefore has a
# launch that the report does not name, and its latest arrival is kept.
def crossing_endpoints(report):
    found = []
    for net in report["detailed_net_timings"]:
        launch = clock_of(net.get("event", ""))
        groups = {}
        for endpoint in net.get("endpoints", []):
            delay = endpoint["delay"]
            delay = max(delay) if isinstance(delay, list) else delay
            key = (endpoint["cell"], endpoint["port"], clock_of(endpoint.get("event", "")))
            groups.setdefault(key, []).append(delay)
        for (cell, port, capture), delays in groups.items():
            # paths into output pins are covered by the interface budgets
            if capture == "pin":
                continue
            hidden_launch = len(delays) > 1
            if launch == capture and not hidden_launch:
                continue
            found.append({"net": net["net"], "driver": net.get("driver", ""), "cell": cell, "port": port,
                          "launch": launch, "capture": capture, "hidden_launch": hidden_launch,
                          "delay": max(delays)})
    return found


def matches(plan_row, item):
    if item["capture"] != plan_row["destination"]:
        return False
    if item["launch"] not in plan_row["sources"]:
        # an endpoint with a launch that the report does not name may still
        # belong to the row, as long as the named launch is local
        if not (item["hidden_launch"] and item["launch"] == item["capture"]):
            return False
    if not re.search(plan_row["cell"], item["cell"]):
        return False
    if plan_row["net"] and not (re.search(plan_row["net"], item["net"]) or re.search(plan_row["net"], item["driver"])):
        return False
    return plan_row["ports"] is None or item["port"] in plan_row["ports"]


def bound_of(plan_row, periods, source):
    clocks = {"shorter": list(plan_row["sources"]) + [plan_row["destination"]],
              "source": [source], "destination": [plan_row["destination"]],
              "two destination": [plan_row["destination"]]}[plan_row["bound"]]
    clocks = [clock for clock in clocks if clock != "pin"]
    missing = [clock for clock in clocks if clock not in periods]
    if missing or not clocks:
        return None
    periods_allowed = 2 if plan_row["bound"] == "two destination" else 1
    return periods_allowed * min(periods[clock] for clock in clocks)


def check_crossings(report, variant):
    if variant not in CAMERAS:
        return [], [f"crossings: cannot judge, unknown variant {variant!r}"]
    periods = periods_of(variant)
    rows = plan(variant)
    matched = {plan_row["name"]: [] for plan_row in rows}
    problems = []

    for item in crossing_endpoints(report):
        hits = [plan_row for plan_row in rows if matches(plan_row, item)]

        # A row that names the net wins over one that names only the
        # register, because synthesis may name a register after the logic
        # it feeds.
        if len(hits) > 1 and sum(1 for plan_row in hits if plan_row["net"]) == 1:
            hits = [plan_row for plan_row in hits if plan_row["net"]]
        where = f"{item['net']} to {item['cell']}.{item['port']} ({item['launch']} to {item['capture']})"
        if not hits:
            problems.append(f"crossing not in the plan: {where}, {item['delay']:.2f} ns")
        elif len(hits) > 1:
            names = ", ".join(plan_row["name"] for plan_row in hits)
            problems.append(f"crossing matches several plan rows ({names}): {where}")
        elif variant not in hits[0]["variants"]:
            problems.append(f"crossing of {hits[0]['name']}, absent in {variant}: {where}")
        else:
            matched[hits[0]["name"]].append(item)

    results = []
    for plan_row in rows:
        items = matched[plan_row["name"]]
        source = "/".join(plan_row["sources"])
        result = {"name": plan_row["name"], "clocks": f"{source} to {plan_row['destination']}",
                  "nets": len({item["net"] for item in items}), "worst": None, "worst_net": "",
                  "bound": None, "met": None, "note": ""}
        results.append(result)
        if variant not in plan_row["variants"]:
            result["note"] = f"absent in {variant}"
            continue
        if not items:
            if plan_row["unreported"]:
                result["note"] = f"not in the report: {plan_row['unreported']}"
            else:
                result["met"] = False
                result["note"] = "no net found"
                problems.append(f"crossing {plan_row['name']}: no net found in the routed design")
            continue
        worst = max(items, key=lambda item: item["delay"])
        bound = bound_of(plan_row, periods, plan_row["sources"][0])
        result.update(worst=worst["delay"], worst_net=worst["net"], bound=bound)
        if bound is None:
            result["met"] = False
            result["note"] = "no clock period in the plan"
            problems.append(f"crossing {plan_row['name']}: cannot judge, no period for its clocks")
            continue
        late = [item for item in items if item["delay"] >= bound]
        result["met"] = not late
        if late:
            result["note"] = f"{len(late)} endpoints late"
            problems.append(f"crossing {plan_row['name']}: {worst['net']} {worst['delay']:.2f} ns "
                            f"against {bound:.2f} ns ({len(late)} endpoints late)")
    return results, problems


def crossing_lines(results):
    lines = ["| Crossing | Clocks | Nets | Worst net | Delay ns | Bound ns | Met |", "|---|---|---|---|---|---|---|"]
    for result in results:
        delay = f"{result['worst']:.2f}" if result["worst"] is not None else "-"
        bound = f"{result['bound']:.2f}" if result["bound"] is not None else "-"
        met = {True: "yes", False: "no", None: "-"}[result["met"]]
        if result["note"]:
            met = f"{met}, {result['note']}" if result["met"] is not None else result["note"]
        lines.append(f"| {result['name']} | {result['clocks']} | {result['nets']} | {result['worst_net'] or '-'} "
                     f"| {delay} | {bound} | {met} |")
    return lines


# I/O CELLS
# io_cells.csv comes from the post-route script. Each video and sensor pin of
# a camera that the variant uses must sit on its I/O-cell register, and the
# pins of an unused camera must stay unconnected.
def expected_cells(variant):
    port_clock = "pix_clk" if variant == "A" else "core_clk"
    expected = {}
    for n in (0, 1):
        live = n in CAMERAS[variant]
        for pin in [f"v{n}_data[{bit}]" for bit in range(24)] + [f"v{n}_hs", f"v{n}_vs", f"v{n}_de"]:
            expected[pin] = ("output_register", port_clock) if live else ("constant", "")
        expected[f"v{n}_clk"] = ("oddrx1", port_clock) if live else ("constant", "")
        for pin in [f"s{n}_d[{bit}]" for bit in range(4)]:
            expected[pin] = ("iddrx2_delay", f"g_camera[{n}].g_live.u_rx.rx_sclk") if live else ("none", "")
        expected[f"s{n}_clk"] = ("eclksync", "") if live else ("none", "")
    return expected


def read_io_cells(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def check_io(cells, variant):
    if variant not in CAMERAS:
        return [], [f"I/O cells: cannot judge, unknown variant {variant!r}"]
    by_port = {}
    problems = []
    for entry in cells:
        if entry.get("port") in by_port:
            problems.append(f"I/O cell of {entry['port']} listed twice")
        by_port[entry.get("port")] = entry

    results = []
    for pin, (kind, clock) in expected_cells(variant).items():
        entry = by_port.get(pin)
        if entry is None:
            results.append({"port": pin, "cell": "-", "kind": "-", "met": False})
            problems.append(f"I/O cell of {pin}: not in io_cells.csv")
            continue
        found_clock = re.sub(r"^\$glbnet\$", "", entry.get("clock", ""))
        met = entry.get("kind") == kind and (not clock or found_clock == clock)
        results.append({"port": pin, "cell": entry.get("type") or "-", "kind": entry.get("kind", ""), "met": met})
        if not met:
            wanted = f"{kind} on {clock}" if clock else kind
            problems.append(f"I/O cell of {pin}: {entry.get('kind')} ({entry.get('type') or 'no cell'}"
                            f"{', ' + found_clock if found_clock else ''}), expected {wanted}")
    for pin in sorted(set(by_port) - set(expected_cells(variant))):
        problems.append(f"I/O cell of {pin}: not a video or sensor pin")
    return results, problems


def io_lines(results):
    groups = {}
    for result in results:
        group = re.sub(r"\[\d+\]$", "", result["port"])
        groups.setdefault((group, result["cell"], result["kind"], result["met"]), []).append(result["port"])
    lines = ["| Pins | Cell | Kind | Met |", "|---|---|---|---|"]
    for (group, cell, kind, met), pins in groups.items():
        label = group if len(pins) == 1 and pins[0] == group else f"{group} ({len(pins)})"
        lines.append(f"| {label} | {cell} | {kind} | {'yes' if met else 'no'} |")
    return lines


# RUN FOLDER
def check_run(run_dir, report, variant):
    problems = check_clocks(report, variant)
    results, crossing_problems = check_crossings(report, variant)
    problems += crossing_problems
    lines = crossing_lines(results) + [""]
    path = os.path.join(run_dir, "io_cells.csv")
    if os.path.isfile(path):
        io_results, io_problems = check_io(read_io_cells(path), variant)
        lines += io_lines(io_results) + [""]
        problems += io_problems
    else:
        problems.append("I/O cells: cannot judge, io_cells.csv missing")
    return lines, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir")
    parser.add_argument("--variant", choices=sorted(CAMERAS))
    arguments = parser.parse_args()
    variant = arguments.variant or os.path.basename(arguments.run_dir.rstrip("/")).partition("-")[0]
    path = os.path.join(arguments.run_dir, "report.json")
    if not os.path.isfile(path):
        raise SystemExit(f"route_checks: {path} missing")
    with open(path) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        raise SystemExit(f"route_checks: {path} has no detailed_net_timings section")
    lines, problems = check_run(arguments.run_dir, report, variant)
    print("\n".join(lines + ["Misses:"] + (problems or ["none"])))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
