#!/usr/bin/env python3
"""Routed paths into and out of the MULT18X18D blocks of a unit, from nextpnr's SDF.

Every register that the netlist enables in a block must appear in the SDF as a clock-to-out arc
from CLK0 or a setup check against CLK0, so that nextpnr has timed it. nextpnr picks the block's
timing from its input and output registers alone, so a pipeline register fails the check unless
both of them are enabled too, the one setting whose timing data includes it.
"""
import argparse
import collections
import json
import re
import sys

TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|[^\s()]+")
CLOCK_PINS = {"CLK", "CLK0", "CLK1", "CLK2", "CLK3", "CLKA", "CLKB", "WCK", "SCLK"}


def parse(text):
    """The SDF as nested lists"""
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token.strip('"').replace("\\", ""))
    return stack[0]


def pin_name(item):
    """A pin, with its edge dropped"""
    return item[1] if isinstance(item, list) else item


def worst(triple):
    """Largest value of a (min:typ:max) delay, in ns"""
    return float(triple[0].split(":")[-1]) / 1000.0


def read_sdf(path):
    cells = {}
    interconnect = []
    for cell in parse(open(path).read())[0][1:]:
        if not isinstance(cell, list) or cell[0] != "CELL":
            continue
        kind = next(item[1] for item in cell if isinstance(item, list) and item[0] == "CELLTYPE")
        instance = next(item[1] if len(item) > 1 else "" for item in cell
                        if isinstance(item, list) and item[0] == "INSTANCE")
        arcs = []
        checks = []
        for item in cell:
            if not isinstance(item, list):
                continue
            if item[0] == "DELAY":
                for block in item[1:]:
                    for entry in block[1:]:
                        if entry[0] == "IOPATH":
                            arcs.append((pin_name(entry[1]), entry[2], worst(entry[3])))
                        elif entry[0] == "INTERCONNECT":
                            interconnect.append((entry[1], entry[2], worst(entry[3])))
            elif item[0] == "TIMINGCHECK":
                for entry in item[1:]:
                    if entry[0] in ("SETUPHOLD", "SETUP"):
                        checks.append((pin_name(entry[1]), pin_name(entry[2]), worst(entry[3])))
        if instance:
            cells[instance] = {"kind": kind, "arcs": arcs, "checks": checks}
    return cells, interconnect


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("--netlist", required=True, help="Yosys JSON the SDF was routed from")
    parser.add_argument("--top", required=True)
    parser.add_argument("--frequency", type=float, required=True, help="MHz")
    parser.add_argument("--paths", type=int, default=6, help="blocks listed each way")
    arguments = parser.parse_args()
    period = 1000.0 / arguments.frequency

    cells, interconnect = read_sdf(arguments.sdf)
    netlist = json.load(open(arguments.netlist))["modules"][arguments.top]["cells"]
    blocks = {name: cell["parameters"] for name, cell in netlist.items()
              if cell["type"] == "MULT18X18D"}

    # Timing graph: pins are instance/pin, launch points are clock-to-out arcs
    edges = collections.defaultdict(list)
    launch = {}
    for source, sink, delay in interconnect:
        edges[source].append((sink, delay, "routing"))
    for instance, cell in cells.items():
        for source, sink, delay in cell["arcs"]:
            node = f"{instance}/{sink}"
            if source in CLOCK_PINS:
                launch[node] = max(launch.get(node, 0.0), delay)
            else:
                edges[f"{instance}/{source}"].append((node, delay, "logic"))
    setup = {}
    for instance, cell in cells.items():
        for pin, _, delay in cell["checks"]:
            node = f"{instance}/{pin}"
            setup[node] = max(setup.get(node, 0.0), delay)

    # Longest arrival from any launch point and longest way on to any check
    order = []
    marks = {}

    def visit(node):
        stack = [(node, iter(edges[node]))]
        marks[node] = 1
        while stack:
            current, children = stack[-1]
            for child, _, _ in children:
                if child not in marks:
                    marks[child] = 1
                    stack.append((child, iter(edges[child])))
                    break
            else:
                stack.pop()
                order.append(current)

    for node in list(edges) + list(launch):
        if node not in marks:
            visit(node)
    order.reverse()

    arrival = dict(launch)
    origin = {node: node for node in launch}
    for node in order:
        if node not in arrival:
            continue
        for child, delay, _ in edges[node]:
            if arrival[node] + delay > arrival.get(child, -1.0):
                arrival[child] = arrival[node] + delay
                origin[child] = origin[node]
    onward = {}
    ending = {}
    for node in reversed(order):
        best = setup.get(node, -1.0)
        end = node if node in setup else None
        for child, delay, _ in edges[node]:
            if child in onward and delay + onward[child] > best:
                best = delay + onward[child]
                end = ending[child]
        if end is not None:
            onward[node] = best
            ending[node] = end

    # Registers each block enables against the arcs nextpnr gave it
    problems = []
    registered = 0
    inner = 0
    into, out_of, through = [], [], []
    for name, parameters in sorted(blocks.items()):
        cell = cells.get(name)
        if cell is None:
            problems.append(f"{name}: no timing in the SDF")
            continue
        enabled = {stage: parameters.get(f"REG_{stage}_CLK", "NONE") != "NONE"
                   for stage in ("INPUTA", "INPUTB", "PIPELINE", "OUTPUT")}
        clocked_out = any(source == "CLK0" for source, _, _ in cell["arcs"])
        checked = {pin for pin, clock, _ in cell["checks"] if clock == "CLK0"}
        registered += any(enabled.values())
        both = enabled["INPUTA"] and enabled["INPUTB"] and enabled["OUTPUT"]
        inner += both and not enabled["PIPELINE"]
        if enabled["PIPELINE"] and not both:
            problems.append(f"{name}: pipeline register that nextpnr times as if it were absent")
        for stage, prefix in (("INPUTA", "A"), ("INPUTB", "B")):
            if enabled[stage] and not any(re.fullmatch(prefix + r"\d+", pin) for pin in checked):
                problems.append(f"{name}: input register {prefix} without a setup check")
        if (enabled["OUTPUT"] or enabled["INPUTA"]) and not clocked_out:
            problems.append(f"{name}: output register without a clock-to-out arc")

        for source, sink, delay in cell["arcs"]:
            node = f"{name}/{sink}"
            if source == "CLK0" and node in onward:
                out_of.append((delay + onward[node], delay, node, ending[node], name))
        for pin in sorted({pin for pin, clock, _ in cell["checks"] if clock == "CLK0"}):
            node = f"{name}/{pin}"
            if node in arrival:
                into.append((arrival[node] + setup[node], setup[node], origin[node], node, name))
        for source, sink, delay in cell["arcs"]:
            start, node = f"{name}/{source}", f"{name}/{sink}"
            if source not in CLOCK_PINS and start in arrival and node in onward:
                through.append((arrival[start] + delay + onward[node], delay, origin[start],
                                ending[node], name))

    print(f"multiplier paths at {arguments.frequency:g} MHz ({period:.2f} ns), "
          f"{len(blocks)} MULT18X18D blocks")
    # The worst path of each block, the worst blocks first
    for title, rows, arc in (("from block registers", out_of, "clock-to-out"),
                             ("into block registers", into, "setup"),
                             ("through unregistered blocks", through, "array")):
        rows.sort(reverse=True)
        print(f"{title}: {len(rows)} paths")
        shown = set()
        if rows:
            print(f"| path ns | slack ns | {arc} ns | start | end |")
            print("|---:|---:|---:|---|---|")
        for total, delay, start, end, block in rows:
            if block in shown or len(shown) == arguments.paths:
                continue
            shown.add(block)
            print(f"| {total:.2f} | {period - total:.2f} | {delay:.2f} | {start} | {end} |")
    failing = len({problem.split(":")[0] for problem in problems})
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{inner} blocks with input and output registers only, whose inner path nextpnr does "
          f"not time")
    print(f"multiplier registers: {registered - failing} of {registered} registered blocks timed "
          f"by nextpnr, {len(blocks) - registered} blocks without registers")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
