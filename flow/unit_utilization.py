#!/usr/bin/env python3
"""Per-unit resource use of the synthesized top level against the requirements' estimates, and the
tracking engine's own parts from the engine synthesized alone with its hierarchy kept."""

import argparse
import collections
import json
import re
import sys

# unit, copies, estimated LUTs, RAMs and multipliers per copy, and the cell-name prefixes
UNITS = [
    ("host register bus, bridge, result queue", 1, 1500, 2, 0,
     [r"core\.host\b", r"core\.queue\b", r"core\.record_receivers\[", r"usb_"]),
    ("sensor capture, FPN, I2C", 2, 1200, 2, 0,
     [r"core\.video\[\d\]\.capture\b", r"camera\d_", r"camera_pins\[", r"camera_reset\["]),
    ("pyramid builder", 2, 2500, 4, 0, [r"core\.video\[\d\]\.builder\b"]),
    ("pyramid store and SDRAM controller", 1, 3500, 8, 0,
     [r"core\.store\b", r"core\.tile_slices\[", r"core\.macro_", r"pyramid\b", r"sdram_"]),
    ("template and inverse-Hessian builder", 2, 2000, 2, 3, [r"core\.tracking\[\d\]\.builder\b"]),
    ("tracking engine", 4, 6000, 23, 24, [r"core\.engines\[\d\]"]),
    ("IMU front end, integration, projection", 1, 4500, 4, 12,
     [r"core\.imu", r"core\.predictor\b", r"imu_"]),
    ("trace capture", 1, 2500, 16, 0, [r"core\.trace"]),
]
OTHER = "tracking control, global control and top level"

# nextpnr packs a CCU2C into two LUT4-sized cells and a 16x4 LUT RAM into two
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 2}

ENGINE_ESTIMATE = 6000

# engine submodules by instance name, in the order of the table
ENGINE_INSTANCES = [
    ("lanes", "lanes"),
    ("update", "update"),
    ("tile buffer", "tile_buffer"),
    ("template banks", "template_bank"),
    ("inverse Hessian memory", "inverse_memory"),
    ("slot position memory", "position_memory"),
    ("record beat sender", "record_sender"),
    ("trace beat sender", "trace_sender"),
]

# The engine's own logic is split by the registers, memory and submodule inputs and outputs that
# each cell drives, a cell feeding several groups being shared out between them equally.
ENGINE_GROUPS = [
    ("context registers, their reads by the lanes and the update",
     r"context_|inst:lanes$|inst:update$"),
    ("pass state, slot ready and live bits, scan",
     r"live|slot_ready|slot_select|scan_|candidate_|next_rank|count_pulse|done_pulse|pass_state|buffer$"
     r"|prediction_mode|conv_threshold|resid_threshold|diverge_limit|port:pass_|port:slot_live"),
    ("manager, predictions and tile requests",
     r"manager_|base_|request_|port:prediction_|port:tile_request|idle_context|finish_context"
     r"|level_end_context"),
    ("turn schedule", r"phase|turn_|next_valid|next_context|last_selected|selected"),
    ("record and trace payloads",
     r"held_|dropped_pulse|inst:record_sender$|inst:trace_sender$|port:trace_|port:record_|port:link"),
    ("memory addresses, write data and bank select",
     r"inst:template_bank|inst:inverse_memory$|inst:position_memory$|inst:tile_buffer$|read_bank"),
]
ENGINE_CONTROL = "state machines and registers whose names synthesis dropped"


def classify(name):
    for unit, _, _, _, _, patterns in UNITS:
        if any(re.match(pattern, name) for pattern in patterns):
            return unit
    return OTHER


def cell_figures(cells):
    figures = collections.Counter()
    for cell in cells:
        kind = cell["type"]
        if kind in LUT_WEIGHT:
            figures["lut"] += LUT_WEIGHT[kind]
        elif kind == "TRELLIS_FF":
            figures["ff"] += 1
        elif kind == "DP16KD":
            figures["ram"] += 1
        elif kind == "MULT18X18D":
            figures["mult"] += 1
    return figures


PRIMITIVES = set(LUT_WEIGHT) | {"TRELLIS_FF", "DP16KD", "MULT18X18D"}


def is_submodule(modules, kind):
    return kind in modules and kind not in PRIMITIVES and not modules[kind].get("attributes", {}).get("blackbox")


