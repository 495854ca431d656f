#!/usr/bin/env python3
"""Checks of the ASIC top: clock constraints against the netlist, and the memory macro list."""
import argparse
import json
import re
import sys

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


def read_constraints(path):
    text = open(path).read().replace("\\\n", " ")
    clocks = {}
    problems = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"create_clock -name (\w+) -period ([\d.]+) \[get_ports \{?([\w\[\]]+)\}?\]", line)
        if match:
            clocks[match.group(1)] = {"kind": "port", "period": float(match.group(2)),
                                      "target": match.group(3)}
            continue
        match = re.fullmatch(r"create_generated_clock -name (\w+) -source \[get_ports (\w+)\] "
                             r"-divide_by (\d+) +\[get_pins \{([^}]+)\}\]", line)
        if match:
            pin = match.group(4).replace("\\[", "[").replace("\\]", "]")
            clocks[match.group(1)] = {"kind": "generated", "source": match.group(2),
                                      "divide": int(match.group(3)), "target": pin}
            continue
        if re.match(r"(set core_group|set_max_delay -datapath_only [\d.]+ -from )", line) \
                or re.fullmatch(r"[\w ]+\}", line):
            continue
        problems.append(f"{path}:{number}: line not understood: {line}")
    return clocks, problems


def check_constraints(design, constraints):
    clocks, problems = read_constraints(constraints)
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
    text = open(constraints).read()
    for name in clocks:
        if clocks[name]["kind"] == "generated" and not re.search(rf"set core_group \{{[^}}]*\b{name}\b", text):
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
