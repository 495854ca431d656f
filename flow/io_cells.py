#!/usr/bin/env python3
"""Compare the I/O cells of the placed pin shell with those of the packed design."""
import argparse
import json
import sys

# The design drops the pin registers of units it does not build yet, so the
# shell may hold more I/O registers but never fewer.
EXACT = ["TRELLIS_IO", "EHXPLLL"]
AT_LEAST = ["IOLOGIC", "SIOLOGIC", "DCCA"]


def utilization(path):
    try:
        return json.load(open(path))["utilization"]
    except (OSError, KeyError, json.JSONDecodeError) as error:
        sys.exit(f"{path}: no utilization, {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("shell", help="report of the pin shell")
    parser.add_argument("design", help="report of the whole design")
    arguments = parser.parse_args()
    shell = utilization(arguments.shell)
    design = utilization(arguments.design)

    problems = []
    print("| resource | pin shell | design |")
    print("|---|---:|---:|")
    for resource in EXACT + AT_LEAST:
        if resource not in shell or resource not in design:
            problems.append(f"{resource} missing from a report")
            continue
        in_shell = shell[resource]["used"]
        in_design = design[resource]["used"]
        print(f"| {resource} | {in_shell} | {in_design} |")
        if resource in EXACT and in_shell != in_design:
            problems.append(f"{resource}: {in_shell} in the pin shell, {in_design} in the design")
        if resource in AT_LEAST and in_shell < in_design:
            problems.append(f"{resource}: only {in_shell} in the pin shell, {in_design} in the design")

    for problem in problems:
        print(f"io cells: {problem}")
    if problems:
        print("io cells: the pin shell does not match the design")
    else:
        print(f"io cells: pin shell and design agree on {len(EXACT + AT_LEAST)} resources")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
