#!/usr/bin/env python3
"""Plant unsafe crossings in copies of the RTL and check that the crossing check names each."""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

# name, file, original text, faulty text, problem the check must report
MUTANTS = [
    ("binary pointer synchronized",
     "rtl/core/vio_async_fifo.sv",
     "    .reset_n (read_side_reset_n),\n    .d       (write_gray),",
     "    .reset_n (read_side_reset_n),\n    .d       (write_binary),",
     r"synchronizer core\.host\.receive_fifo\.write_pointer_sync samples "
     r"core\.host\.receive_fifo\.write_binary, not the Gray-coded"),
    ("core flop reset by the usb reset",
     "rtl/core/host_interface.sv",
     "    .clock           (clock),\n    .reset_n         (reset_n),\n"
     "    .bridge_in_reset (bridge_in_reset),",
     "    .clock           (clock),\n    .reset_n         (usb_reset_n),\n"
     "    .bridge_in_reset (bridge_in_reset),",
     r"core\.host\.decoder\.\S+ \(core_clock\) is reset from \S+ \(usb_clock\), "
     r"not through a reset synchronizer"),
    ("bridge state without its synchronizer",
     "rtl/core/host_interface.sv",
     "  assign bridge_in_reset = ~usb_running;",
     "  assign bridge_in_reset = ~usb_out_of_reset;",
     r"core\.host\.\S+ \(core_clock\) takes core\.host\.usb_out_of_reset \(usb_clock\) "
     r"without a synchronizer"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--search", required=True, help="read_slang options of the FPGA hierarchy")
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)
    if build.exists():
        shutil.rmtree(build)

    # One copy of the RTL and one netlist per fault, synthesized side by side
    processes = []
    for index, (name, path, before, after, _) in enumerate(MUTANTS):
        original = pathlib.Path(path).read_text()
        if original.count(before) != 1:
            print(f"{name}: text not found exactly once in {path}")
            return 1
        directory = build / f"mutant_{index}"
        for folder in ("rtl", "flow/ecp5"):
            shutil.copytree(folder, directory / folder)
        (directory / path).write_text(original.replace(before, after))
        script = (f"read_slang {arguments.search} --top vio_top rtl/core/vio_pkg.sv "
                  "rtl/fpga/vio_top.sv; hierarchy -top vio_top; proc; flatten; opt_clean; "
                  "write_json vio_top.json")
        processes.append(subprocess.Popen(["yosys", "-q", "-l", "yosys.log", "-p", script],
                                          cwd=directory, stdout=subprocess.DEVNULL,
                                          stderr=subprocess.STDOUT))

    caught = 0
    for index, ((name, _, _, _, expected), process) in enumerate(zip(MUTANTS, processes)):
        directory = build / f"mutant_{index}"
        if process.wait(timeout=600) != 0:
            print(f"{name}: BROKEN, does not synthesize, see {directory / 'yosys.log'}")
            continue
        result = subprocess.run([sys.executable, "flow/crossings.py",
                                 "--netlist", str(directory / "vio_top.json")],
                                capture_output=True, text=True, timeout=600)
        (directory / "crossings.log").write_text(result.stdout + result.stderr)
        match = re.search(expected, result.stdout)
        if result.returncode == 1 and match:
            caught += 1
            print(f"{name}: caught, {match.group(0)}")
        else:
            print(f"{name}: NOT caught (exit {result.returncode}), see {directory / 'crossings.log'}")

    print(f"crossing mutants: {caught} of {len(MUTANTS)} caught")
    return 0 if caught == len(MUTANTS) else 1


if __name__ == "__main__":
    sys.exit(main())
