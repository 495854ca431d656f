#!/usr/bin/env python3
"""Check every clock-domain crossing against the specification's list of crossing instances."""
import argparse
import json
import math
import re
import sys
from collections import defaultdict

SPECIFICATION = "doc/specification.rst"
LIST_TITLE = "Crossing instances"

# Domain names of the specification and their clock nets
DOMAINS = {
    "core": "core_clock",
    "sdram": "sdram_clock_internal",
    "usb": "usb_clock",
    "pixel 0": "camera0_pixel_clock",
    "pixel 1": "camera1_pixel_clock",
    "pin": "pin",
}

# Sequential cells: clock port, data ports, asynchronous reset ports, outputs
SEQUENTIAL = {
    "$dff": ("CLK", ["D"], [], ["Q"]),
    "$dffe": ("CLK", ["D", "EN"], [], ["Q"]),
    "$adff": ("CLK", ["D"], ["ARST"], ["Q"]),
    "$adffe": ("CLK", ["D", "EN"], ["ARST"], ["Q"]),
    "$aldff": ("CLK", ["D"], ["ALOAD", "AD"], ["Q"]),
    "$aldffe": ("CLK", ["D", "EN"], ["ALOAD", "AD"], ["Q"]),
    "$dffsr": ("CLK", ["D"], ["SET", "CLR"], ["Q"]),
    "$dffsre": ("CLK", ["D", "EN"], ["SET", "CLR"], ["Q"]),
    "$sdff": ("CLK", ["D", "SRST"], [], ["Q"]),
    "$sdffe": ("CLK", ["D", "SRST", "EN"], [], ["Q"]),
    "$sdffce": ("CLK", ["D", "SRST", "EN"], [], ["Q"]),
    "$memwr_v2": ("CLK", ["ADDR", "DATA", "EN"], [], []),
    "TRELLIS_FF": ("CLK", ["DI", "M", "CE"], ["LSR"], ["Q"]),
    "IFS1P3DX": ("SCLK", ["D", "SP"], ["CD"], ["Q"]),
    "OFS1P3DX": ("SCLK", ["D", "SP"], ["CD"], ["Q"]),
    "OFS1P3BX": ("SCLK", ["D", "SP"], ["PD"], ["Q"]),
    "ODDRX1F": ("SCLK", ["D0", "D1"], ["RST"], ["Q"]),
    "IDDRX1F": ("SCLK", ["D"], ["RST"], ["Q0", "Q1"]),
}

# Input registers of I/O cells, which take pins directly
IO_REGISTERS = {"IFS1P3DX", "IDDRX1F"}

# Cells whose output bit i depends only on input bit i (and a select)
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux"}


class CheckError(Exception):
    pass


# Crossing list

