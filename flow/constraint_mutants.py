#!/usr/bin/env python3
"""Plant faults in copies of the LPF and check that nextpnr rejects each."""
import argparse
import pathlib
import re
import subprocess
import sys

DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7"]


def wrong_standard(text):
    """A 1.8 V camera pin declared as 3.3 V"""
    return text.replace('IOBUF PORT "camera0_exposure" IO_TYPE=LVCMOS18',
                        'IOBUF PORT "camera0_exposure" IO_TYPE=LVCMOS33', 1)


def missing_pin(text):
    """One LED without a LOCATE"""
    return re.sub(r'LOCATE COMP "led\[2\]" SITE "\w+";\n', "", text, count=1)


def swapped_banks(text):
    """A camera 1 pin and an SDRAM pin exchanged across 1.8 V and 3.3 V banks"""
    camera = re.search(r'LOCATE COMP "camera1_exposure" SITE "(\w+)";', text).group(1)
    sdram = re.search(r'LOCATE COMP "sdram_mask\[0\]" SITE "(\w+)";', text).group(1)
    text = text.replace(f'"camera1_exposure" SITE "{camera}"', '"camera1_exposure" SITE "SWAP"')
    text = text.replace(f'"sdram_mask[0]" SITE "{sdram}"', f'"sdram_mask[0]" SITE "{camera}"')
    return text.replace('"camera1_exposure" SITE "SWAP"', f'"camera1_exposure" SITE "{sdram}"')


def slow_sdram_clock(text):
    """The SDRAM clock pin at slow slew, the commands at fast"""
    return text.replace('IOBUF PORT "sdram_clock" IO_TYPE=LVCMOS33 SLEWRATE=FAST',
                        'IOBUF PORT "sdram_clock" IO_TYPE=LVCMOS33 SLEWRATE=SLOW', 1)


def slow_bridge_write(text):
    """The bridge WR# pin at slow slew"""
    return text.replace('IOBUF PORT "usb_write_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST',
                        'IOBUF PORT "usb_write_n" IO_TYPE=LVCMOS33 SLEWRATE=SLOW', 1)


def slow_pixel_clock(text):
    """Camera 1's pixel clock constrained below the specification's highest"""
    return text.replace('FREQUENCY PORT "camera1_pixel_clock" 36 MHZ;',
                        'FREQUENCY PORT "camera1_pixel_clock" 27 MHZ;', 1)


MUTANTS = [wrong_standard, missing_pin, swapped_banks, slow_sdram_clock, slow_bridge_write,
           slow_pixel_clock]

# nextpnr accepts these, so the pin plan check and the I/O budget must reject
# them. The pin plan does not hold clock frequencies.
BUDGET_MUTANTS = [slow_sdram_clock, slow_bridge_write, slow_pixel_clock]
PLAN_MUTANTS = [slow_sdram_clock, slow_bridge_write]

# The error each fault must produce, in nextpnr's words. Any other failure is not a catch.
EXPECTED = {
    wrong_standard: r"'camera0_exposure\$tr_io': incompatible IO voltages 1V8 and 3V3 on bank \d",
    missing_pin: r"IO 'led\[2\]' is unconstrained in LPF",
    swapped_banks: r"incompatible IO voltages (1V8 and 3V3|3V3 and 1V8) on bank \d",
}

# Packing alone sees a missing LOCATE but no bank voltage, so only that fault
# also goes to the whole design.
PACKING_MUTANTS = [missing_pin]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shell", required=True, help="pin shell netlist, placed for each fault")
    parser.add_argument("--design", required=True, help="whole design netlist, packed only")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--document", required=True, help="interface document with the I/O figures")
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    original = pathlib.Path(arguments.lpf).read_text()

    runs = []
    for mutant in MUTANTS:
        text = mutant(original)
        if text == original:
            print(f"{mutant.__name__}: constraint text not found")
            return 1
        lpf = build / f"{mutant.__name__}.lpf"
        lpf.write_text(text)

        name = f"{mutant.__name__}_shell"
        runs.append((mutant, "pin shell placed", name,
                     ["--json", arguments.shell, "--lpf", str(lpf), "--placer", "static",
                      "--no-route", "--textcfg", str(build / f"{name}.config"),
                      "--write", str(build / f"{name}.json")]))
        if mutant in PACKING_MUTANTS:
            name = f"{mutant.__name__}_design"
            runs.append((mutant, "whole design packed", name,
                         ["--json", arguments.design, "--lpf", str(lpf), "--pack-only"]))

    # nextpnr runs on one thread, so every run starts at once
    processes = [subprocess.Popen(["nextpnr-ecp5", *DEVICE, *options,
                                   "-l", str(build / f"{name}.log")],
                                  stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
                 for _, _, name, options in runs]

    caught = 0
    for (mutant, design, name, _), process in zip(runs, processes):
        returncode = process.wait(timeout=900)
        log = build / f"{name}.log"
        if mutant in BUDGET_MUTANTS:
            if returncode != 0:
                print(f"{mutant.__name__} ({mutant.__doc__}), {design}: nextpnr failed, see {log}")
                continue
            lpf = str(build / f"{mutant.__name__}.lpf")
            checks = [("io budget", ["flow/io_budget.py", "--document", arguments.document,
                                     "--placed", str(build / f"{name}.json"), "--lpf", lpf])]
            if mutant in PLAN_MUTANTS:
                checks.append(("pin plan", ["tools/pinplan.py", "--check-lpf", lpf]))
            verdicts = []
            for check, command in checks:
                result = subprocess.run([sys.executable, *command], capture_output=True, text=True)
                lines = [line for line in result.stdout.splitlines()
                         if "MISSED" in line or "SLEWRATE" in line or line.startswith("io budget: c")]
                verdicts.append((check, result.returncode != 0, lines[0] if lines else ""))
            if all(failed for _, failed, _ in verdicts):
                caught += 1
                found = "; ".join(f"{check}: {line}" for check, _, line in verdicts)
                print(f"{mutant.__name__} ({mutant.__doc__}), {design}: caught, {found}")
            else:
                missed = ", ".join(check for check, failed, _ in verdicts if not failed)
                print(f"{mutant.__name__} ({mutant.__doc__}), {design}: NOT caught by {missed}")
            continue
        errors = [line for line in open(log) if line.startswith("ERROR")] if log.exists() else []
        named = [line for line in errors if re.search(EXPECTED[mutant], line)]
        if returncode > 0 and named:
            caught += 1
            # nextpnr ends its last message with the error count, on the same line
            message = re.sub(r"\d+ warnings?, \d+ errors?$", "", named[0].strip())
            print(f"{mutant.__name__} ({mutant.__doc__}), {design}: caught, {message}")
        else:
            print(f"{mutant.__name__} ({mutant.__doc__}), {design}: NOT caught (exit {returncode}), "
                  f"see {log}")

    print(f"constraint mutants: {caught} of {len(runs)} caught")
    return 0 if caught == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
