#!/usr/bin/env python3
"""Utilization and per-clock Fmax from a nextpnr report; fails when a section is missing."""
import argparse
import json
import re
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "IOLOGIC",
             "SIOLOGIC", "EHXPLLL", "DCCA"]

# vio_top names the PLL's sdram output sdram_clock_internal, since sdram_clock is the pin
NET_NAMES = {"sdram_clock_internal": "sdram_clock"}

# nextpnr keeps a period in whole picoseconds, so 36 MHz comes back as 35.9997
TOLERANCE = 1e-3


class ReportError(Exception):
    pass


def clock_name(net):
    name = re.sub(r"^\$glbnet\$", "", net)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def list_tables(path):
    """Every list-table of an RST document as a list of rows of cell texts."""
    tables, rows, inside = [], None, False
    for line in open(path).read().split("\n"):
        if line.startswith(".. list-table::"):
            rows, inside = [], True
            tables.append(rows)
            continue
        if not inside:
            continue
        if line.strip() and not line.startswith("   "):
            inside = False
            continue
        text = line.strip()
        if text == "* -" or text.startswith("* - "):
            rows.append([text[4:]])
        elif (text == "-" or text.startswith("- ")) and rows:
            rows[-1].append(text[2:])
        elif text and not text.startswith(":") and rows:
            rows[-1][-1] += " " + text
    return tables


def specification_clocks(path):
    """Highest frequency in MHz of every clock in the specification's clock table."""
    try:
        tables = [rows for rows in list_tables(path)
                  if rows and [cell.lower() for cell in rows[0]][:3] == ["clock", "source", "frequency"]]
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    if len(tables) != 1:
        raise ReportError(f"{path}: {len(tables)} clock tables, expected one")
    clocks = {}
    for row in tables[0][1:]:
        name = row[0].replace("``", "").strip()
        figures = [float(value) for value in re.findall(r"([\d.]+) MHz", row[2])]
        if not re.fullmatch(r"\w+", name) or not figures:
            raise ReportError(f"{path}: clock row {row} not understood")
        clocks[name] = max(figures)
    if not clocks:
        raise ReportError(f"{path}: the clock table has no rows")
    return clocks


def check_clocks(fmax, required, specification=None):
    """Rows of (clock, constraint, achieved) and the problems of the fmax section."""
    rows, problems = [], []
    if not fmax:
        return rows, ["no fmax section"]
    found = {}
    for net, entry in sorted(fmax.items()):
        name = clock_name(net)
        found[name] = entry
        if entry["constraint"] <= 0:
            problems.append(f"clock {name} has no constraint")
            continue
        rows.append((name, entry["constraint"], entry["achieved"]))
        if entry["achieved"] < entry["constraint"]:
            problems.append(f"clock {name} fails: {entry['achieved']:.2f} MHz")
        if specification is None:
            continue
        wanted = specification.get(NET_NAMES.get(name, name))
        if wanted is None:
            problems.append(f"clock {name} is not in the specification's clock table")
        elif abs(entry["constraint"] - wanted) > TOLERANCE * wanted:
            problems.append(f"clock {name} is constrained at {entry['constraint']:.2f} MHz, "
                            f"the specification's is {wanted:g} MHz")
    for name in required:
        if name not in found:
            problems.append(f"no timing for clock {name}")
    return rows, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--utilization-only", action="store_true",
                        help="a report from a run without routing has no final timing")
    parser.add_argument("--clock", action="append", default=[],
                        help="clock that must appear in the timing section")
    parser.add_argument("--specification",
                        help="document whose clock table gives every clock's constraint")
    arguments = parser.parse_args()

    try:
        report = json.load(open(arguments.report))
        specification = None
        if arguments.specification:
            specification = specification_clocks(arguments.specification)
    except (OSError, json.JSONDecodeError, ReportError) as error:
        print(f"report: {error}")
        return 1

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
        rows, found = check_clocks(report.get("fmax"), arguments.clock, specification)
        problems += found
        if rows:
            print()
            print("| clock | constraint MHz | achieved MHz | margin |")
            print("|---|---:|---:|---:|")
        for name, constraint, achieved in rows:
            print(f"| {name} | {constraint:.2f} | {achieved:.2f} "
                  f"| {100.0 * (achieved / constraint - 1.0):+.1f}% |")
        if "critical_paths" not in report:
            problems.append("no critical_paths section")

    for problem in problems:
        print(f"report: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
