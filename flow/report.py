#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

import hold_check
import route_checks

RESOURCES = [
    ("LUT4", "TRELLIS_COMB"),
    ("FF", "TRELLIS_FF"),
    ("DP16KD", "DP16KD"),
    ("MULT18X18D", "MULT18X18D"),
    ("I/O", "TRELLIS_IO"),
    ("EHXPLLL", "EHXPLLL"),
]


# BUDGET
# The customer's estimates per variant (specification, Resource budget).
# They are estimates, so a figure over one is shown and is not a miss. LUTs
# are counted after synthesis as LUT4 cells plus two per CCU2C.
ESTIMATES = {
    "A": {"LUT4 equivalents": 43500, "DP16KD": 112, "MULT18X18D": 80},
    "B": {"LUT4 equivalents": 46200, "DP16KD": 110, "MULT18X18D": 80},
}


def synthesized(path):
    if not os.path.isfile(path):
        raise SystemExit(f"report: {path} missing")
    counts = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^\s+(\d+)\s+(CCU2C|LUT4|DP16KD|MULT18X18D)\s*$", line)
            if found:
                counts.setdefault(found.group(2), int(found.group(1)))
    missing = {"CCU2C", "LUT4", "DP16KD", "MULT18X18D"} - set(counts)
    if missing:
        raise SystemExit(f"report: {path} has no count of {', '.join(sorted(missing))}")
    return {"LUT4 equivalents": counts["LUT4"] + 2 * counts["CCU2C"],
            "DP16KD": counts["DP16KD"], "MULT18X18D": counts["MULT18X18D"]}


def budget(synth_dir, variants):
    lines = ["Budget", "", "| Variant | Resource | Synthesized | Estimate | Against estimate |", "|---|---|---|---|---|"]
    for variant in sorted(variants):
        if variant not in ESTIMATES:
            raise SystemExit(f"report: no estimate for variant {variant}")
        figures = synthesized(os.path.join(synth_dir, variant, "utilization.txt"))
        for resource, estimate in ESTIMATES[variant].items():
            used = figures[resource]
            lines.append(f"| {variant} | {resource} | {used:,} | {estimate:,} | {100.0 * used / estimate:.0f} % |")
    return lines + [""]


def clock_name(event):
    name = event.split(" ", 1)[-1]
    name = re.sub(r"^\$glbnet\$", "", name)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def load(run_dir):
    path = os.path.join(run_dir, "report.json")
    if not os.path.isfile(path):
        raise SystemExit(f"report: {path} missing")
    with open(path) as handle:
        report = json.load(handle)
    for section in ("fmax", "utilization", "detailed_net_timings"):
        if section not in report:
            raise SystemExit(f"report: {path} has no {section} section")
    return report


# CROSSINGS
# Nets named gray are checked on their own as well. A gray pointer bit must
# arrive within the shorter of the two periods, because two pointer steps
# arriving out of order can otherwise be sampled as a pointer that moved
# backwards. The plan rows in route_checks cover every other crossing and
# the pointer bits that synthesis renamed. Periods are those of the variant's
# clock plan.
def crossings(report, variant):
    periods = route_checks.periods_of(variant) if variant in route_checks.FREQUENCIES else {}
    found = []
    for net in report["detailed_net_timings"]:
        source = route_checks.clock_of(net.get("event", ""))
        for endpoint in net.get("endpoints", []):
            sink = route_checks.clock_of(endpoint.get("event", ""))
            if not source or not sink or source == sink:
                continue
            delay = max(endpoint["delay"]) if isinstance(endpoint["delay"], list) else endpoint["delay"]
            gray = "gray" in net["net"]
            bound = None
            if gray:
                if source not in periods or sink not in periods:
                    raise SystemExit(f"report: no period for {source} or {sink} on {net['net']}")
                bound = min(periods[source], periods[sink])
            found.append({"net": net["net"], "from": source, "to": sink,
                          "delay": delay, "gray": gray, "bound": bound})
    return found


