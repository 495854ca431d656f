#!/usr/bin/env python3
"""Checks of the ASIC top: constraints against the netlist, and the memory macro list."""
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
SYNCHRONIZERS = ("vio_sync_cell", "vio_reset_sync")
TOP = "vio_asic_top"

# Ports that every constraint set must time, and the clock edge on which the peer launches
# an input. The sensors launch on the falling PIXCLK edge (interface document, "Sensor port").
INTERFACES = {
    "bridge": (r"usb_(data_in|data_out|data_drive|receive_full_n|transmit_empty_n|read_n|write_n|"
               r"output_enable_n|send_immediate_n)(\[\d+\])?", "rising"),
    "sensor": (r"camera_(data|line_valid|frame_valid)\[\d+\]", "falling"),
    "IMU": (r"imu_(serial_clock|serial_out|chip_select_n|serial_in)", "rising"),
}

# Outputs driven by plain core registers that may still be cut, because nothing samples them
# on a clock: RESET_BAR follows CAMERA_ENABLE and the LEDs are for people
QUASI_STATIC = r"(camera_reset_bar|led)\[\d+\]"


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


def instance_pin(path, pin):
    """SDC name of a pin of an instance below the top."""
    # generate scopes keep their dot, as in video[0].capture
    return re.sub(r"(\[\d+\])/", r"\1.", path.replace(".", "/")) + "/" + pin


def port_bit(module, port, position):
    return port if len(module["ports"][port]["bits"]) == 1 else f"{port}[{position}]"


