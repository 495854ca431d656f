#!/usr/bin/env python3
"""I/O timing budgets recomputed from the interface document's figures and the placed pin shell."""
import argparse
import json
import re
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "tools"))
import pinplan  # noqa: E402

# Margin that every bridge and sensor check must keep beyond the figures
MARGIN = 1.0

# SDRAM 4, bridge 6, sensors 4
DOCUMENT_CHECKS = 14

# Bridge inputs, sampled on the falling usb edge in their I/O cells
BRIDGE_FLAGS = r"usb_(receive_full_n|transmit_empty_n)"
BRIDGE_DATA = r"usb_data\[\d+\]"


class BudgetError(Exception):
    pass


def document_figures(path):
    """Item and value of every row of the document's simple tables."""
    figures = {}
    inside = False
    for line in open(path).read().splitlines():
        if re.fullmatch(r"=+( +=+)+", line):
            inside = True
            continue
        if not line.strip():
            inside = False
            continue
        cells = re.split(r"\s{2,}", line.strip())
        if inside and len(cells) >= 2:
            figures.setdefault(cells[0], set()).add(cells[1])
    return figures


def numbers(figures, item, count):
    if item not in figures:
        raise BudgetError(f"no figure '{item}' in the interface document")
    if len(figures[item]) != 1:
        raise BudgetError(f"'{item}' has {len(figures[item])} values in the interface document")
    text = next(iter(figures[item]))
    values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
    if len(values) != count:
        raise BudgetError(f"'{item}': expected {count} numbers in '{text}'")
    return values


def pin_cells(path):
    """Slew, input clock polarity and input delay taps of every port, and the PLL."""
    try:
        modules = json.load(open(path))["modules"]
    except (OSError, KeyError, json.JSONDecodeError) as error:
        raise BudgetError(f"{path}: no netlist, {error}")
    plan = pinplan.assign(pinplan.load_pins(pinplan.DATABASE))
    port_at = {entry["pin"]: port for port, entry in plan.items()}
    pads, logic, plls = {}, {}, []
    for module in modules.values():
        for cell in module.get("cells", {}).values():
            attributes, parameters = cell.get("attributes", {}), cell.get("parameters", {})
            bel = attributes.get("NEXTPNR_BEL", "")
            if cell["type"] == "TRELLIS_IO":
                pads[bel] = (port_at.get(attributes.get("LOC")), attributes.get("SLEWRATE", "SLOW"))
            elif cell["type"] in ("IOLOGIC", "SIOLOGIC"):
                logic[re.sub(r"S?IOLOGIC", "PIO", bel)] = parameters
            elif cell["type"] == "EHXPLLL":
                plls.append(parameters)
    ports = {}
    for bel, (port, slew) in pads.items():
        parameters = logic.get(bel, {})
        registered = parameters.get("FF.INREGMODE") == "FF"
        ports[port] = {"slew": slew,
                       "capture": None if not registered else
                       "falling" if parameters.get("CLKIMUX") == "INV" else "rising",
                       "taps": int(parameters.get("DELAY.DEL_VALUE", "0"), 2)}
    if len(plls) != 1:
        raise BudgetError(f"{path}: {len(plls)} PLLs, expected 1")
    return ports, plls[0]


def lpf_frequencies(path):
    return {port: float(value) for port, value in
            re.findall(r'FREQUENCY PORT "([^"]+)" ([0-9.]+) MHZ;', open(path).read())}


def group(ports, pattern):
    found = {port: entry for port, entry in ports.items() if port and re.fullmatch(pattern, port)}
    if not found:
        raise BudgetError(f"no placed port matches {pattern}")
    return found


def slow_adder(entries, figures):
    """Extra clock-to-pad range when any pin of the group switches at slow slew."""
    if all(entry["slew"] == "FAST" for entry in entries.values()):
        return 0.0, 0.0
    return tuple(numbers(figures, "slow slew adds to the clock-to-pad delay (a)", 2))


def input_delay(entries, figures):
    taps = {entry["taps"] for entry in entries.values()}
    if len(taps) != 1:
        raise BudgetError(f"input delays differ within {sorted(entries)}")
    count = taps.pop()
    if count == 0:
        return 0.0, 0
    return count * numbers(figures, "input delay per DELAYG tap (a)", 1)[0], count


def capture_edge(entries):
    edges = {entry["capture"] for entry in entries.values()}
    if len(edges) != 1 or None in edges:
        raise BudgetError(f"{sorted(entries)}: not all registered in their I/O cells on one edge")
    return edges.pop()


