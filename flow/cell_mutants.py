#!/usr/bin/env python3
"""Plant faults in copies of the wrapper cells and check that their cell test fails on each."""
import argparse
import pathlib
import subprocess
import sys

# Each group: the source that takes the faults, the other sources, the testbench, the top
# module, its parameters, and the faults as name, original text and faulty text.
GROUPS = [
    {
        "source": "rtl/core/vio_async_fifo.sv",
        "others": ["rtl/asic/vio_sram_2clock.sv", "rtl/asic/vio_sync_cell.sv",
                   "rtl/asic/vio_reset_sync.sv"],
        "test": "tb/cells/async_fifo_test.cpp",
        "top": "vio_async_fifo",
        "parameters": ["-GBITS=32", "-GDEPTH_LOG2=4"],
        "mutants": [
            ("read side keeps its own reset",
             "    .clock       (read_clock),\n    .reset_in_n  (joint_reset_n),",
             "    .clock       (read_clock),\n    .reset_in_n  (read_reset_n),"),
            ("write side keeps its own reset",
             "    .clock       (write_clock),\n    .reset_in_n  (joint_reset_n),",
             "    .clock       (write_clock),\n    .reset_in_n  (write_reset_n),"),
            ("write side ignores the read side reset",
             "assign write_ready = read_side_running & ~full;",
             "assign write_ready = ~full;"),
        ],
    },
    {
        "source": "rtl/fpga/vio_multiplier.sv",
        "others": ["flow/ecp5/MULT18X18D.sv", "tb/cells/multiplier_cells.sv"],
        "test": "tb/cells/multiplier_test.cpp",
        "top": "multiplier_cells",
        "parameters": [],
        "mutants": [
            ("operand A always unsigned",
             "    .SIGNEDA (A_SIGNED),",
             "    .SIGNEDA (1'b0),"),
            ("operand B widened by a zero",
             "  assign b_port = 18'($signed({B_SIGNED & b[B_BITS-1], b}));",
             "  assign b_port = 18'($signed({1'b0, b}));"),
            ("product register on the operand A enable",
             "    .CE2     (product_enable),",
             "    .CE2     (a_enable),"),
            ("product register in the pipeline stage, one cycle late",
             '    .REG_PIPELINE_CLK ("NONE"),',
             '    .REG_PIPELINE_CLK (PRODUCT_REGISTER ? "CLK0" : "NONE"),'),
        ],
    },
]


def run_group(group, build):
    source = pathlib.Path(group["source"])
    original = source.read_text()
    caught = 0
    for index, (name, before, after) in enumerate(group["mutants"]):
        label = f"{source.stem} mutant {index} ({name})"
        if original.count(before) != 1:
            print(f"{label}: text not found exactly once in {source}")
            return None
        directory = build / f"{source.stem}_{index}"
        directory.mkdir(parents=True, exist_ok=True)
        mutant = directory / source.name
        mutant.write_text(original.replace(before, after))

        command = ["verilator", "--cc", "--exe", "--build", "-O2", "-Wno-lint", "-Wno-style",
                   *group["parameters"], "--top-module", group["top"],
                   "-CFLAGS", "-std=c++17 -O2", "-MAKEFLAGS", "-s",
                   "--Mdir", str(directory / "obj"), str(mutant), *group["others"], group["test"]]
        with open(directory / "build.log", "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                print(f"{label}: does not build, see {directory / 'build.log'}")
                return None

        with open(directory / "run.log", "w") as log:
            result = subprocess.run([str(directory / "obj" / f"V{group['top']}")],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=600)
        if result.returncode != 0:
            caught += 1
            print(f"{label}: caught")
        else:
            print(f"{label}: NOT caught")
    return caught


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)

    total = sum(len(group["mutants"]) for group in GROUPS)
    caught = 0
    for group in GROUPS:
        result = run_group(group, build)
        if result is None:
            return 1
        caught += result

    print(f"cell mutants: {caught} of {total} caught")
    return 0 if caught == total else 1


if __name__ == "__main__":
    sys.exit(main())
