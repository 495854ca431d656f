#!/usr/bin/env python3
"""List every clock-domain crossing in a routed nextpnr report and bound its routed delay."""
import argparse
import json
import re
import sys

CLOCK_EVENT = re.compile(r"^(posedge|negedge) (.+)$")

# First flop of vio_sync_cell and vio_reset_sync
SYNCHRONIZER = re.compile(r"(^|\.)first_TRELLIS_FF")


def clock_of(event):
    match = CLOCK_EVENT.match(event or "")
    if not match:
        return None
    return re.sub(r"\$TRELLIS_IO_IN$", "", re.sub(r"^\$glbnet\$", "", match.group(2)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report written with --detailed-timing-report")
    parser.add_argument("--bound-fraction", type=float, default=0.5,
                        help="allowed routed delay as a fraction of the faster clock's period")
    arguments = parser.parse_args()

    try:
        report = json.load(open(arguments.report))
    except (OSError, json.JSONDecodeError) as error:
        sys.exit(f"{arguments.report}: {error}")
    if "detailed_net_timings" not in report or "fmax" not in report:
        sys.exit(f"{arguments.report}: no detailed net timing, run nextpnr with "
                 "--detailed-timing-report")

    period = {clock_of("posedge " + net): 1000.0 / entry["constraint"]
              for net, entry in report["fmax"].items()}

    pairs = {}
    problems = []
    for net in report["detailed_net_timings"]:
        source = clock_of(net.get("event"))
        for endpoint in net["endpoints"]:
            destination = clock_of(endpoint.get("event"))
            if source is None or destination is None or source == destination:
                continue
            delay = max(endpoint["delay"])
            if endpoint["port"] == "LSR":
                kind = "reset"
            elif SYNCHRONIZER.search(endpoint["cell"]):
                kind = "synchronizer"
            else:
                kind = "unsynchronized"
                problems.append(f"{net['net']} ({source} -> {destination}) reaches "
                                f"{endpoint['cell']}.{endpoint['port']} without a synchronizer")
            periods = [period[clock] for clock in (source, destination) if clock in period]
            bound = arguments.bound_fraction * min(periods) if periods else None
            if bound is not None and kind == "synchronizer" and delay > bound:
                problems.append(f"{net['net']} ({source} -> {destination}) routed in "
                                f"{delay:.2f} ns, bound {bound:.2f} ns")
            entry = pairs.setdefault((source, destination, kind), [0, 0.0, bound])
            entry[0] += 1
            entry[1] = max(entry[1], delay)

    print("| from | to | kind | nets | worst routed delay ns | bound ns |")
    print("|---|---|---|---:|---:|---:|")
    for (source, destination, kind), (count, worst, bound) in sorted(pairs.items()):
        bound_text = f"{bound:.2f}" if bound is not None and kind == "synchronizer" else ""
        print(f"| {source} | {destination} | {kind} | {count} | {worst:.2f} | {bound_text} |")

    for problem in problems:
        print(f"crossings: {problem}")
    print(f"crossings: {sum(entry[0] for entry in pairs.values())} nets, "
          f"{len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