class Netlist:
    """Register and port reach of the elaborated ASIC top, followed through the hierarchy.

    Every combinational cell is taken to connect each of its inputs to each of its outputs,
    which can only add reach, never hide it."""

    SEQUENTIAL = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
                  "$sdffce", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$memwr_v2"}
    LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}
    ASYNCHRONOUS_PINS = {"ARST", "ALOAD", "AD", "SET", "CLR"}

    def __init__(self, design):
        self.modules = design["modules"]
        self.parent = {}
        for name, module in self.modules.items():
            for cell_name, cell in module["cells"].items():
                if cell["type"] in self.modules:
                    self.parent[cell["type"]] = (name, cell_name)
        self.indexes = {}

    def index(self, name):
        """Sinks and driver of every bit of a module, and its port bits by direction."""
        if name not in self.indexes:
            module = self.modules[name]
            sinks, drivers = defaultdict(list), {}
            inputs, outputs = defaultdict(list), defaultdict(list)
            for port, entry in module["ports"].items():
                side = inputs if entry["direction"] == "input" else outputs
                for position, bit in enumerate(entry["bits"]):
                    if isinstance(bit, int):
                        side[bit].append((port, position))
            for cell_name, cell in module["cells"].items():
                child = self.modules.get(cell["type"])
                for pin, bits in cell["connections"].items():
                    direction = child["ports"][pin]["direction"] if child \
                        else cell["port_directions"][pin]
                    for position, bit in enumerate(bits):
                        if not isinstance(bit, int):
                            continue
                        if direction == "output":
                            drivers[bit] = (cell_name, pin, position)
                        else:
                            sinks[bit].append((cell_name, pin, position))
            self.indexes[name] = (sinks, drivers, inputs, outputs)
        return self.indexes[name]

    def up(self, name, port, position):
        """The parent's bit on a port of the instance `name`, or None at the top or a constant."""
        if name == TOP:
            return None
        parent, cell_name = self.parent[name]
        bit = self.modules[parent]["cells"][cell_name]["connections"][port][position]
        return (parent, bit) if isinstance(bit, int) else None

    def clock_source(self, name, bit):
        """Top port or clock cell pin that a clock net comes from, else the cell that makes it."""
        for _ in range(10000):
            sinks, drivers, inputs, outputs = self.index(name)
            if bit in inputs:
                port, position = inputs[bit][0]
                if name == TOP:
                    return port_bit(self.modules[TOP], port, position)
                step = self.up(name, port, position)
                if step is None:
                    return "a constant"
                name, bit = step
                continue
            if bit not in drivers:
                return "an undriven net"
            cell_name, pin, position = drivers[bit]
            cell = self.modules[name]["cells"][cell_name]
            if cell["type"] in self.modules:
                if cell["type"].split("$")[0] in CLOCK_CELLS:
                    return instance_pin(cell["type"].partition("$")[2][len(TOP) + 1:], pin)
                name, bit = cell["type"], self.modules[cell["type"]]["ports"][pin]["bits"][position]
                if not isinstance(bit, int):
                    return "a constant"
                continue
            if cell["type"] in ("$buf", "$pos"):
                bit = cell["connections"]["A"][position]
                if not isinstance(bit, int):
                    return "a constant"
                continue
            return f"{cell['type']} {cell_name} in {name.partition('$')[2] or name}"
        raise SystemExit("clock trace does not end")

    def element(self, name, cell, pin):
        """(kind, clock, edge) of a register or memory write port met at `pin`."""
        latch = cell["type"] in self.LATCHES
        clock_pin = "EN" if latch else "CLK"
        polarity = int(cell["parameters"].get("EN_POLARITY" if latch else "CLK_POLARITY", "1"), 2)
        edge = ("high" if polarity else "low") if latch else ("rising" if polarity else "falling")
        if pin == clock_pin:
            kind = "clock"
        elif pin in self.ASYNCHRONOUS_PINS:
            kind = "reset"
        elif name.split("$")[0] in SYNCHRONIZERS:
            kind = "synchronizer"
        else:
            kind = "register"
        bit = cell["connections"][clock_pin][0]
        clock = self.clock_source(name, bit) if isinstance(bit, int) else "a constant"
        return kind, clock, edge

    def reach(self, bit, forward):
        """Forward from a top input bit, the registers, synchronizers, resets and output ports
        that it reaches. Backward from a top output bit, the registers, synchronizers and input
        ports that drive it."""
        found, seen, stack = set(), set(), [(TOP, bit)]
        onward = "output" if forward else "input"
        while stack:
            name, bit = stack.pop()
            if (name, bit) in seen:
                continue
            seen.add((name, bit))
            sinks, drivers, inputs, outputs = self.index(name)
            cells = self.modules[name]["cells"]
            for port, position in (outputs if forward else inputs).get(bit, []):
                if name == TOP:
                    found.add(("port", port_bit(self.modules[TOP], port, position), ""))
                elif (step := self.up(name, port, position)) is not None:
                    stack.append(step)
            if forward:
                ends = sinks.get(bit, [])
            else:
                ends = [drivers[bit]] if bit in drivers else []
            for cell_name, pin, position in ends:
                cell = cells[cell_name]
                kind = cell["type"]
                if kind in self.modules:
                    child_bit = self.modules[kind]["ports"][pin]["bits"][position]
                    if isinstance(child_bit, int):
                        stack.append((kind, child_bit))
                elif kind in self.SEQUENTIAL or (kind == "$memrd_v2" and
                                                 int(cell["parameters"]["CLK_ENABLE"], 2)):
                    found.add(self.element(name, cell, pin if forward else "Q"))
                else:
                    # an asynchronous read is driven by the memory's write ports
                    if not forward and kind == "$memrd_v2":
                        memory = cell["parameters"]["MEMID"]
                        found |= {self.element(name, writer, "DATA") for writer in cells.values()
                                  if writer["type"] == "$memwr_v2"
                                  and writer["parameters"]["MEMID"] == memory}
                    for other_pin, direction in cell["port_directions"].items():
                        if direction == onward:
                            stack += [(name, other) for other in cell["connections"][other_pin]
                                      if isinstance(other, int)]
        return found


