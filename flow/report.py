#!/usr/bin/env python3
"""Utilization and per-clock Fmax from a nextpnr report; fails when a section is missing."""
import argparse
import json
import re
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "IOLOGIC",
             "SIOLOGIC", "EHXPLLL", "DCCA"]


def clock_name(net):
    name = re.sub(r"^\$glbnet\$", "", net)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--utilization-only", action="store_true",
                        help="a report from a run without routing has no final timing")
    parser.add_argument("--clock", action="append", default=[],
                        help="clock that must appear in the timing section")
    arguments = parser.parse_args()

    try:
        report = json.load(open(arguments.report))
    except (OSError, json.JSONDecodeError) as error:
        sys.exit(f"{arguments.report}: {error}")

    problems = []
    utilization = report.get("utilization")
    if not utilization:
        problems.append("no utilization section")
    else:
        print("| resource | used | available | share |")
        print("|---|---:|---:|---:|")
        for resource in RESOURCES:
            if resource not in utilization:
                problems.append(f"utilization lacks {resource}")
                continue
            used = utilization[resource]["used"]
            available = utilization[resource]["available"]
            label = "TRELLIS_COMB (LUT4)" if resource == "TRELLIS_COMB" else resource
            print(f"| {label} | {used} | {available} | {100.0 * used / available:.1f}% |")

    if not arguments.utilization_only:
        fmax = report.get("fmax")
        if not fmax:
            problems.append("no fmax section")
        else:
            print()
            print("| clock | constraint MHz | achieved MHz | margin |")
            print("|---|---:|---:|---:|")
            clocks = {}
            for net, entry in sorted(fmax.items()):
                name = clock_name(net)
                clocks[name] = entry
                margin = entry["achieved"] / entry["constraint"] - 1.0
                print(f"| {name} | {entry['constraint']:.2f} | {entry['achieved']:.2f} "
                      f"| {100.0 * margin:+.1f}% |")
                if entry["achieved"] < entry["constraint"]:
                    problems.append(f"clock {name} fails: {entry['achieved']:.2f} MHz")
            for required in arguments.clock:
                if required not in clocks:
                    problems.append(f"no timing for clock {required}")
        if "critical_paths" not in report:
            problems.append("no critical_paths section")

    for problem in problems:
        print(f"report: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