def sdram_checks(ports, pll, figures):
    period = numbers(figures, "SDRAM clock period", 1)[0]
    access = numbers(figures, "tAC (CL 2)", 1)[0]
    output_hold = numbers(figures, "tOH", 1)[0]
    input_setup, input_hold = numbers(figures, "tIS, tIH", 2)
    pad = numbers(figures, "clock-to-pad from the internal sdram_clock edge at fast slew (a)", 2)
    register_setup, register_hold = numbers(
        figures, "input register setup and hold at the pad, PLL clock (a)", 2)
    trace = numbers(figures, "board trace of every SDRAM signal (a)", 2)

    # Phase of sdram_shift_clock after sdram_clock, in steps of an eighth of a VCO period
    divide = int(pll["CLKOS_DIV"], 2)
    steps = (int(pll["CLKOS2_CPHASE"], 2) - int(pll["CLKOS_CPHASE"], 2)) * 8 \
        + int(pll["CLKOS2_FPHASE"], 2) - int(pll["CLKOS_FPHASE"], 2)
    phase = steps * period / (8 * divide)

    clock = group(ports, r"sdram_clock")
    commands = group(ports, r"sdram_(?!clock$|data\[).*")
    clock_slow, command_slow = slow_adder(clock, figures), slow_adder(commands, figures)
    clock_early = phase + pad[0] + clock_slow[0] + trace[0]
    clock_late = phase + pad[1] + clock_slow[1] + trace[1]
    command_early = pad[0] + command_slow[0] + trace[0]
    command_late = pad[1] + command_slow[1] + trace[1]

    data = group(ports, r"sdram_data\[\d+\]")
    if capture_edge(data) != "rising":
        raise BudgetError("SDRAM DQ must be captured on the rising sdram_clock edge")
    delay, _ = input_delay(data, figures)
    capture = 3 * period
    return phase, [
        ("SDRAM command setup", clock_early - command_late - input_setup, 0.0),
        ("SDRAM command hold", period + command_early - clock_late - input_hold, 0.0),
        ("SDRAM read setup",
         capture - (clock_late + period + access + trace[1] + delay) - register_setup, 0.0),
        ("SDRAM read hold",
         clock_early + 2 * period + output_hold + trace[0] + delay - capture - register_hold, 0.0),
    ]


def bridge_checks(ports, figures):
    period = numbers(figures, "CLKOUT period", 1)[0]
    valid = numbers(figures, "FT232H CLKOUT to TXE#, RXF#, D valid (a)", 2)
    setup = numbers(figures, "FT232H setup of D, WR#, RD#, OE# before CLKOUT (a)", 1)[0]
    hold = numbers(figures, "FT232H hold after CLKOUT (a)", 1)[0]
    insertion = numbers(figures, "CLKOUT pin to I/O register clock (a)", 1)[0]
    pad = numbers(figures, "ECP5 output register clock to pad at fast slew (a)", 2)
    register_setup, register_hold = numbers(
        figures, "input register setup and hold at the pad, clock from a pin (a)", 2)
    trace = numbers(figures, "board trace each way (a)", 1)[0]
    clock = trace + insertion

    checks = []
    outputs = group(ports, r"usb_(read_n|write_n|output_enable_n|send_immediate_n|data\[\d+\])")
    slow = slow_adder(outputs, figures)
    checks.append(("bridge output setup",
                   period - (clock + pad[1] + slow[1] + trace) - setup, MARGIN))
    checks.append(("bridge output hold", clock + pad[0] + slow[0] + trace - hold, MARGIN))

    for name, pattern in (("RXF#, TXE#", BRIDGE_FLAGS), ("D", BRIDGE_DATA)):
        entries = group(ports, pattern)
        delay, _ = input_delay(entries, figures)
        edge = period if capture_edge(entries) == "rising" else period / 2
        arrives = valid[1] + trace + delay
        changes = period + valid[0] + trace + delay
        checks.append((f"bridge {name} setup ({capture_edge(entries)} edge)",
                       edge + clock - register_setup - arrives, MARGIN))
        checks.append((f"bridge {name} hold ({capture_edge(entries)} edge)",
                       changes - (edge + clock + register_hold), MARGIN))
    return checks


def sensor_checks(ports, frequencies, figures):
    highest = numbers(figures, "highest pixel clock", 1)[0]
    high_time = [share / 100 for share in numbers(figures, "PIXCLK high time (a)", 2)]
    change = numbers(figures, "sensor outputs change after the falling PIXCLK edge (a)", 2)
    skew = numbers(figures, "board skew of the sensor outputs against PIXCLK (a)", 2)
    insertion = numbers(figures, "PIXCLK pin to I/O register clock (a)", 1)[0]
    register_setup, register_hold = numbers(
        figures, "input register setup and hold at the pad, clock from a pin (a)", 2)

    checks = []
    period = 1000.0 / highest
    for camera in (0, 1):
        constrained = frequencies.get(f"camera{camera}_pixel_clock")
        if constrained is None or constrained < highest:
            raise BudgetError(f"camera {camera}: pixel clock constrained to {constrained} MHz, "
                              f"the specification allows {highest:g} MHz")
        entries = group(ports, rf"camera{camera}_(data\[\d+\]|line_valid|frame_valid)")
        delay, _ = input_delay(entries, figures)
        edge = capture_edge(entries)

        # A value is launched by the falling edge after the rising edge at 0 and
        # replaced by the next falling edge, one period later.
        arrives = high_time[1] * period + change[1] + skew[1] + delay
        if edge == "rising":
            checks.append((f"camera {camera} setup (rising edge)",
                           period + insertion - register_setup - arrives, MARGIN))
            changes = period + high_time[0] * period + change[0] + skew[0] + delay
            checks.append((f"camera {camera} hold (rising edge)",
                           changes - (period + insertion + register_hold), MARGIN))
        else:
            # Captured by the falling edge that launches the next value
            checks.append((f"camera {camera} setup (falling edge)",
                           period + high_time[0] * period + insertion - register_setup - arrives,
                           MARGIN))
            checks.append((f"camera {camera} hold (falling edge)",
                           change[0] + skew[0] + delay - (insertion + register_hold), MARGIN))
    return period, checks


