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


MUTANTS = [wrong_standard, missing_pin, swapped_banks]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    original = pathlib.Path(arguments.lpf).read_text()

    caught = 0
    for mutant in MUTANTS:
        text = mutant(original)
        if text == original:
            print(f"{mutant.__name__}: constraint text not found")
            return 1
        lpf = build / f"{mutant.__name__}.lpf"
        lpf.write_text(text)
        command = ["nextpnr-ecp5", *DEVICE, "--json", arguments.netlist, "--lpf", str(lpf),
                   "--placer", "static", "--no-route",
                   "--textcfg", str(build / f"{mutant.__name__}.config"),
                   "-l", str(build / f"{mutant.__name__}.log")]
        result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        errors = [line for line in open(build / f"{mutant.__name__}.log")
                  if line.startswith("ERROR")]
        if result.returncode != 0 and errors:
            caught += 1
            print(f"{mutant.__name__} ({mutant.__doc__}): caught, {errors[0].strip()}")
        else:
            print(f"{mutant.__name__} ({mutant.__doc__}): NOT caught")

    print(f"constraint mutants: {caught} of {len(MUTANTS)} caught")
    return 0 if caught == len(MUTANTS) else 1


if __name__ == "__main__":
    sys.exit(main())