def read_list(path):
    """Rows of the list-table titled LIST_TITLE, each a dict, with camera rows expanded"""
    lines = open(path).read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines)
                     if line.strip() == f".. list-table:: {LIST_TITLE}")
    except StopIteration:
        raise CheckError(f"{path}: no list-table '{LIST_TITLE}'")
    rows = []
    for line in lines[start + 1:]:
        if line.strip() and not line.startswith("   "):
            break
        text = line.strip()
        if text == "* -" or text.startswith("* - "):
            rows.append([text[4:]])
        elif (text == "-" or text.startswith("- ")) and rows:
            rows[-1].append(text[2:])
        elif text and not text.startswith(":") and rows:
            rows[-1][-1] += " " + text
    if len(rows) < 2:
        raise CheckError(f"{path}: list-table '{LIST_TITLE}' has no rows")
    header = [cell.lower() for cell in rows[0]]
    wanted = ["instance", "cell", "from", "to", "size", "signal"]
    if header != wanted:
        raise CheckError(f"{path}: '{LIST_TITLE}' columns are {header}, expected {wanted}")
    entries = []
    for cells in rows[1:]:
        if len(cells) != len(wanted):
            raise CheckError(f"{path}: unparsed crossing row {cells}")
        row = dict(zip(wanted, (cell.replace("``", "").strip() for cell in cells)))
        cameras = [0, 1] if "[c]" in row["instance"] or " c" in row["from"] + row["to"] else [None]
        for camera in cameras:
            entry = dict(row)
            if camera is not None:
                for key in ("instance", "from", "to"):
                    entry[key] = re.sub(r"\[c\]", f"[{camera}]", entry[key])
                    entry[key] = re.sub(r"\bpixel c\b", f"pixel {camera}", entry[key])
            for key in ("from", "to"):
                if entry[key] not in DOMAINS:
                    raise CheckError(f"{path}: unknown domain '{entry[key]}' in row {cells}")
                entry[key] = DOMAINS[entry[key]]
            if entry["cell"] not in ("vio_async_fifo", "vio_sync_cell", "vio_reset_sync"):
                raise CheckError(f"{path}: unknown cell '{entry['cell']}' in row {cells}")
            size = re.fullmatch(r"(?:(\d+) bits?)?(?:, )?(?:(\d+) words)?|", entry["size"])
            if not size:
                raise CheckError(f"{path}: unparsed size '{entry['size']}' in row {cells}")
            entry["bits"] = int(size.group(1)) if size.group(1) else None
            entry["words"] = int(size.group(2)) if size.group(2) else None
            if entry["cell"] == "vio_async_fifo" and not (entry["bits"] and entry["words"]):
                raise CheckError(f"{path}: FIFO row {cells} needs bits and words")
            if entry["cell"] == "vio_sync_cell" and not entry["bits"]:
                raise CheckError(f"{path}: synchronizer row {cells} needs its bits")
            entries.append(entry)
    return entries


def expand(entries, scope=None):
    """Synchronizer and reset-synchronizer instances implied by the list"""
    synchronizers = {}
    resets = {}
    fifos = {}
    for entry in entries:
        instance = entry["instance"]
        if scope:
            if not instance.startswith(scope + "."):
                continue
            instance = instance[len(scope) + 1:]
        if entry["cell"] == "vio_async_fifo":
            pointer = int(math.log2(entry["words"])) + 1
            write, read = entry["from"], entry["to"]
            fifos[instance] = entry
            synchronizers[f"{instance}.write_pointer_sync"] = dict(
                bits=pointer, source=write, destination=read, register=f"{instance}.write_gray",
                row=entry)
            synchronizers[f"{instance}.read_pointer_sync"] = dict(
                bits=pointer, source=read, destination=write, register=f"{instance}.read_gray",
                row=entry)
            synchronizers[f"{instance}.running_sync"] = dict(
                bits=1, source=read, destination=write, register=None, row=entry)
            resets[f"{instance}.write_reset_sync"] = dict(destination=write, row=entry)
            resets[f"{instance}.read_reset_sync"] = dict(destination=read, row=entry)
        elif entry["cell"] == "vio_sync_cell":
            synchronizers[instance] = dict(bits=entry["bits"], source=entry["from"],
                                           destination=entry["to"], register=None, row=entry)
        else:
            resets[instance] = dict(destination=entry["to"], row=entry)
    return synchronizers, resets, fifos


# Netlist

