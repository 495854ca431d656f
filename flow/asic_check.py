#!/usr/bin/env python3
"""Checks of the ASIC top: clock constraints against the netlist, and the memory macro list."""
import argparse
import json
import re
import sys
from collections import defaultdict

MACROS = {
    "vio_sram_dp": "one write port, one read port, one clock",
    "vio_sram_2clock": "write port and read port on two clocks",
    "vio_regfile": "one write port, two asynchronous read ports",
    "pyramid_macro": "request, write-data and response streams",
}
CLOCK_CELLS = ("vio_clock_divider", "vio_clock_gate")


def instances(design, kind):
    """Instance paths below vio_asic_top of every module elaborated from `kind`."""
    found = {}
    for name, module in design["modules"].items():
        base, _, path = name.partition("$")
        if base == kind and path.startswith("vio_asic_top."):
            found[path[len("vio_asic_top."):]] = module
    return found


def divide_ratio(module):
    """DIVIDE of a divider, from the reset value of its count, which is DIVIDE - 1."""
    names = [name for name in module["netnames"] if name.split(".")[-1] == "count"]
    if not names:
        return 1
    count_bits = module["netnames"][names[0]]["bits"]
    for cell in module["cells"].values():
        if cell["type"] in ("$adff", "$adffe") and cell["connections"]["Q"] == count_bits:
            return int(cell["parameters"]["ARST_VALUE"], 2) + 1
        if cell["type"] == "$aldff" and cell["connections"]["Q"] == count_bits:
            value = cell["connections"]["AD"]
            if all(bit in ("0", "1") for bit in value):
                return int("".join(reversed(value)), 2) + 1
    raise SystemExit(f"divider without a constant reset value on its count")


# Commands and options of the constraints, each option with the number of values it takes.
# Anything else is an error, since an ASIC timer may reject it or read it differently.
COMMANDS = {
    "create_clock": {"-name": 1, "-period": 1, "-waveform": 1},
    "create_generated_clock": {"-name": 1, "-source": 1, "-divide_by": 1},
    "set_clock_groups": {"-name": 1, "-asynchronous": 0, "-allow_paths": 0, "-group": 1},
    "set_max_delay": {"-ignore_clock_latency": 0, "-from": 1, "-to": 1},
    "set_false_path": {"-setup": 0, "-hold": 0, "-from": 1, "-to": 1},
    "set": {},
}
QUERIES = {"get_ports", "get_pins", "get_clocks"}


def words(text, where):
    """Tcl words of one command, braces and brackets kept whole."""
    found, current, depth, opener = [], "", 0, None
    for character in text:
        if depth == 0 and character.isspace():
            if current:
                found.append(current)
            current = ""
            continue
        if depth == 0 and character in "{[":
            opener = character
        if character == opener:
            depth += 1
        elif depth and character == {"{": "}", "[": "]"}[opener]:
            depth -= 1
        current += character
    if depth:
        raise ValueError(f"{where}: unbalanced {opener}")
    if current:
        found.append(current)
    return found


def names(word, variables, where):
    """Object names of a word: a braced list, a variable or a plain name."""
    if word.startswith("$"):
        if word[1:] not in variables:
            raise ValueError(f"{where}: unknown variable {word}")
        return list(variables[word[1:]])
    if word.startswith("{"):
        return word[1:-1].split()
    return [word]


def query(word, variables, where):
    """(kind, names) of a bracketed object query."""
    parts = words(word[1:-1], where) if word.startswith("[") and word.endswith("]") else []
    if len(parts) != 2 or parts[0] not in QUERIES:
        raise ValueError(f"{where}: expected an object query, found {word}")
    return parts[0], names(parts[1], variables, where)


def commands(path):
    """(line number, text) of every command, a braced list running on over lines."""
    found, pending, start = [], "", 0
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not pending and (not line.strip() or line.strip().startswith("#")):
            continue
        if not pending:
            start = number
        continued = line.endswith("\\")
        pending += " " + line.rstrip("\\").strip()
        if continued:
            continue
        if pending.count("{") <= pending.count("}") and pending.count("[") <= pending.count("]"):
            found.append((start, pending.strip()))
            pending = ""
    if pending:
        found.append((start, pending.strip()))
    return found


