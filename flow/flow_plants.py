#!/usr/bin/env python3
"""Planted routed reports that the routed checks of make pnr must reject."""
import argparse
import copy
import json
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import crossings  # noqa: E402
import io_budget  # noqa: E402
import report  # noqa: E402

SPECIFICATION = "doc/specification.rst"
LPF = "flow/vio.lpf"

# Net of each clock as nextpnr names it, and a routed Fmax above its constraint
CLOCK_NETS = {
    "core_clock": ("$glbnet$core_clock", 56.33),
    "sdram_clock_internal": ("$glbnet$sdram_clock_internal", 119.66),
    "usb_clock": ("$glbnet$usb_clock$TRELLIS_IO_IN", 151.10),
    "camera0_pixel_clock": ("$glbnet$camera0_pixel_clock$TRELLIS_IO_IN", 183.12),
    "camera1_pixel_clock": ("$glbnet$camera1_pixel_clock$TRELLIS_IO_IN", 165.78),
}


def endpoint(cell, port, clock, delay):
    return {"cell": cell, "port": port, "event": f"posedge {CLOCK_NETS[clock][0]}",
            "delay": [delay * 0.9, delay]}


def net(name, driver, port, clock, endpoints):
    return {"net": name, "sources": [], "driver": driver, "port": port,
            "event": f"posedge {CLOCK_NETS[clock][0]}", "endpoints": endpoints}


def clean_report(placed):
    """A routed report that meets every clock and has every listed crossing."""
    specification = report.specification_clocks(SPECIFICATION)
    fmax = {}
    for clock, (name, achieved) in CLOCK_NETS.items():
        wanted = specification[report.NET_NAMES.get(clock, clock)]
        # nextpnr rounds a period to whole picoseconds
        fmax[name] = {"achieved": achieved, "constraint": 1e6 / round(1e6 / wanted)}

    paths = []
    for clock, (name, _) in CLOCK_NETS.items():
        launch = {"cell": f"{clock}_launch", "port": "Q", "loc": [10, 10]}
        capture = {"cell": f"{clock}_capture", "port": "DI", "loc": [12, 10]}
        paths.append({"from": f"posedge {name}", "to": f"posedge {name}", "path": [
            {"type": "clk-to-q", "delay": 0.52, "from": launch, "to": launch},
            {"type": "routing", "delay": 3.1, "net": f"{clock}_net", "sources": [],
             "from": launch, "to": capture},
            {"type": "setup", "delay": 0.1, "from": capture, "to": capture}]})

    nets = []
    synchronizers, resets, _ = crossings.expand(crossings.read_list(SPECIFICATION))
    for instance, entry in sorted(synchronizers.items()):
        if entry["source"] in ("pin", entry["destination"]):
            continue
        for bit in range(entry["bits"]):
            suffix = f"_{bit}" if bit else ""
            nets.append(net(f"{instance}.d[{bit}]", f"{instance}.source_TRELLIS_FF_Q{suffix}", "Q",
                            entry["source"], [endpoint(f"{instance}.first_TRELLIS_FF_Q{suffix}",
                                                       "M", entry["destination"], 1.2)]))
    for instance, entry in sorted(resets.items()):
        source = entry["row"]["from"]
        if source in ("pin", entry["destination"]):
            continue
        nets.append(net(f"{instance}.reset_in_n", f"{instance}.request_TRELLIS_FF_Q", "Q", source,
                        [endpoint(f"{instance}.stage_TRELLIS_FF_Q", "LSR", entry["destination"], 2.0)]))

    for cell in sorted(io_budget.falling_inputs(placed)):
        nets.append(net(f"{cell}.sampled", cell, "INFF", "usb_clock",
                        [endpoint(f"{cell}.retime_TRELLIS_FF_Q", "M", "usb_clock", 1.4)]))

    utilization = {resource: {"used": 1, "available": 2} for resource in report.RESOURCES}
    return {"utilization": utilization, "fmax": fmax, "critical_paths": paths,
            "detailed_net_timings": nets}