def summarize(run_dir, synth_dir=None):
    report = load(run_dir)
    name = os.path.basename(run_dir.rstrip("/"))
    lines = [f"Run {name}", ""]
    misses = []

    lines.append("| Resource | Used | Available |")
    lines.append("|---|---|---|")
    for label, key in RESOURCES:
        entry = report["utilization"].get(key)
        if entry is None:
            raise SystemExit(f"report: {name} has no utilization of {key}")
        lines.append(f"| {label} | {entry['used']} | {entry['available']} |")
    lines.append("")

    variant = name.partition("-")[0]
    plan = route_checks.FREQUENCIES.get(variant, {})
    lines.append("| Clock | Achieved MHz | Target MHz | Plan MHz | Met |")
    lines.append("|---|---|---|---|---|")
    for clock, value in sorted(report["fmax"].items()):
        met = value["achieved"] >= value["constraint"]
        planned = plan.get(route_checks.clock_of(clock))
        planned = f"{planned:.2f}" if planned else "-"
        lines.append(f"| {clock_name(clock)} | {value['achieved']:.1f} | {value['constraint']:.2f} | {planned} "
                     f"| {'yes' if met else 'no'} |")
        if not met:
            misses.append(f"{name}: {clock_name(clock)} at {value['achieved']:.1f} MHz against {value['constraint']:.2f}")
    lines.append("")

    for item in crossings(report, variant):
        if item["gray"] and item["delay"] >= item["bound"]:
            misses.append(f"{name}: gray bit {item['net']} {item['delay']:.2f} ns against {item['bound']:.2f} ns")

    # Every clock against the variant's plan, every crossing against its row
    # of the clock and reset plan, and the I/O cells of the video and sensor
    # pins. The variant is the first part of the run folder's name.
    plan_lines, plan_misses = route_checks.check_run(run_dir, report, variant)
    lines += plan_lines
    misses += [f"{name}: {miss}" for miss in plan_misses]

    # HOLD
    # nextpnr checks hold after routing and prints a count only when it finds
    # a violation. Between two clocks that share a root through fabric logic
    # it takes the clock-to-clock delay with the wrong sign, so the routed
    # delays in pnr.sdf are checked as well.
    log = os.path.join(run_dir, "pnr.log")
    if os.path.isfile(log):
        with open(log, errors="replace") as handle:
            analysed, analysed_detail = hold_check.judge_log(handle.read())
    else:
        analysed, analysed_detail = False, "cannot judge, pnr.log missing"
    sdf = os.path.join(run_dir, "pnr.sdf")
    tied = set()
    if synth_dir:
        netlist = os.path.join(synth_dir, name.partition("-")[0], "ltm_top.json")
        if not os.path.isfile(netlist):
            raise SystemExit(f"report: {netlist} missing")
        tied = hold_check.tied_clock_pins(netlist)
    if os.path.isfile(sdf):
        routed, routed_detail, _ = hold_check.judge_sdf(sdf, tied)
    else:
        routed, routed_detail = False, "cannot judge, pnr.sdf missing"
    lines.append("| Hold | Met | Detail |")
    lines.append("|---|---|---|")
    for label, met, detail in (("nextpnr after routing", analysed, analysed_detail),
                               ("routed delays (pnr.sdf)", routed, routed_detail)):
        lines.append(f"| {label} | {'yes' if met else 'no'} | {detail} |")
        if not met:
            misses.append(f"{name}: hold, {label}: {detail}")
    lines.append("")
    return lines, misses


# A release needs every clock met on the committed seed of each variant and
# on a given number of its other seeds, one unless stated. Every run is
# reported.
def judge(runs, committed, needed=None):
    needed = needed or {}
    verdicts = []
    failed = False
    by_variant = {}
    for run_dir, misses in runs:
        variant, _, seed = os.path.basename(run_dir.rstrip("/")).partition("-")
        by_variant.setdefault(variant, {})[seed] = misses
    for variant, seeds in sorted(by_variant.items()):
        if variant not in committed:
            raise SystemExit(f"report: no committed seed given for {variant}")
        chosen = committed[variant]
        if chosen not in seeds:
            verdicts.append(f"{variant}: committed seed {chosen} was not run")
            failed = True
            continue
        others = [seed for seed, misses in seeds.items() if seed != chosen and not misses]
        if seeds[chosen]:
            verdicts.append(f"{variant}: committed seed {chosen} misses")
            failed = True
        wanted = needed.get(variant, 1)
        if len(others) < wanted:
            verdicts.append(f"{variant}: {len(others) or 'no'} other seed{'' if len(others) == 1 else 's'} "
                            f"meet{'s' if len(others) == 1 else ''} every target, {wanted} needed")
            failed = True
        if not failed:
            verdicts.append(f"{variant}: seed {chosen} and seeds {', '.join(sorted(others))} meet every target")
    return verdicts, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pnr_dir")
    parser.add_argument("--strict", action="store_true",
                        help="fail unless the committed seed and enough other seeds of each variant meet every target")
    parser.add_argument("--committed", action="append", default=[], metavar="VARIANT=SEED",
                        help="committed seed of a variant")
    parser.add_argument("--others", action="append", default=[], metavar="VARIANT=COUNT",
                        help="other seeds of a variant that must meet every target, 1 unless given")
    parser.add_argument("--synth", metavar="DIR",
                        help="synthesis folder, whose utilization.txt per variant is set against the estimates")
    arguments = parser.parse_args()
    committed = dict(item.split("=", 1) for item in arguments.committed)
    needed = {variant: int(count) for variant, count in (item.split("=", 1) for item in arguments.others)}
    runs = sorted(path for path in glob.glob(os.path.join(arguments.pnr_dir, "*"))
                  if os.path.isdir(path) and not path.endswith("-ci"))
    if not runs:
        raise SystemExit(f"report: no runs under {arguments.pnr_dir}")
    output = []
    results = []
    for run_dir in runs:
        if not os.path.isfile(os.path.join(run_dir, "report.json")):
            name = os.path.basename(run_dir.rstrip("/"))
            output += [f"Run {name}", "", "no report: place and route failed or timed out", ""]
            results.append((run_dir, [f"{name}: no report"]))
            continue
        lines, misses = summarize(run_dir, arguments.synth)
        output += lines
        results.append((run_dir, misses))
    all_misses = [miss for _, misses in results for miss in misses]
    if arguments.synth:
        output += budget(arguments.synth, {os.path.basename(run.rstrip("/")).partition("-")[0] for run, _ in results})
    output += ["Misses:"] + (all_misses or ["none"])
    failed = False
    if arguments.strict:
        verdicts, failed = judge(results, committed, needed)
        output += ["", "Release:"] + verdicts
    text = "\n".join(output) + "\n"
    print(text)
    with open(os.path.join(arguments.pnr_dir, "summary.md"), "w") as handle:
        handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
