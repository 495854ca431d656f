#!/usr/bin/env python3
"""Plant faults in copies of the asynchronous FIFO and check that the cell test fails on each."""
import argparse
import pathlib
import subprocess
import sys

SOURCE = pathlib.Path("rtl/core/vio_async_fifo.sv")
CELLS = ["rtl/asic/vio_sram_2clock.sv", "rtl/asic/vio_sync_cell.sv", "rtl/asic/vio_reset_sync.sv"]
TEST = "tb/cells/async_fifo_test.cpp"

# name, original text, faulty text
MUTANTS = [
    ("read side keeps its own reset",
     "    .clock       (read_clock),\n    .reset_in_n  (joint_reset_n),",
     "    .clock       (read_clock),\n    .reset_in_n  (read_reset_n),"),
    ("write side keeps its own reset",
     "    .clock       (write_clock),\n    .reset_in_n  (joint_reset_n),",
     "    .clock       (write_clock),\n    .reset_in_n  (write_reset_n),"),
    ("write side ignores the read side reset",
     "assign write_ready = read_side_running & ~full;",
     "assign write_ready = ~full;"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)
    original = SOURCE.read_text()

    caught = 0
    for index, (name, before, after) in enumerate(MUTANTS):
        if original.count(before) != 1:
            print(f"mutant {index} ({name}): text not found exactly once in {SOURCE}")
            return 1
        directory = build / f"mutant_{index}"
        directory.mkdir(parents=True, exist_ok=True)
        mutant = directory / "vio_async_fifo.sv"
        mutant.write_text(original.replace(before, after))

        command = ["verilator", "--cc", "--exe", "--build", "-O2", "-Wno-lint", "-Wno-style",
                   "-GBITS=32", "-GDEPTH_LOG2=4", "--top-module", "vio_async_fifo",
                   "-CFLAGS", "-std=c++17 -O2", "-MAKEFLAGS", "-s",
                   "--Mdir", str(directory / "obj"), str(mutant), *CELLS, TEST]
        with open(directory / "build.log", "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                print(f"mutant {index} ({name}): does not build, see {directory / 'build.log'}")
                return 1

        with open(directory / "run.log", "w") as log:
            result = subprocess.run([str(directory / "obj" / "Vvio_async_fifo")],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=600)
        if result.returncode != 0:
            caught += 1
            print(f"mutant {index} ({name}): caught")
        else:
            print(f"mutant {index} ({name}): NOT caught")

    print(f"cell mutants: {caught} of {len(MUTANTS)} caught")
    return 0 if caught == len(MUTANTS) else 1


if __name__ == "__main__":
    sys.exit(main())