# Plants: name, what it stands for, edit, check that must reject it, its words

def pll_divider(routed, placed):
    routed["fmax"]["$glbnet$core_clock"]["constraint"] = 40.0
    return routed, placed


def default_constraint(routed, placed):
    routed["fmax"]["$glbnet$camera1_pixel_clock$TRELLIS_IO_IN"]["constraint"] = 12.0
    return routed, placed


def missing_clock(routed, placed):
    del routed["fmax"]["$glbnet$usb_clock$TRELLIS_IO_IN"]
    return routed, placed


def no_crossing_nets(routed, placed):
    routed["detailed_net_timings"] = [entry for entry in routed["detailed_net_timings"]
                                      if entry["port"] == "INFF"]
    return routed, placed


def drop_endpoints(routed, prefix, count=None):
    """Removes the routed endpoints at cells named prefix..., all of them or the first count."""
    for entry in routed["detailed_net_timings"]:
        kept = []
        for sink in entry["endpoints"]:
            if sink["cell"].startswith(prefix) and (count is None or count > 0):
                count = None if count is None else count - 1
                continue
            kept.append(sink)
        entry["endpoints"] = kept
    routed["detailed_net_timings"] = [entry for entry in routed["detailed_net_timings"]
                                      if entry["endpoints"]]
    return routed


def absent_synchronizer(routed, placed):
    return drop_endpoints(routed, "pyramid.initialized_sync.first"), placed


def pointer_bit_missing(routed, placed):
    return drop_endpoints(routed, "pyramid.command_fifo.write_pointer_sync.first", 1), placed


def rising_bridge_inputs(routed, placed):
    for module in placed["modules"].values():
        for cell in module.get("cells", {}).values():
            if cell.get("parameters", {}).get("CLKIMUX") == "INV":
                cell["parameters"]["CLKIMUX"] = "CLK"
    routed["detailed_net_timings"] = [entry for entry in routed["detailed_net_timings"]
                                      if entry["port"] != "INFF"]
    return routed, placed


def bridge_net_missing(routed, placed):
    nets = routed["detailed_net_timings"]
    first = next(index for index, entry in enumerate(nets)
                 if entry["port"] == "INFF" and entry["driver"].startswith("usb_data_pads."))
    del nets[first]
    return routed, placed


PLANTS = [
    (pll_divider, "core PLL output divider 15 instead of 12, core constrained at 40 MHz", "report",
     r"clock core_clock is constrained at 40\.00 MHz, the specification's is 50 MHz"),
    (default_constraint, "camera 1 pixel clock left at nextpnr's 12 MHz default", "report",
     r"clock camera1_pixel_clock is constrained at 12\.00 MHz, the specification's is 36 MHz"),
    (missing_clock, "usb clock absent from the report", "report",
     r"no timing for clock usb_clock"),
    (no_crossing_nets, "no routed crossing net", "crossings",
     r"no routed crossing net"),
    (absent_synchronizer, "a listed synchronizer without its routed net", "crossings",
     r"listed synchronizer pyramid\.initialized_sync has no routed crossing net"),
    (pointer_bit_missing, "one bit of a Gray pointer without its routed net", "crossings",
     r"listed synchronizer pyramid\.command_fifo\.write_pointer_sync has 5 routed crossing bits, "
     r"the specification's list has 6"),
    (rising_bridge_inputs, "bridge inputs sampled on the rising edge, no check left", "io budget",
     r"0 falling-edge input registers, expected the 10 bridge inputs"),
    (bridge_net_missing, "one falling-edge bridge input without its routed net", "io budget",
     r"no routed net from .* and 0 more falling-edge input registers"),
]


def checks(routed, placed, netlist):
    commands = {
        "report": ["flow/report.py", routed, "--specification", SPECIFICATION]
        + [f"--clock={clock}" for clock in CLOCK_NETS],
        "crossings": ["flow/crossings.py", "--report", routed],
        "io budget": ["flow/io_budget.py", "--routed", routed, "--placed", placed, "--lpf", LPF],
    }
    if netlist:
        commands["crossings"] += ["--netlist", netlist]
    return commands


