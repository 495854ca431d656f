#!/usr/bin/env python3
"""Synthesize the FPGA memory and multiplier cells alone and check which ECP5 primitives they
map to."""
import argparse
import json
import pathlib
import subprocess
import sys

# module, parameters, primitive counts that must match exactly, primitives that must be absent
CASES = [
    ("vio_sram_dp", {"WORDS": 1024, "BITS": 16}, {"DP16KD": 1}, ["TRELLIS_DPR16X4"]),
    ("vio_sram_dp", {"WORDS": 2048, "BITS": 72}, {"DP16KD": 8}, ["TRELLIS_DPR16X4"]),
    ("vio_sram_dp", {"WORDS": 512, "BITS": 72}, {"DP16KD": 2}, ["TRELLIS_DPR16X4"]),
    ("vio_sram_dp", {"WORDS": 64, "BITS": 70}, {"DP16KD": 2}, ["TRELLIS_DPR16X4"]),
    # without the old-data rule nothing but block RAM is left
    ("vio_sram_dp", {"OLD_DATA": 0, "WORDS": 2048, "BITS": 80}, {"DP16KD": 9},
     ["TRELLIS_DPR16X4", "TRELLIS_FF", "LUT4", "CCU2C"]),
    ("vio_sram_dp", {"OLD_DATA": 0, "WORDS": 64, "BITS": 70}, {"DP16KD": 2},
     ["TRELLIS_DPR16X4", "TRELLIS_FF", "LUT4", "CCU2C"]),
    ("vio_sram_2clock", {"WORDS": 512, "BITS": 72}, {"DP16KD": 2}, ["TRELLIS_DPR16X4"]),
    ("vio_sram_2clock", {"WORDS": 1024, "BITS": 18}, {"DP16KD": 1}, ["TRELLIS_DPR16X4"]),
    ("vio_regfile", {"WORDS": 16, "BITS": 80}, {"TRELLIS_DPR16X4": 40}, ["DP16KD"]),
    ("vio_regfile", {"WORDS": 32, "BITS": 8}, {"TRELLIS_DPR16X4": 8}, ["DP16KD"]),
    ("vio_regfile", {"WORDS": 64, "BITS": 1}, {"TRELLIS_DPR16X4": 8}, ["DP16KD"]),
    # every register of the multiplier cell stays in its MULT18X18D
    ("vio_multiplier", {"A_BITS": 9, "B_BITS": 13}, {"MULT18X18D": 1},
     ["TRELLIS_FF", "LUT4", "CCU2C"]),
    ("vio_multiplier", {"A_BITS": 18, "B_BITS": 17, "A_SIGNED": 0, "PRODUCT_REGISTER": 0},
     {"MULT18X18D": 1}, ["TRELLIS_FF", "LUT4", "CCU2C"]),
]

# Primitives that a cell instantiates are read as black boxes from their models
PRIMITIVES = {"vio_multiplier": ["MULT18X18D"]}


def primitive_counts(module, parameters, build):
    name = module + "_" + "_".join(f"{key}{value}" for key, value in parameters.items())
    netlist = build / f"{name}.json"
    overrides = " ".join(f"-G {key}={value}" for key, value in parameters.items())
    models = " ".join(f"--blackboxed-module {primitive} flow/ecp5/{primitive}.sv"
                      for primitive in PRIMITIVES.get(module, []))
    script = (f"read_slang {models} rtl/fpga/{module}.sv --top {module} {overrides}; "
              f"synth_ecp5 -nowidelut -top {module} -json {netlist}")
    with open(build / f"{name}.log", "w") as log:
        subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT,
                       check=True)
    counts = {}
    for cell in json.loads(netlist.read_text())["modules"][module]["cells"].values():
        counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    return name, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    build = pathlib.Path(parser.parse_args().build)
    build.mkdir(parents=True, exist_ok=True)

    failures = 0
    for module, parameters, expected, absent in CASES:
        name, counts = primitive_counts(module, parameters, build)
        wrong = [f"{primitive} {counts.get(primitive, 0)} (expected {number})"
                 for primitive, number in expected.items() if counts.get(primitive, 0) != number]
        wrong += [f"{primitive} {counts[primitive]} (expected none)"
                  for primitive in absent if counts.get(primitive, 0)]
        summary = ", ".join(f"{primitive} {number}" for primitive, number in sorted(counts.items()))
        print(f"{name:40} {'ok' if not wrong else 'WRONG'}  {summary}")
        for line in wrong:
            print(f"    {line}")
        failures += bool(wrong)

    print(f"cell inference: {len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