# Commands and options of the constraints, each option with the number of values it takes.
# Anything else is an error, since an ASIC timer may reject it or read it differently.
PORT_DELAY = {"-clock": 1, "-clock_fall": 0, "-max": 0, "-min": 0}
COMMANDS = {
    "create_clock": {"-name": 1, "-period": 1, "-waveform": 1},
    "create_generated_clock": {"-name": 1, "-source": 1, "-divide_by": 1},
    "set_clock_groups": {"-name": 1, "-asynchronous": 0, "-allow_paths": 0, "-group": 1},
    "set_max_delay": {"-ignore_clock_latency": 0, "-from": 1, "-to": 1},
    "set_false_path": {"-setup": 0, "-hold": 0, "-from": 1, "-to": 1},
    "set_input_delay": PORT_DELAY,
    "set_output_delay": PORT_DELAY,
    "set_multicycle_path": {"-setup": 0, "-hold": 0, "-from": 1},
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


def number(word, where):
    if not re.fullmatch(r"-?\d+(\.\d+)?", word):
        raise ValueError(f"{where}: expected a number, found {word}")
    return float(word)


class Constraints:
    def __init__(self):
        self.clocks, self.groups, self.bounds, self.hold_cuts = {}, [], [], []
        self.delays, self.port_cuts, self.multicycles = [], [], []
        self.variables, self.problems = {}, []


def read_constraints(path):
    found = Constraints()
    clocks, variables = found.clocks, found.variables
    for line_number, line in commands(path):
        where = f"{path}:{line_number}"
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
                found.groups.append({"paths": "-allow_paths" in options,
                                     "groups": [names(word, variables, where)
                                                for word in options["-group"]]})
            elif command in ("set_input_delay", "set_output_delay"):
                bounds = [bound for bound in ("-max", "-min") if bound in options]
                if len(positional) != 2 or len(options["-clock"]) != 1 or len(bounds) != 1:
                    raise ValueError(f"{where}: {command} needs -clock, one of -max and -min, "
                                     "a value and ports")
                kind, ports = query(positional[1], variables, where)
                if kind != "get_ports":
                    raise ValueError(f"{where}: {command} names {kind}, expected ports")
                found.delays.append({"direction": command[4:-6], "clock": options["-clock"][0],
                                     "fall": "-clock_fall" in options, "bound": bounds[0][1:],
                                     "value": number(positional[0], where), "ports": ports,
                                     "where": where})
            elif command == "set_multicycle_path":
                checks = [check for check in ("-setup", "-hold") if check in options]
                if len(positional) != 1 or len(checks) != 1 or len(options["-from"]) != 1:
                    raise ValueError(f"{where}: set_multicycle_path needs a count, one of -setup "
                                     "and -hold, and -from")
                kind, ports = query(options["-from"][0], variables, where)
                if kind != "get_ports":
                    raise ValueError(f"{where}: multicycle paths start only at ports here")
                found.multicycles.append({"check": checks[0][1:], "ports": ports, "where": where,
                                          "count": int(number(positional[0], where))})
            else:
                ends = {side: query(options[side][0], variables, where)
                        for side in ("-from", "-to") if len(options.get(side, [])) == 1}
                kinds = [kind for kind, _ in ends.values()]
                if command == "set_false_path" and "get_ports" in kinds:
                    if len(ends) != 1 or positional or "-setup" in options or "-hold" in options:
                        raise ValueError(f"{where}: a port is cut with -from or -to alone")
                    side, (_, ports) = next(iter(ends.items()))
                    found.port_cuts.append({"side": side[1:], "ports": ports, "where": where})
                    continue
                for side in ("-from", "-to"):
                    if len(options.get(side, [])) != 1:
                        raise ValueError(f"{where}: {command} needs one {side}")
                    if ends[side][0] != "get_clocks":
                        raise ValueError(f"{where}: {command} {side} names {ends[side][0]}, "
                                         "expected clocks")
                if command == "set_max_delay":
                    if len(positional) != 1 or "-ignore_clock_latency" not in options:
                        raise ValueError(f"{where}: set_max_delay needs a value and "
                                         "-ignore_clock_latency")
                    found.bounds.append((float(positional[0]), ends["-from"][1], ends["-to"][1],
                                         where))
                else:
                    if "-hold" not in options or positional:
                        raise ValueError(f"{where}: only hold paths between groups are cut")
                    found.hold_cuts.append((ends["-from"][1], ends["-to"][1], where))
        except (ValueError, IndexError) as error:
            found.problems.append(str(error) if isinstance(error, ValueError)
                                  and str(error).startswith(path)
                                  else f"{where}: line not understood: {line}")
    return found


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


def check_clocks(design, found):
    problems = check_crossings(found.clocks, found.groups, found.bounds, found.hold_cuts)
    clocks, groups = found.clocks, found.groups
    top = design["modules"][TOP]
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
            expected[instance_pin(path, "clock_out")] = (kind, ratio)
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


def check_ports(design, found):
    """Port delays and cuts against the registers that each port meets in the netlist."""
    problems = []
    top = design["modules"][TOP]
    netlist = Netlist(design)
    clock_targets = {entry["target"]: name for name, entry in found.clocks.items()}
    bits = {port_bit(top, port, position): (entry["direction"], bit)
            for port, entry in top["ports"].items() for position, bit in enumerate(entry["bits"])}
    clock_ports = {target for target, name in clock_targets.items()
                   if found.clocks[name]["kind"] == "port"}

    def expand(pattern, where):
        match = re.fullmatch(r"(\w+)(?:\[(\d+|\*)\])?", pattern)
        entry = top["ports"].get(match.group(1)) if match else None
        width = len(entry["bits"]) if entry else 0
        if entry and match.group(2) is None:
            return [port_bit(top, match.group(1), position) for position in range(width)]
        if entry and width > 1 and match.group(2) == "*":
            return [f"{match.group(1)}[{position}]" for position in range(width)]
        if entry and width > 1 and int(match.group(2)) < width:
            return [pattern]
        problems.append(f"{where}: port {pattern} does not exist")
        return []

    # What each port meets: registers with their clocks and edges, synchronizers, other ports
    reach = {}
    for port, (direction, bit) in bits.items():
        if port not in clock_ports and isinstance(bit, int):
            reach[port] = netlist.reach(bit, forward=direction == "input")

    def clock_name(source):
        return clock_targets.get(source, f"the unconstrained clock from {source}")

    def registers(port):
        return {clock_name(clock) for kind, clock, _ in reach.get(port, ()) if kind == "register"}

    for port, found_reach in sorted(reach.items()):
        for kind, other, _ in sorted(found_reach):
            if kind == "port" and bits[port][0] == "input":
                problems.append(f"{other}: combinational path from {port}, so the port passes no "
                                "register at the boundary")

    # Delays
    timing = defaultdict(list)
    for delay in found.delays:
        if delay["clock"] not in found.clocks:
            problems.append(f"{delay['where']}: clock {delay['clock']} is named but never created")
        for pattern in delay["ports"]:
            for port in expand(pattern, delay["where"]):
                if port in clock_ports:
                    problems.append(f"{delay['where']}: {port} is a clock input")
                elif bits[port][0] != delay["direction"]:
                    problems.append(f"{delay['where']}: {port} is an {bits[port][0]}, not an "
                                    f"{delay['direction']}")
                else:
                    timing[port].append(delay)

    interface_of = {}
    for port in bits:
        for interface, (pattern, edge) in INTERFACES.items():
            if re.fullmatch(pattern, port):
                interface_of[port] = (interface, edge)
    for port, delays in sorted(timing.items()):
        direction = bits[port][0]
        relations = {(delay["clock"], delay["fall"]) for delay in delays}
        if len(relations) > 1:
            named = ", ".join(f"{'falling' if fall else 'rising'} {clock}"
                              for clock, fall in sorted(relations))
            problems.append(f"{port}: {direction} delays against the {named} edges, and a timer "
                            "keeps only the last")
            continue
        clock, fall = relations.pop()
        values = {}
        for delay in delays:
            if delay["bound"] in values:
                problems.append(f"{delay['where']}: {port} has a second -{delay['bound']} "
                                f"{direction} delay")
            values[delay["bound"]] = delay["value"]
        for bound in ("max", "min"):
            if bound not in values:
                problems.append(f"{port}: {direction} delay without -{bound}")
        if len(values) == 2 and values["min"] > values["max"]:
            problems.append(f"{port}: {direction} delay -min {values['min']} above "
                            f"-max {values['max']}")

        met = registers(port)
        if met != {clock}:
            side = "its registers run on" if direction == "input" else "it leaves registers on"
            problems.append(f"{port}: {direction} delay against {clock}, but {side} "
                            f"{', '.join(sorted(met)) or 'no clock'}")
        edge = interface_of.get(port, (None, "rising"))[1] if direction == "input" else "rising"
        if fall != (edge == "falling"):
            action = "launches" if direction == "input" else "samples"
            problems.append(f"{port}: the peer {action} on the {edge} edge of {clock}, but the "
                            f"{direction} delay names the {'falling' if fall else 'rising'} edge")

    # Cuts
    cut = {}
    for entry in found.port_cuts:
        for pattern in entry["ports"]:
            for port in expand(pattern, entry["where"]):
                wanted = "input" if entry["side"] == "from" else "output"
                if bits[port][0] != wanted:
                    problems.append(f"{entry['where']}: {port} is cut with -{entry['side']}, but "
                                    f"it is an {bits[port][0]}")
                cut[port] = entry["where"]
    for port, where in sorted(cut.items()):
        met = registers(port)
        if port in timing:
            problems.append(f"{where}: {port} is both timed and cut")
        elif port in interface_of:
            problems.append(f"{where}: {port} is cut, but every {interface_of[port][0]} port "
                            "is timed")
        elif met and not re.fullmatch(QUASI_STATIC, port):
            problems.append(f"{where}: {port} is cut, but it meets registers on "
                            f"{', '.join(sorted(met))}, and only synchronizer inputs, resets and "
                            "quasi-static outputs are cut")
    for port in sorted(reach):
        if port not in timing and port not in cut:
            interface = interface_of.get(port, ("",))[0]
            problems.append(f"{(interface + ' port ') if interface else ''}{port} is neither "
                            "timed nor cut")

    # Multicycle paths
    counts = defaultdict(dict)
    for entry in found.multicycles:
        for pattern in entry["ports"]:
            for port in expand(pattern, entry["where"]):
                if bits[port][0] != "input" or port not in timing:
                    problems.append(f"{entry['where']}: {port} is not a timed input")
                counts[port][entry["check"]] = entry["count"]
    for port, checks in sorted(counts.items()):
        if "setup" not in checks:
            problems.append(f"{port}: a multicycle hold without a multicycle setup")
        elif checks.get("hold") != checks["setup"] - 1:
            problems.append(f"{port}: a multicycle setup of {checks['setup']} needs a hold of "
                            f"{checks['setup'] - 1}")
    return problems, len(timing), len(cut)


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
    found = read_constraints(arguments.constraints)
    problems, clock_ports, cells = check_clocks(design, found)
    port_problems, timed, cut = check_ports(design, found)
    problems = found.problems + problems + port_problems
    for problem in problems:
        print(problem)
    print(f"constraints against the ASIC top: {clock_ports} clock inputs, {cells} clock cells, "
          f"{timed} ports timed, {cut} cut, {len(problems)} problems")

    rows = macro_table(design)
    if arguments.write_macros:
        open(arguments.write_macros, "w").write(table_text(rows))
    if arguments.check_macros:
        committed = open(arguments.check_macros).read().splitlines()
        fresh = table_text(rows).splitlines()
        differences = [f"{arguments.check_macros}: '{have}' where the design gives '{want}'"
                       for have, want in zip(committed, fresh) if have != want]
        if len(committed) != len(fresh):
            differences.append(f"{arguments.check_macros}: {len(committed)} lines, the design "
                               f"gives {len(fresh)}")
        for problem in differences[:5]:
            print(problem)
        problems += differences
    print(f"memory macros: {len(rows)} instances")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
