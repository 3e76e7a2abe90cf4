#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

RESOURCES = [
    ("LUT4", "TRELLIS_COMB"),
    ("FF", "TRELLIS_FF"),
    ("DP16KD", "DP16KD"),
    ("MULT18X18D", "MULT18X18D"),
    ("I/O", "TRELLIS_IO"),
    ("EHXPLLL", "EHXPLLL"),
]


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
# Every net whose driver and sink sit in different clock domains is listed
# with its longest routed delay. A gray pointer bit must arrive within the
# shorter of the two periods, because two pointer steps arriving out of order
# can otherwise be sampled as a pointer that moved backwards.
def crossings(report):
    periods = {clock_name(name): 1000.0 / value["constraint"]
               for name, value in report["fmax"].items() if value.get("constraint")}
    found = []
    for net in report["detailed_net_timings"]:
        source = clock_name(net.get("event", ""))
        for endpoint in net.get("endpoints", []):
            sink = clock_name(endpoint.get("event", ""))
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


def summarize(run_dir):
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

    lines.append("| Clock | Achieved MHz | Target MHz | Met |")
    lines.append("|---|---|---|---|")
    for clock, value in sorted(report["fmax"].items()):
        met = value["achieved"] >= value["constraint"]
        lines.append(f"| {clock_name(clock)} | {value['achieved']:.1f} | {value['constraint']:.2f} | {'yes' if met else 'no'} |")
        if not met:
            misses.append(f"{name}: {clock_name(clock)} at {value['achieved']:.1f} MHz against {value['constraint']:.2f}")
    lines.append("")

    found = crossings(report)
    worst = {}
    for item in found:
        key = (item["from"], item["to"], item["gray"])
        if key not in worst or item["delay"] > worst[key]["delay"]:
            worst[key] = item
    lines.append("| From | To | Kind | Worst net | Delay ns | Bound ns |")
    lines.append("|---|---|---|---|---|---|")
    for (source, sink, gray), item in sorted(worst.items()):
        bound = f"{item['bound']:.2f}" if item["bound"] else "-"
        lines.append(f"| {source} | {sink} | {'gray' if gray else 'other'} | {item['net']} | {item['delay']:.2f} | {bound} |")
    for item in found:
        if item["gray"] and item["delay"] >= item["bound"]:
            misses.append(f"{name}: gray bit {item['net']} {item['delay']:.2f} ns against {item['bound']:.2f} ns")
    lines.append("")

    # nextpnr-ecp5 0.11 runs no hold analysis, so a release cannot show hold
    # as met from its reports.
    log = os.path.join(run_dir, "pnr.log")
    if not os.path.isfile(log):
        raise SystemExit(f"report: {log} missing")
    text = open(log).read()
    if re.search(r"hold (time )?violation", text, re.I):
        misses.append(f"{name}: hold violation reported in the log")
    elif not re.search(r"^\w+: .*\bhold (slack|time|check|analysis)", text, re.I | re.M):
        misses.append(f"{name}: hold not analysed, the log has no hold report")
    return lines, misses


# A release needs every clock met on the committed seed of each variant and
# on at least one of its other seeds. Every run is reported.
def judge(runs, committed):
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
        if not others:
            verdicts.append(f"{variant}: no other seed meets every target")
            failed = True
        if not failed:
            verdicts.append(f"{variant}: seed {chosen} and seeds {', '.join(sorted(others))} meet every target")
    return verdicts, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pnr_dir")
    parser.add_argument("--strict", action="store_true",
                        help="fail unless the committed seed and one other seed of each variant meet every target")
    parser.add_argument("--committed", action="append", default=[], metavar="VARIANT=SEED",
                        help="committed seed of a variant")
    arguments = parser.parse_args()
    committed = dict(item.split("=", 1) for item in arguments.committed)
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
        lines, misses = summarize(run_dir)
        output += lines
        results.append((run_dir, misses))
    all_misses = [miss for _, misses in results for miss in misses]
    output += ["Misses:"] + (all_misses or ["none"])
    failed = False
    if arguments.strict:
        verdicts, failed = judge(results, committed)
        output += ["", "Release:"] + verdicts
    text = "\n".join(output) + "\n"
    print(text)
    with open(os.path.join(arguments.pnr_dir, "summary.md"), "w") as handle:
        handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
