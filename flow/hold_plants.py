#!/usr/bin/env python3
"""nextpnr's ECP5 hold analysis on four planted designs, each against the outcome recorded for it."""
import argparse
import json
import os
import re
import subprocess
import sys

CASES = "tests/cases/hold"
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7"]

# name, source, parameters, nextpnr options, whether nextpnr reports a hold violation, and why
PLANTS = [
    ("late capture", "hold_delayed_clock.sv", ["LATE_CAPTURE=1"], [], False,
     "the capturing clock lags by the LUT chain, a real violation that nextpnr misses"),
    ("late launch", "hold_delayed_clock.sv", ["LATE_CAPTURE=0"], [], True,
     "the launching clock lags, which holds, yet nextpnr reports a violation"),
    ("fabric clock", "hold_shift_register.sv", [], ["--no-promote-globals"], True,
     "clock skew in the fabric exceeds clock-to-out and routing"),
    ("global clock", "hold_shift_register.sv", [], [], False,
     "the same shift register on a global clock holds"),
]


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def least_arrival(report):
    """Smallest data arrival at a register clocked by the launching clock, in ns"""
    try:
        timings = json.load(open(report)).get("detailed_net_timings", [])
    except (OSError, json.JSONDecodeError):
        return None
    arrivals = [endpoint["delay"][0] for net in timings for endpoint in net["endpoints"]
                if net["event"] == endpoint["event"] and "async" not in net["event"]]
    return min(arrivals) if arrivals else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    agreed = 0
    for name, source, parameters, options, expected, reason in PLANTS:
        stem = os.path.join(arguments.build, name.replace(" ", "_"))
        top = os.path.splitext(source)[0]
        script = (f"read_slang --top {top} --blackboxed-module LUT4 "
                  f"{' '.join('-G ' + parameter for parameter in parameters)} "
                  f"{os.path.join(CASES, source)}; synth_ecp5 -top {top} -json {stem}.json")
        if run(["yosys", "-q", "-p", script], stem + ".yosys.log") != 0:
            print(f"{name}: synthesis failed, see {stem}.yosys.log")
            continue
        code = run(["nextpnr-ecp5", *DEVICE, "--json", stem + ".json",
                    "--lpf", os.path.join(CASES, "hold.lpf"), *options,
                    "--report", stem + ".report.json", "--detailed-timing-report",
                    "-l", stem + ".nextpnr.log"], stem + ".nextpnr.out")
        log = open(stem + ".nextpnr.log", errors="replace").read()
        if "Program finished normally" not in log and "Hold/min time violation" not in log:
            print(f"{name}: nextpnr stopped (exit {code}) before its timing report, see {stem}.nextpnr.log")
            continue

        count = re.search(r"(\d+) Hold/min time violations", log)
        reported = count is not None
        skew = re.findall(r"clk-skew\s+(-?\d+\.\d+)", log)
        slacks = [float(value) for value in re.findall(r"^Info:\s+hold\s+-?\d+\.\d+\s+(-?\d+\.\d+)",
                                                      log, re.MULTILINE)]
        between = re.search(r"Clock to clock delay (.*): (-?\d+\.\d+) ns", log)
        figures = []
        if reported:
            figures.append(f"{count.group(1)} violations, worst hold slack {min(slacks):.2f} ns, "
                           f"exit {code}")
        else:
            arrival = least_arrival(stem + ".report.json")
            figures.append(f"no violation reported, exit {code}, least same-clock arrival "
                           + (f"{arrival:.2f} ns" if arrival is not None else "not in the report"))
        if between:
            figures.append(f"clock to clock delay {between.group(2)} ns")
        if skew:
            figures.append(f"clock skew down to {min(float(value) for value in skew):.2f} ns")

        verdict = "as recorded" if reported == expected else "CHANGED"
        agreed += reported == expected
        print(f"{name}: {verdict}, {'; '.join(figures)} ({reason})")

    print(f"hold plants: {agreed} of {len(PLANTS)} as recorded")
    return 0 if agreed == len(PLANTS) else 1


if __name__ == "__main__":
    sys.exit(main())