def module_figures(modules, name, memo):
    """Figures of one module with every submodule below it."""
    if name not in memo:
        figures = cell_figures(modules[name]["cells"].values())
        for cell in modules[name]["cells"].values():
            if is_submodule(modules, cell["type"]):
                figures.update(module_figures(modules, cell["type"], memo))
        memo[name] = figures
    return memo[name]


def engine_groups(modules, top):
    """The top module's own cells shared out between the groups of what they drive."""
    module = modules[top]
    driver = {}
    directions = {}
    for name, cell in module["cells"].items():
        ports = cell.get("port_directions")
        if not ports and is_submodule(modules, cell["type"]):
            ports = {port: value["direction"] for port, value in modules[cell["type"]]["ports"].items()}
        directions[name] = ports or {}
        for port, bits in cell["connections"].items():
            if directions[name].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name

    # register names from the nets on their outputs, public names first
    bit_name = {}
    for net, value in sorted(module["netnames"].items(),
                             key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        for bit in value["bits"]:
            if isinstance(bit, int):
                bit_name.setdefault(bit, net)

    # A name made up from the cells a net passes through (x_LUT4_Z_...) says nothing of the register.
    def group_of(endpoint):
        endpoint = re.sub(r"\[\d+\]", "", endpoint)
        if re.search(r"_(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4)(_|$)", endpoint):
            return ENGINE_CONTROL
        for group, pattern in ENGINE_GROUPS:
            if re.match(pattern, endpoint):
                return group
        return ENGINE_CONTROL

    endpoints = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        if cell["type"] in ("LUT4", "CCU2C"):
            continue
        if cell["type"] == "TRELLIS_FF":
            endpoint = bit_name.get(cell["connections"]["Q"][0], name)
        elif is_submodule(modules, cell["type"]) or cell["type"] in ("DP16KD", "MULT18X18D"):
            endpoint = "inst:" + re.sub(r"\[\d+\]\..*", "", name)
        else:
            endpoint = name
        for port, bits in cell["connections"].items():
            if directions[name].get(port) == "input":
                endpoints[group_of(endpoint)] += [bit for bit in bits if isinstance(bit, int)]
    for port, value in module["ports"].items():
        if value["direction"] == "output":
            endpoints[group_of("port:" + port)] += [bit for bit in value["bits"] if isinstance(bit, int)]

    reached = collections.defaultdict(set)
    for group, bits in endpoints.items():
        stack = list(bits)
        seen = set()
        while stack:
            name = driver.get(stack.pop())
            if name is None or name in seen or module["cells"][name]["type"] not in ("LUT4", "CCU2C"):
                continue
            seen.add(name)
            reached[name].add(group)
            for port, bits_in in module["cells"][name]["connections"].items():
                if directions[name].get(port) == "input":
                    stack += [bit for bit in bits_in if isinstance(bit, int)]

    shares = collections.defaultdict(collections.Counter)
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in ("LUT4", "CCU2C"):
            groups = reached.get(name) or {ENGINE_CONTROL}
            for group in groups:
                shares[group]["lut"] += LUT_WEIGHT[kind] / len(groups)
        elif kind == "TRELLIS_FF":
            shares[group_of(bit_name.get(cell["connections"]["Q"][0], name))]["ff"] += 1
        elif kind == "TRELLIS_DPR16X4":
            shares[group_of(name.split(".")[0])]["lut"] += LUT_WEIGHT[kind]
        elif kind in ("DP16KD", "MULT18X18D"):
            sys.exit(f"unit_utilization: engine cell {name} of type {kind} outside a submodule")
    return shares


def print_engine(path, flat_cells):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    top = "tracking_engine"
    if top not in modules:
        sys.exit(f"unit_utilization: no module {top} in {path}")
    instances = {name: cell["type"] for name, cell in modules[top]["cells"].items()
                 if is_submodule(modules, cell["type"])}

    memo = {}
    rows = []
    for label, prefix in ENGINE_INSTANCES:
        names = [name for name in instances if re.match(re.escape(prefix) + r"(\[\d+\])?(\.|$)", name)]
        if not names:
            sys.exit(f"unit_utilization: the engine netlist has no submodule {prefix}, "
                     "so it was not synthesized with its hierarchy kept")
        figures = collections.Counter()
        for name in names:
            figures.update(module_figures(modules, instances[name], memo))
        flat = collections.Counter()
        for name in flat_cells:
            if re.match(r"core\.engines\[\d\]\.engine_unit\." + re.escape(prefix) + r"(\[\d+\])?\.", name):
                flat.update(flat_cells[name])
        rows.append((label, figures, flat))
    named = {prefix for _, prefix in ENGINE_INSTANCES}
    unnamed = [name for name in instances
               if re.sub(r"(\[\d+\])?\..*$", "", name) not in named]
    if unnamed:
        sys.exit(f"unit_utilization: engine submodule {unnamed[0]} belongs to no row")

    shares = engine_groups(modules, top)
    own_flat = collections.Counter()
    for name in flat_cells:
        if re.match(r"core\.engines\[\d\]\.", name) and not any(
                re.match(r"core\.engines\[\d\]\.engine_unit\." + re.escape(prefix) + r"(\[\d+\])?\.", name)
                for prefix in named):
            own_flat.update(flat_cells[name])
    for group in [group for group, _ in ENGINE_GROUPS] + [ENGINE_CONTROL]:
        rows.append((group, shares[group], None))

    total = module_figures(modules, top, memo)
    counted = sum(round(figures["lut"]) for _, figures, _ in rows)
    if abs(sum(figures["lut"] for _, figures, _ in rows) - total["lut"]) > 0.5:
        sys.exit(f"unit_utilization: engine parts sum to {counted} LUTs against {total['lut']}")

    print()
    print("| engine part, 104 slots | LUTs | FFs | RAMs | multipliers | share of the 6,000 estimate "
          "| four engines in the whole design, LUTs |")
    print("|---|---:|---:|---:|---:|---:|---:|")
    for label, figures, flat in rows:
        share = ENGINE_ESTIMATE * figures["lut"] / total["lut"]
        whole = f"{flat['lut']:,}" if flat is not None else ""
        print(f"| {label} | {round(figures['lut']):,} | {round(figures['ff']):,} | {figures['ram']} "
              f"| {figures['mult']} | {round(share):,} | {whole} |")
    print(f"| engine own logic, all groups above | | | | | | {own_flat['lut']:,} |")
    print(f"| engine | {total['lut']:,} | {total['ff']:,} | {total['ram']} | {total['mult']} "
          f"| {ENGINE_ESTIMATE:,} | {sum(flat['lut'] for _, _, flat in rows if flat is not None) + own_flat['lut']:,} |")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON of the flattened top level")
    parser.add_argument("--top", default="vio_top")
    parser.add_argument("--engine", help="Yosys JSON of tracking_engine synthesized with its hierarchy")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        design = json.load(handle)
    if arguments.top not in design.get("modules", {}):
        sys.exit(f"unit_utilization: no module {arguments.top} in {arguments.netlist}")
    cells = design["modules"][arguments.top]["cells"]

    used = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        kind = cell["type"]
        unit = classify(name)
        if kind in LUT_WEIGHT:
            used[unit]["lut"] += LUT_WEIGHT[kind]
        elif kind == "TRELLIS_FF":
            used[unit]["ff"] += 1
        elif kind == "DP16KD":
            used[unit]["ram"] += 1
        elif kind == "MULT18X18D":
            used[unit]["mult"] += 1
    if not used:
        sys.exit("unit_utilization: the netlist holds no mapped cells")

    print("| unit | copies | LUTs | estimate | FFs | RAMs | estimate | multipliers | estimate |")
    print("|---|---:|---:|---:|---:|---:|---:|---:|---:|")
    totals = collections.Counter()
    estimate_totals = collections.Counter()
    for unit, copies, luts, rams, mults, _ in UNITS + [(OTHER, 1, 0, 0, 0, [])]:
        figures = used[unit]
        print(f"| {unit} | {copies} | {figures['lut']:,} | {copies * luts:,} | {figures['ff']:,} "
              f"| {figures['ram']} | {copies * rams} | {figures['mult']} | {copies * mults} |")
        totals.update(figures)
        estimate_totals.update({"lut": copies * luts, "ram": copies * rams, "mult": copies * mults})
    print(f"| total | | {totals['lut']:,} | {estimate_totals['lut']:,} | {totals['ff']:,} "
          f"| {totals['ram']} | {estimate_totals['ram']} | {totals['mult']} | {estimate_totals['mult']} |")

    if arguments.engine:
        print_engine(arguments.engine, {name: cell_figures([cell]) for name, cell in cells.items()})


if __name__ == "__main__":
    main()