def read_constraints(path):
    clocks, groups, bounds, hold_cuts, variables = {}, [], [], [], {}
    problems = []
    for number, line in commands(path):
        where = f"{path}:{number}"
        try:
            parts = words(line, where)
            command, arguments = parts[0], parts[1:]
            if command not in COMMANDS:
                raise ValueError(f"{where}: unknown command {command}")
            if command == "set":
                if len(arguments) != 2 or not re.fullmatch(r"\w+", arguments[0]):
                    raise ValueError(f"{where}: set takes a name and a value")
                variables[arguments[0]] = names(arguments[1], variables, where)
                continue
            options, positional, index = defaultdict(list), [], 0
            while index < len(arguments):
                word = arguments[index]
                if word.startswith("-") and not re.fullmatch(r"-?[\d.]+", word):
                    if word not in COMMANDS[command]:
                        raise ValueError(f"{where}: {command} has no option {word}")
                    count = COMMANDS[command][word]
                    if index + count >= len(arguments) + (count == 0):
                        raise ValueError(f"{where}: {word} needs a value")
                    options[word].append(arguments[index + 1] if count else None)
                    index += 1 + count
                else:
                    positional.append(word)
                    index += 1

            if command == "create_clock":
                kind, target = query(positional[-1], variables, where) if len(positional) == 1 \
                    else (None, None)
                if kind != "get_ports" or len(target) != 1 or "-period" not in options:
                    raise ValueError(f"{where}: create_clock needs -name, -period and one port")
                clocks[options["-name"][0]] = {"kind": "port", "period": float(options["-period"][0]),
                                               "target": target[0]}
            elif command == "create_generated_clock":
                source = query(options["-source"][0], variables, where) if "-source" in options \
                    else (None, None)
                target = query(positional[0], variables, where) if len(positional) == 1 \
                    else (None, None)
                if source[0] != "get_ports" or target[0] != "get_pins" or len(target[1]) != 1 \
                        or "-divide_by" not in options or "-name" not in options:
                    raise ValueError(f"{where}: create_generated_clock needs -name, a source port, "
                                     "-divide_by and one pin")
                pin = target[1][0].replace("\\[", "[").replace("\\]", "]")
                clocks[options["-name"][0]] = {"kind": "generated", "source": source[1][0],
                                               "divide": int(options["-divide_by"][0]),
                                               "target": pin}
            elif command == "set_clock_groups":
                if "-asynchronous" not in options or positional:
                    raise ValueError(f"{where}: only asynchronous clock groups are expected")
                groups.append({"paths": "-allow_paths" in options,
                               "groups": [names(word, variables, where) for word in options["-group"]]})
            else:
                ends = {}
                for side in ("-from", "-to"):
                    if len(options.get(side, [])) != 1:
                        raise ValueError(f"{where}: {command} needs one {side}")
                    kind, objects = query(options[side][0], variables, where)
                    if kind != "get_clocks":
                        raise ValueError(f"{where}: {command} {side} names {kind}, expected clocks")
                    ends[side] = objects
                if command == "set_max_delay":
                    if len(positional) != 1 or "-ignore_clock_latency" not in options:
                        raise ValueError(f"{where}: set_max_delay needs a value and "
                                         "-ignore_clock_latency")
                    bounds.append((float(positional[0]), ends["-from"], ends["-to"], where))
                else:
                    if "-hold" not in options or positional:
                        raise ValueError(f"{where}: only hold paths between groups are cut")
                    hold_cuts.append((ends["-from"], ends["-to"], where))
        except (ValueError, IndexError) as error:
            problems.append(str(error) if isinstance(error, ValueError) and str(error).startswith(path)
                            else f"{where}: line not understood: {line}")
    return clocks, groups, bounds, hold_cuts, problems


def check_crossings(clocks, groups, bounds, hold_cuts):
    """Every clock in one asynchronous group, each pair of groups bounded both ways."""
    problems = []
    named = [name for entry in groups for group in entry["groups"] for name in group]
    named += [name for bound in bounds for side in bound[1:3] for name in side]
    named += [name for cut in hold_cuts for side in cut[:2] for name in side]
    for name in sorted(set(named) - set(clocks)):
        problems.append(f"clock {name} is named but never created")
    if len(groups) != 1:
        return problems + [f"{len(groups)} clock group commands, expected one"]
    if not groups[0]["paths"]:
        problems.append("the clock groups cut the crossing paths, so their bounds are never timed")
    members = groups[0]["groups"]
    group_of = {}
    for index, group in enumerate(members):
        for name in group:
            if name in group_of:
                problems.append(f"clock {name} is in two groups")
            group_of[name] = index
    for name in sorted(set(clocks) - set(group_of)):
        problems.append(f"clock {name} is in no asynchronous group")

    def period(group):
        return min((clocks[name]["period"] for name in group
                    if name in clocks and clocks[name]["kind"] == "port"), default=None)

    def covered(pairs, source, destination):
        return any(set(source) <= set(ends[0]) and set(destination) <= set(ends[1])
                   for ends in pairs)

    # The pixel clocks and usb share no logic, so only pairs with the core group count
    core = group_of.get("core_clock")
    for first in range(len(members)):
        for second in range(len(members)):
            if first == second or core not in (first, second):
                continue
            source, destination = members[first], members[second]
            if not covered(hold_cuts, source, destination):
                problems.append(f"hold from {source[0]} to {destination[0]} is not cut")
            wanted = min(period(source), period(destination))
            found = [bound for bound in bounds if set(bound[1]) == set(source)
                     and set(bound[2]) == set(destination)]
            if len(found) != 1:
                problems.append(f"{len(found)} bounds from {source[0]} to {destination[0]}, expected one")
            elif abs(found[0][0] - wanted) > 1e-3:
                problems.append(f"{found[0][3]}: bound {found[0][0]:.3f} ns from {source[0]} to "
                                f"{destination[0]}, the faster period is {wanted:.3f} ns")
    return problems


