#!/usr/bin/env python3
"""Routed Fmax and worst path of every clock on every seed, from the reports of make pnr."""
import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import report  # noqa: E402


def critical_paths(log):
    """nextpnr's closing Fmax lines and its critical path report of each clock pair."""
    lines = open(log).read().splitlines()
    sections, current = [], None
    for line in lines:
        if "Critical path report for" in line:
            current = [line]
            sections.append(current)
        elif current is not None:
            if line.strip():
                current.append(line)
            else:
                current = None
    if not sections:
        raise report.ReportError(f"{log}: no critical path report, the run did not route")

    # The last block of Fmax and max-delay lines is the routed one
    fmax = [index for index, line in enumerate(lines) if "Max frequency for clock" in line]
    start = fmax[-1]
    while start > 0 and "Max frequency for clock" in lines[start - 1]:
        start -= 1
    closing = [line for line in lines[start:]
               if "Max frequency for clock" in line or "Max delay" in line]
    return "\n".join(closing) + "\n\n" + "\n\n".join("\n".join(section) for section in sections)


def worst_paths(routed):
    """Delay, start and end of the worst path within each clock, by clock name."""
    paths = {}
    for path in routed.get("critical_paths", []):
        if path["from"] != path["to"] or not path["path"]:
            continue
        clock = report.clock_name(re.sub(r"^(posedge|negedge) ", "", path["from"]))
        delay = sum(segment["delay"] for segment in path["path"])
        start = path["path"][0]["from"]["cell"]
        end = f"{path['path'][-1]['to']['cell']}.{path['path'][-1]['to']['port']}"
        if clock not in paths or delay > paths[clock][0]:
            paths[clock] = (delay, start, end)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("seeds", nargs="*", help="seed folders of make pnr, each named seedN")
    parser.add_argument("--specification", help="document whose clock table gives every constraint")
    parser.add_argument("--clock", action="append", default=[],
                        help="clock that every seed must meet, in the table's order")
    parser.add_argument("--committed", type=int, help="the committed seed, which must meet every clock")
    parser.add_argument("--need", type=int, default=0,
                        help="fail unless this many seeds meet every clock")
    parser.add_argument("--critical-paths", metavar="LOG",
                        help="print the routed Fmax lines and critical path reports of a nextpnr log")
    arguments = parser.parse_args()

    try:
        if arguments.critical_paths:
            print(critical_paths(arguments.critical_paths))
            return 0
        specification = None
        if arguments.specification:
            specification = report.specification_clocks(arguments.specification)
    except (OSError, report.ReportError) as error:
        print(f"seeds: {error}")
        return 1
    if not arguments.seeds or not arguments.clock:
        parser.error("name the seed folders and the clocks")

    names = arguments.clock
    print("| seed | " + " | ".join(names) + " | every clock met |")
    print("|---|" + "---:|" * len(names) + "---|")
    met, paths, notes = [], {}, []
    for folder in map(pathlib.Path, arguments.seeds):
        seed = int(re.sub(r"\D", "", folder.name) or -1)
        try:
            routed = json.load(open(folder / "report.json"))
        except (OSError, json.JSONDecodeError) as error:
            print(f"| {seed} |" + " |" * len(names) + " no, no routed report |")
            notes.append(f"seed {seed}: {error}")
            continue
        rows, problems = report.check_clocks(routed.get("fmax"), names, specification)
        achieved = {name: value for name, _, value in rows}
        cells = [f"{achieved[name]:.2f}" if name in achieved else "" for name in names]
        print(f"| {seed} | " + " | ".join(cells) + f" | {'no' if problems else 'yes'} |")
        notes += [f"seed {seed}: {problem}" for problem in problems]
        if not problems:
            met.append(seed)
        paths[seed] = worst_paths(routed)

    print()
    print("| seed | clock | worst path ns | from | to |")
    print("|---|---|---:|---|---|")
    for seed, by_clock in paths.items():
        for clock in names:
            if clock in by_clock:
                delay, start, end = by_clock[clock]
                print(f"| {seed} | {clock} | {delay:.2f} | {start} | {end} |")
            else:
                notes.append(f"seed {seed}: no critical path for {clock}")

    for note in notes:
        print(note)
    print(f"seeds: {len(met)} of {len(arguments.seeds)} meet every clock"
          + (f" ({', '.join(map(str, met))})" if met else ""))
    failed = len(met) < arguments.need
    if arguments.committed is not None and arguments.committed not in met:
        print(f"seeds: the committed seed {arguments.committed} does not meet every clock")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