class Netlist:
    def __init__(self, path, top=None):
        try:
            design = json.load(open(path))
        except (OSError, json.JSONDecodeError) as error:
            raise CheckError(f"{path}: {error}")
        modules = design.get("modules", {})
        if top is None:
            tops = [name for name, module in modules.items()
                    if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
            if len(tops) != 1:
                raise CheckError(f"{path}: no single top module, name it with --top")
            top = tops[0]
        if top not in modules:
            raise CheckError(f"{path}: no module {top}")
        module = modules[top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = defaultdict(list)
        self.netnames = {}
        for name, net in module["netnames"].items():
            self.netnames[name] = net["bits"]
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, index))

        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    self.driver[bit] = ("port", name)
        for name, cell in self.cells.items():
            for port, direction in self.directions(cell).items():
                if direction == "output" or (direction == "inout" and cell["type"] == "BB"):
                    if cell["type"] == "BB" and port == "B":
                        continue
                    for bit in cell["connections"].get(port, []):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, port)

        self.clock_cache = {}
        self.source_cache = {}
        self.memory_writes = defaultdict(set)
        for name, cell in self.cells.items():
            if cell["type"] == "$memwr_v2":
                memory = cell["parameters"]["MEMID"].lstrip("\\")
                self.memory_writes[memory].add(self.domain(cell["connections"]["CLK"][0], name))

    @staticmethod
    def directions(cell):
        directions = cell.get("port_directions")
        if directions:
            return directions
        return {port: ("output" if port in ("Y", "Q", "DATA") else "input")
                for port in cell["connections"]}

    def register_name(self, name):
        """The register a sequential cell drives, from its name or its first output's name"""
        plain = re.sub(r"^\$flatten\\", "", name).replace("$driver$", "")
        if "$" not in plain:
            return plain
        cell = self.cells[name]
        for port in SEQUENTIAL.get(cell["type"], (None, [], [], []))[3]:
            for bit in cell["connections"].get(port, [])[:1]:
                named = [n for n, _ in self.names.get(bit, []) if not n.startswith("$")]
                if named:
                    return min(named, key=len)
        return name

    def domain(self, bit, where):
        """Clock net behind a clock pin, through inverters and buffers"""
        start = bit
        for _ in range(64):
            if not isinstance(bit, int):
                raise CheckError(f"{where}: clock is the constant {bit}")
            if bit in self.clock_cache:
                return self.clock_cache[bit]
            driver = self.driver.get(bit)
            if driver is None:
                raise CheckError(f"{where}: clock net has no driver")
            if driver[0] == "port":
                self.clock_cache[start] = driver[1]
                return driver[1]
            cell = self.cells[driver[1]]
            if cell["type"] == "EHXPLLL":
                names = [n for n, _ in self.names[bit] if "." not in n]
                if not names:
                    raise CheckError(f"{where}: PLL output has no top-level name")
                self.clock_cache[start] = min(names, key=len)
                return self.clock_cache[start]
            inputs = [b for p, d in self.directions(cell).items() if d == "input"
                      for b in cell["connections"][p] if isinstance(b, int)]
            if cell["type"] not in ("$not", "$pos", "$buf", "DCCA") or len(inputs) != 1:
                raise CheckError(f"{where}: clock passes through {cell['type']} {driver[1]}")
            bit = inputs[0]
        raise CheckError(f"{where}: clock path too long")

    def cell_domain(self, name):
        cell = self.cells[name]
        if cell["type"] == "$memrd_v2":
            return self.domain(cell["connections"]["CLK"][0], name)
        return self.domain(cell["connections"][SEQUENTIAL[cell["type"]][0]][0], name)

    def is_sequential(self, name):
        cell = self.cells[name]
        if cell["type"] == "$memrd_v2":
            return int(cell["parameters"]["CLK_ENABLE"], 2) != 0
        return cell["type"] in SEQUENTIAL

    def sources(self, bit):
        """Start points behind a bit: a set of (domain, kind, name)"""
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.source_cache:
            return self.source_cache[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.source_cache:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.source_cache[current] = frozenset()
                stack.pop()
                continue
            if driver[0] == "port":
                self.source_cache[current] = frozenset({("pin", "pin", driver[1])})
                stack.pop()
                continue
            name, port = driver[1], driver[2]
            cell = self.cells[name]
            kind = cell["type"]
            if self.is_sequential(name):
                self.source_cache[current] = frozenset(
                    {(self.cell_domain(name), "register", self.register_name(name))})
                stack.pop()
                continue
            if kind == "BB":
                self.source_cache[current] = frozenset({("pin", "pin", name)})
                stack.pop()
                continue
            if kind == "EHXPLLL":
                self.source_cache[current] = frozenset()
                stack.pop()
                continue
            connections = cell["connections"]
            if kind in BITWISE:
                index = connections[port].index(current)
                inputs = []
                for input_port, direction in self.directions(cell).items():
                    if direction != "input":
                        continue
                    bits = connections[input_port]
                    inputs.append(bits[index] if len(bits) == len(connections[port]) else None)
                    if inputs[-1] is None:
                        inputs.pop()
                        inputs.extend(bits)
            else:
                inputs = [b for p, d in self.directions(cell).items() if d == "input"
                          for b in connections[p]]
            inputs = [b for b in inputs if isinstance(b, int)]
            pending = [b for b in inputs if b not in self.source_cache]
            if pending:
                stack.extend(pending)
                continue
            result = set()
            for b in inputs:
                result |= self.source_cache[b]
            if kind == "$memrd_v2":
                memory = cell["parameters"]["MEMID"].lstrip("\\")
                for write_domain in self.memory_writes.get(memory, ()):
                    result.add((write_domain, "memory", memory))
            self.source_cache[current] = frozenset(result)
            stack.pop()
        return self.source_cache[bit]


def check_netlist(netlist, synchronizers, resets, fifos):
    problems = []
    pairs = defaultdict(int)

    def owner(register, table):
        instance = register.rsplit(".", 1)[0] if "." in register else ""
        return instance if instance in table else None

    found_synchronizers = {}
    found_resets = defaultdict(list)
    for name, cell in netlist.cells.items():
        source = cell.get("attributes", {}).get("src", "")
        if not netlist.is_sequential(name):
            continue
        register = netlist.register_name(name)
        if "vio_sync_cell.sv" in source and register.endswith(".first"):
            found_synchronizers[register[:-len(".first")]] = name
        if "vio_reset_sync.sv" in source:
            found_resets[register.rsplit(".", 1)[0]].append(name)

    # every synchronizer in the list, and nothing else
    for instance in sorted(set(found_synchronizers) - set(synchronizers)):
        problems.append(f"synchronizer {instance} is not in the specification's list")
    for instance in sorted(set(synchronizers) - set(found_synchronizers)):
        problems.append(f"listed synchronizer {instance} is not in the netlist")
    for instance in sorted(set(found_resets) - set(resets)):
        problems.append(f"reset synchronizer {instance} is not in the specification's list")
    for instance in sorted(set(resets) - set(found_resets)):
        problems.append(f"listed reset synchronizer {instance} is not in the netlist")

    # widths, domains and sources of each listed synchronizer
    for instance, expected in sorted(synchronizers.items()):
        name = found_synchronizers.get(instance)
        if name is None:
            continue
        cell = netlist.cells[name]
        data_port = SEQUENTIAL[cell["type"]][1][0]
        data = cell["connections"][data_port]
        destination = netlist.cell_domain(name)
        if len(data) != expected["bits"]:
            problems.append(f"synchronizer {instance} is {len(data)} bits wide, "
                            f"the specification's list has {expected['bits']}")
        if destination != expected["destination"]:
            problems.append(f"synchronizer {instance} is clocked by {destination}, "
                            f"the specification's list has {expected['destination']}")
        for index, bit in enumerate(data):
            driver = netlist.driver.get(bit) if isinstance(bit, int) else None
            origins = netlist.sources(bit)
            domains = {origin[0] for origin in origins}
            if domains != {expected["source"]}:
                problems.append(f"synchronizer {instance} bit {index} comes from "
                                f"{', '.join(sorted(domains)) or 'no domain'}, the specification's "
                                f"list has {expected['source']}")
            direct = driver is not None and (
                (driver[0] == "cell" and netlist.is_sequential(driver[1]))
                or (expected["source"] == "pin"))
            if not direct:
                problems.append(f"synchronizer {instance} bit {index} is driven through logic")
        if expected["bits"] > 1 and expected["source"] != "pin":
            register = expected["register"]
            if register is None:
                problems.append(f"synchronizer {instance} carries {expected['bits']} bits that do "
                                "not come from the Gray-coded pointer of an asynchronous FIFO")
            elif netlist.netnames.get(register) != data:
                names = sorted({netlist.register_name(netlist.driver[b][1]) for b in data
                                if isinstance(b, int) and netlist.driver.get(b, ("port",))[0] == "cell"})
                problems.append(f"synchronizer {instance} samples {', '.join(names)}, not the "
                                f"Gray-coded {register}")
        pairs[(expected["source"], destination, "synchronizer")] += len(data)

    # FIFO sizes
    for instance, row in sorted(fifos.items()):
        data = netlist.netnames.get(f"{instance}.write_data")
        if data is None:
            problems.append(f"listed FIFO {instance} is not in the netlist")
            continue
        if len(data) != row["bits"]:
            problems.append(f"FIFO {instance} is {len(data)} bits wide, the specification's list "
                            f"has {row['bits']}")
        address = netlist.netnames.get(f"{instance}.storage.write_address", [])
        if 2 ** len(address) != row["words"]:
            problems.append(f"FIFO {instance} holds {2 ** len(address)} words, the "
                            f"specification's list has {row['words']}")

    # every end point whose start point is in another domain
    for name, cell in netlist.cells.items():
        if not netlist.is_sequential(name):
            continue
        kind = cell["type"]
        destination = netlist.cell_domain(name)
        register = netlist.register_name(name)
        if kind == "$memrd_v2":
            data_ports, reset_ports = ["ADDR", "EN", "SRST", "ARST"], []
        else:
            _, data_ports, reset_ports, _ = SEQUENTIAL[kind]
        for port in data_ports + reset_ports:
            for bit in cell["connections"].get(port, []):
                for domain, origin, origin_name in netlist.sources(bit):
                    if domain == destination:
                        continue
                    if port in reset_ports:
                        if owner(register, resets):
                            pairs[(domain, destination, "reset")] += 1
                        else:
                            problems.append(f"{register} ({destination}) is reset from "
                                            f"{origin_name} ({domain}), not through a reset "
                                            "synchronizer")
                        continue
                    instance = owner(register, synchronizers)
                    if instance and register.endswith(".first"):
                        continue
                    if origin == "memory" and any(origin_name == f"{fifo}.storage.memory"
                                                  for fifo in fifos):
                        pairs[(domain, destination, "FIFO storage")] += 1
                        continue
                    if domain == "pin" and (kind in IO_REGISTERS or cell.get("attributes", {})
                                            .get("ioff_dir") == "input"):
                        continue
                    problems.append(f"{register}.{port} ({destination}) takes {origin_name} "
                                    f"({domain}) without a synchronizer")
        if kind == "$memrd_v2":
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            for domain in netlist.memory_writes.get(memory, ()):
                if domain != destination and not any(memory == f"{fifo}.storage.memory"
                                                     for fifo in fifos):
                    problems.append(f"memory {memory} is written on {domain} and read on "
                                    f"{destination} outside an asynchronous FIFO")
    return pairs, problems


# Routed report

CLOCK_EVENT = re.compile(r"^(posedge|negedge) (.+)$")


def clock_of(event):
    match = CLOCK_EVENT.match(event or "")
    if not match:
        return None
    return re.sub(r"\$TRELLIS_IO_IN$", "", re.sub(r"^\$glbnet\$", "", match.group(2)))


def check_report(path, synchronizers, resets, bound_fraction, scoped=False, required=True):
    try:
        report = json.load(open(path))
    except (OSError, json.JSONDecodeError) as error:
        raise CheckError(f"{path}: {error}")
    if "detailed_net_timings" not in report or "fmax" not in report:
        raise CheckError(f"{path}: no detailed net timing, run nextpnr with "
                         "--detailed-timing-report")
    period = {clock_of("posedge " + net): 1000.0 / entry["constraint"]
              for net, entry in report["fmax"].items()}

    pairs = {}
    problems = []
    reached = defaultdict(set)
    for net in report["detailed_net_timings"]:
        source = clock_of(net.get("event"))
        for endpoint in net["endpoints"]:
            destination = clock_of(endpoint.get("event"))
            if source is None or destination is None or source == destination:
                continue
            cell = endpoint["cell"]
            delay = max(endpoint["delay"])
            if any(cell.startswith(instance + ".") for instance in resets):
                kind = "reset"
            elif endpoint["port"] == "LSR":
                kind = "reset"
                problems.append(f"{net['net']} ({source} -> {destination}) resets {cell}, "
                                "not a listed reset synchronizer")
            elif any(cell.startswith(instance + ".first") for instance in synchronizers):
                kind = "synchronizer"
                instance = next(instance for instance in synchronizers
                                if cell.startswith(instance + ".first"))
                reached[instance].add((cell, source, destination))
            else:
                kind = "unsynchronized"
                problems.append(f"{net['net']} ({source} -> {destination}) reaches "
                                f"{cell}.{endpoint['port']} without a listed synchronizer")
            periods = [period[clock] for clock in (source, destination) if clock in period]
            bound = bound_fraction * min(periods) if periods else None
            if bound is not None and kind == "synchronizer" and delay > bound:
                problems.append(f"{net['net']} ({source} -> {destination}) routed in "
                                f"{delay:.2f} ns, bound {bound:.2f} ns")
            entry = pairs.setdefault((source, destination, kind), [0, 0.0, bound])
            entry[0] += 1
            entry[1] = max(entry[1], delay)

    # Every listed synchronizer between two clocks must be found, bit by bit
    wanted = {instance: expected for instance, expected in synchronizers.items()
              if required and expected["source"] not in ("pin", expected["destination"])}
    for instance, expected in sorted(wanted.items()):
        found = reached.get(instance, set())
        cells = {cell for cell, _, _ in found}
        if not cells:
            problems.append(f"listed synchronizer {instance} has no routed crossing net")
            continue
        if len(cells) != expected["bits"]:
            problems.append(f"listed synchronizer {instance} has {len(cells)} routed crossing "
                            f"bits, the specification's list has {expected['bits']}")
        clocks = {(source, destination) for _, source, destination in found}
        if not scoped and clocks != {(expected["source"], expected["destination"])}:
            seen = ", ".join(f"{source} -> {destination}" for source, destination in sorted(clocks))
            problems.append(f"listed synchronizer {instance} crosses {seen}, the specification's "
                            f"list has {expected['source']} -> {expected['destination']}")
    if wanted and not pairs:
        problems.append(f"{path}: no routed crossing net")

    print("| from | to | kind | routed nets | worst routed delay ns | bound ns |")
    print("|---|---|---|---:|---:|---:|")
    for (source, destination, kind), (count, worst, bound) in sorted(pairs.items()):
        bound_text = f"{bound:.2f}" if bound is not None and kind == "synchronizer" else ""
        print(f"| {source} | {destination} | {kind} | {count} | {worst:.2f} | {bound_text} |")
    return sum(entry[0] for entry in pairs.values()), problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="Yosys JSON netlist of the design, flattened")
    parser.add_argument("--report", help="nextpnr --report written with --detailed-timing-report")
    parser.add_argument("--specification", default=SPECIFICATION)
    parser.add_argument("--top", help="top module of the netlist")
    parser.add_argument("--scope", help="instance path of a unit checked out of context")
    parser.add_argument("--no-crossings", action="store_true",
                        help="a unit out of context without crossings, so none of the list is "
                        "required in the report")
    parser.add_argument("--bound-fraction", type=float, default=0.5,
                        help="allowed routed delay as a fraction of the faster clock's period")
    arguments = parser.parse_args()
    if not arguments.netlist and not arguments.report:
        parser.error("give --netlist, --report or both")

    problems = []
    try:
        synchronizers, resets, fifos = expand(read_list(arguments.specification), arguments.scope)
        if arguments.netlist:
            netlist = Netlist(arguments.netlist, arguments.top)
            pairs, found = check_netlist(netlist, synchronizers, resets, fifos)
            problems += found
            print("| from | to | kind | bits |")
            print("|---|---|---|---:|")
            for (source, destination, kind), count in sorted(pairs.items()):
                print(f"| {source} | {destination} | {kind} | {count} |")
            print(f"crossings: {len(synchronizers)} synchronizers, {len(resets)} reset "
                  f"synchronizers and {len(fifos)} FIFOs listed, netlist checked")
        if arguments.report:
            nets, found = check_report(arguments.report, synchronizers, resets,
                                       arguments.bound_fraction, bool(arguments.scope),
                                       not arguments.no_crossings)
            problems += found
            print(f"crossings: {nets} routed crossing nets")
    except CheckError as error:
        print(f"crossings: failed, {error}")
        return 1

    for problem in problems:
        print(f"crossings: {problem}")
    print(f"crossings: {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