def run(command):
    result = subprocess.run([sys.executable, *command], capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def seed_plants(build, clean):
    """The seed table must count seeds that meet every clock, and fail below two."""
    folders = []
    for seed, edit in ((1, None), (2, "slow"), (3, "absent"), (4, None)):
        folder = build / f"seeds/seed{seed}"
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "report.json").unlink(missing_ok=True)
        routed = copy.deepcopy(clean)
        if edit == "slow":
            routed["fmax"]["$glbnet$core_clock"]["achieved"] = 48.9
        if edit != "absent":
            (folder / "report.json").write_text(json.dumps(routed))
        folders.append(str(folder))
    table = ["flow/seed_table.py", "--specification", SPECIFICATION, "--need", "2"] \
        + [f"--clock={clock}" for clock in CLOCK_NETS]
    outcomes = [("seeds 1 to 4, two meet every clock", table + ["--committed", "1"] + folders, 0,
                 r"seeds: 2 of 4 meet every clock \(1, 4\)"),
                ("seeds 1 to 3, one meets every clock", table + folders[:3], 1,
                 r"seeds: 1 of 3 meet every clock \(1\)"),
                ("committed seed 2 too slow", table + ["--committed", "2"] + folders, 1,
                 r"the committed seed 2 does not meet every clock")]
    log = build / "unrouted.log"
    log.write_text("Info: Max frequency for clock '$glbnet$core_clock': 47.47 MHz (FAIL at 50.00 MHz)\n"
                   "Info: Routing..\n")
    outcomes.append(("log of a run that did not route", ["flow/seed_table.py", "--critical-paths",
                                                         str(log)], 1, r"no critical path report"))
    failures = 0
    for name, command, wanted, words in outcomes:
        code, output = run(command)
        found = re.search(words, output)
        verdict = "as expected" if code == wanted and found else "NOT as expected"
        failures += verdict != "as expected"
        print(f"seed table, {name}: exit {code}, {verdict}"
              + (f", {found.group(0)}" if found else ""))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="placed pin shell written by nextpnr")
    parser.add_argument("--netlist", help="flattened netlist of the crossing check")
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    placed = json.load(open(arguments.placed))
    clean = clean_report(arguments.placed)
    (build / "clean.json").write_text(json.dumps(clean, indent=1))

    failures = 0
    for check, command in checks(str(build / "clean.json"), arguments.placed,
                                 arguments.netlist).items():
        code, output = run(command)
        (build / f"clean_{check.replace(' ', '_')}.log").write_text(output)
        if code != 0:
            failures += 1
            print(f"clean report: {check} fails, see {build}")
        else:
            print(f"clean report: {check} passes, {output.strip().splitlines()[-1]}")

    caught = 0
    for plant, meaning, check, words in PLANTS:
        routed, shell = plant(copy.deepcopy(clean), copy.deepcopy(placed))
        routed_path = build / f"{plant.__name__}.json"
        routed_path.write_text(json.dumps(routed))
        shell_path = arguments.placed
        if shell != placed:
            shell_path = str(build / f"{plant.__name__}_placed.json")
            pathlib.Path(shell_path).write_text(json.dumps(shell))
        code, output = run(checks(str(routed_path), shell_path, None)[check])
        (build / f"{plant.__name__}.log").write_text(output)
        found = re.search(words, output)
        if code == 1 and found:
            caught += 1
            print(f"{plant.__name__} ({meaning}): caught by {check}, {found.group(0)}")
        else:
            print(f"{plant.__name__} ({meaning}): NOT caught by {check} (exit {code}), "
                  f"see {build / (plant.__name__ + '.log')}")

    failures += seed_plants(build, clean)
    print(f"flow plants: {caught} of {len(PLANTS)} caught")
    return 0 if caught == len(PLANTS) and not failures else 1


if __name__ == "__main__":
    sys.exit(main())
