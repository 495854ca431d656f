#!/usr/bin/env python3
"""Per-unit resource use of the synthesized top level against the requirements' estimates."""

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


def classify(name):
    for unit, _, _, _, _, patterns in UNITS:
        if any(re.match(pattern, name) for pattern in patterns):
            return unit
    return OTHER


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON of the flattened top level")
    parser.add_argument("--top", default="vio_top")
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


if __name__ == "__main__":
    main()