def check_constraints(design, constraints):
    clocks, groups, bounds, hold_cuts, problems = read_constraints(constraints)
    problems += check_crossings(clocks, groups, bounds, hold_cuts)
    top = design["modules"]["vio_asic_top"]
    clock_ports = []
    for port, entry in top["ports"].items():
        if entry["direction"] == "input" and port.endswith("clock"):
            width = len(entry["bits"])
            clock_ports += [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
    port_clocks = {entry["target"]: name for name, entry in clocks.items() if entry["kind"] == "port"}
    for port in clock_ports:
        if port not in port_clocks:
            problems.append(f"clock input {port} has no create_clock")

    expected = {}
    for kind in CLOCK_CELLS:
        for path, module in instances(design, kind).items():
            ratio = divide_ratio(module) if kind == "vio_clock_divider" else 1
            pin = path.replace(".", "/")
            # generate scopes keep their dot, as in video[0].capture
            pin = re.sub(r"(\[\d+\])/", r"\1.", pin)
            expected[pin + "/clock_out"] = (kind, ratio)
    generated = {entry["target"]: (name, entry) for name, entry in clocks.items()
                 if entry["kind"] == "generated"}
    for pin, (kind, ratio) in sorted(expected.items()):
        if pin not in generated:
            problems.append(f"{kind} output {pin} has no generated clock")
            continue
        name, entry = generated[pin]
        if entry["divide"] != ratio:
            problems.append(f"{name}: divide_by {entry['divide']}, the cell divides by {ratio}")
        if entry["source"] != "core_clock":
            problems.append(f"{name}: source {entry['source']}, the cell runs on core_clock")
    for pin, (name, _) in generated.items():
        if pin not in expected:
            problems.append(f"{name}: {pin} is not the output of a clock cell")
    core = next((group for entry in groups for group in entry["groups"] if "core_clock" in group), [])
    for name in clocks:
        if clocks[name]["kind"] == "generated" and name not in core:
            problems.append(f"{name}: not in the core clock group")
    return problems, len(clock_ports), len(expected)


def collision_rule(kind, module):
    """What a read of the word being written returns, as the instance is set up."""
    if kind == "vio_sram_dp":
        memory = next(iter(module["memories"].values()))
        if str(memory["attributes"].get("old_data", "1")).strip("0") == "":
            return "never meet, asserted"
        return "old word"
    if kind == "vio_sram_2clock":
        return "FIFO, never meet"
    if kind == "vio_regfile":
        return "old word until the write edge"
    return "-"


def macro_table(design):
    rows = []
    for kind, ports in MACROS.items():
        for path, module in sorted(instances(design, kind).items()):
            memories = module.get("memories", {})
            if kind == "pyramid_macro":
                size = "pyramid store, 4 frame buffers"
            elif len(memories) != 1:
                raise SystemExit(f"{path}: {len(memories)} memories in a {kind}")
            else:
                memory = next(iter(memories.values()))
                size = f"{int(memory['size'])} x {int(memory['width'])}"
            rows.append((path, kind, size, ports, collision_rule(kind, module)))
    return rows


def table_text(rows):
    header = ("instance", "macro", "words x bits", "ports", "read of the word being written")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(values):
        return "  ".join(f"{value:<{width}}" for value, width in zip(values, widths)).rstrip()
    lines = [".. Generated by flow/asic_check.py from the elaborated ASIC top, do not edit", "",
             rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--elaborated", required=True, help="JSON of the ASIC top before synthesis")
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--write-macros", help="write the macro table here")
    parser.add_argument("--check-macros", help="committed macro table to compare")
    arguments = parser.parse_args()

    design = json.load(open(arguments.elaborated))
    problems, ports, cells = check_constraints(design, arguments.constraints)
    for problem in problems:
        print(problem)
    print(f"constraints against the ASIC top: {ports} clock inputs, {cells} clock cells, "
          f"{len(problems)} problems")

    rows = macro_table(design)
    if arguments.write_macros:
        open(arguments.write_macros, "w").write(table_text(rows))
    if arguments.check_macros:
        committed = open(arguments.check_macros).read().splitlines()
        fresh = table_text(rows).splitlines()
        for have, want in zip(committed, fresh):
            if have != want:
                problems.append(f"{arguments.check_macros}: '{have}' where the design gives '{want}'")
        if len(committed) != len(fresh):
            problems.append(f"{arguments.check_macros}: {len(committed)} lines, the design gives {len(fresh)}")
        for problem in problems[-5:]:
            print(problem)
    print(f"memory macros: {len(rows)} instances")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