def falling_inputs(path):
    """I/O cells whose input register samples on the falling edge, by cell name."""
    try:
        modules = json.load(open(path))["modules"]
    except (OSError, KeyError, json.JSONDecodeError) as error:
        raise BudgetError(f"{path}: no netlist, {error}")
    return {name for module in modules.values() for name, cell in module.get("cells", {}).items()
            if cell["type"] in ("IOLOGIC", "SIOLOGIC")
            and cell.get("parameters", {}).get("CLKIMUX") == "INV"
            and cell.get("parameters", {}).get("FF.INREGMODE") == "FF"}


def half_cycle_checks(routed, cells, frequencies):
    """nextpnr takes an I/O input register for a rising-edge one, so the path
    from a falling-edge register to its retiming register is checked here
    against half a period, less MARGIN for clock-to-output and setup."""
    try:
        nets = json.load(open(routed))["detailed_net_timings"]
    except (OSError, KeyError, json.JSONDecodeError) as error:
        raise BudgetError(f"{routed}: no detailed net timing, {error}")
    found, checks = set(), []
    for net in nets:
        if net["driver"] not in cells or net["port"] != "INFF":
            continue
        found.add(net["driver"])
        clock = re.sub(r"^\w+edge \$glbnet\$|\$TRELLIS_IO_IN$", "", net["event"])
        if clock not in frequencies:
            raise BudgetError(f"{net['driver']}: clock {clock} has no FREQUENCY constraint")
        half_period = 500.0 / frequencies[clock]
        delay = max(max(endpoint["delay"]) for endpoint in net["endpoints"])
        checks.append((f"{net['driver']} to its retiming register ({clock})",
                       half_period - delay, MARGIN))
    missing = cells - found
    if missing:
        raise BudgetError(f"{routed}: no routed net from {sorted(missing)[0]} "
                          f"and {len(missing) - 1} more falling-edge input registers")
    return checks


def falling_ports(path):
    """Ports of the placed shell sampled on the falling edge, which must be the bridge inputs."""
    ports, _ = pin_cells(path)
    falling = {port for port, entry in ports.items() if entry["capture"] == "falling"}
    bridge = set(group(ports, BRIDGE_FLAGS)) | set(group(ports, BRIDGE_DATA))
    if falling != bridge:
        raise BudgetError(f"{path}: {len(falling)} falling-edge input registers, expected the "
                          f"{len(bridge)} bridge inputs (missing {sorted(bridge - falling)}, "
                          f"extra {sorted(falling - bridge)})")
    return falling


def print_checks(checks, expected=None):
    if not checks or (expected is not None and len(checks) != expected):
        print(f"io budget: {len(checks)} checks, expected {expected or 'at least one'}")
        print("io budget: failed")
        return 1
    print("| check | slack (ns) | needed (ns) | result |")
    print("|---|---:|---:|---|")
    failures = 0
    for name, slack, needed in checks:
        passed = slack >= needed - 1e-9
        failures += not passed
        print(f"| {name} | {slack:.2f} | {needed:.1f} | {'met' if passed else 'MISSED'} |")
    print(f"io budget: {len(checks) - failures} of {len(checks)} checks met")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--document", help="interface document with the figures")
    parser.add_argument("--placed", required=True, help="placed pin shell written by nextpnr")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--routed", help="report of a routed design, whose falling-edge input "
                        "registers are checked instead")
    arguments = parser.parse_args()

    if arguments.routed:
        try:
            expected = len(falling_ports(arguments.placed))
            checks = half_cycle_checks(arguments.routed, falling_inputs(arguments.placed),
                                       lpf_frequencies(arguments.lpf))
        except BudgetError as error:
            print(f"io budget: {error}")
            print("io budget: failed")
            return 1
        return print_checks(checks, expected)

    if not arguments.document:
        parser.error("--document is needed unless --routed is given")
    try:
        figures = document_figures(arguments.document)
        ports, pll = pin_cells(arguments.placed)
        frequencies = lpf_frequencies(arguments.lpf)
        phase, checks = sdram_checks(ports, pll, figures)
        checks += bridge_checks(ports, figures)
        pixel_period, sensor = sensor_checks(ports, frequencies, figures)
        checks += sensor
    except BudgetError as error:
        print(f"io budget: {error}")
        print("io budget: failed")
        return 1

    print(f"SDRAM clock phase {phase:.3f} ns, pixel clock period {pixel_period:.2f} ns")
    return print_checks(checks, DOCUMENT_CHECKS)


if __name__ == "__main__":
    sys.exit(main())
