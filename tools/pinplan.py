#!/usr/bin/env python3
"""Pin plan of the LFE5U-85F CABGA554 prototype: writes flow/vio.lpf and the pin table."""
import argparse
import json
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

BANK_STANDARD = {2: "LVCMOS33", 3: "LVCMOS33", 4: "LVCMOS33", 6: "LVCMOS18", 7: "LVCMOS18"}

# Clock inputs sit on the dedicated clock pins named by the architecture
FIXED = {
    "reference_clock": "W25",
    "usb_clock": "N21",
    "camera0_pixel_clock": "N6",
    "camera1_pixel_clock": "H2",
}

# Left free: voltage references, the complement of each used clock pin and the
# PLL inputs we do not use.
RESERVED_FUNCTIONS = re.compile(r"VREF|GPLL")
RESERVED_PINS = {"W24", "N22", "N5", "H1"}

CLOCKS_MHZ = {
    "reference_clock": 25,
    "usb_clock": 60,
    "camera0_pixel_clock": 36,
    "camera1_pixel_clock": 36,
}


def bus(name, width):
    return [f"{name}[{index}]" for index in range(width)]


def camera(number):
    prefix = f"camera{number}_"
    return ([(prefix + "pixel_clock", "input")]
            + [(port, "input") for port in bus(prefix + "data", 10)]
            + [(prefix + "line_valid", "input"), (prefix + "frame_valid", "input"),
               (prefix + "exposure", "output"), (prefix + "standby", "output"),
               (prefix + "reset_bar", "output"), (prefix + "serial_clock", "inout"),
               (prefix + "serial_data", "inout")])


# Ports per bank, in the order they take the bank's pins
BANKS = {
    7: camera(0),
    6: camera(1),
    3: ([("reference_clock", "input"), ("sdram_clock", "output"),
         ("sdram_clock_enable", "output"), ("sdram_chip_select_n", "output"),
         ("sdram_row_strobe_n", "output"), ("sdram_column_strobe_n", "output"),
         ("sdram_write_enable_n", "output")]
        + [(port, "output") for port in bus("sdram_bank", 2)]
        + [(port, "output") for port in bus("sdram_address", 13)]
        + [(port, "output") for port in bus("sdram_mask", 2)]
        + [(port, "inout") for port in bus("sdram_data", 16)]),
    2: ([("usb_clock", "input")]
        + [(port, "inout") for port in bus("usb_data", 8)]
        + [("usb_receive_full_n", "input"), ("usb_transmit_empty_n", "input"),
           ("usb_read_n", "output"), ("usb_write_n", "output"),
           ("usb_output_enable_n", "output"), ("usb_send_immediate_n", "output")]),
    4: ([("imu_serial_clock", "output"), ("imu_serial_out", "output"),
         ("imu_serial_in", "input"), ("imu_chip_select_n", "output"),
         ("imu_interrupt", "input"), ("reset_button_n", "input")]
        + [(port, "output") for port in bus("led", 4)]),
}

SIDE = {7: "left", 6: "left", 3: "right", 2: "right", 4: "bottom"}

# Extra IOBUF settings: open drain with pull-ups. Every driven pin of the SDRAM
# and the bridge switches at fast slew, the SDRAM clock included, because both
# interface budgets take one clock-to-pad figure for all of their outputs.
PULL_UP = re.compile(r"^camera\d_serial_(clock|data)$|^reset_button_n$")
FAST = re.compile(r"^(sdram|usb)_")


def load_pins(path):
    database = json.load(open(path))
    metadata = {(entry["row"], entry["col"], entry["pio"]): entry
                for entry in database["pio_metadata"]}
    pins = {}
    for name, location in database["packages"][PACKAGE].items():
        entry = metadata[(location["row"], location["col"], location["pio"])]
        pins[name] = {"bank": entry["bank"], "row": location["row"], "col": location["col"],
                      "pio": location["pio"], "function": entry.get("function", "")}
    return pins


def side_of(pin):
    if pin["col"] == 0:
        return "left"
    if pin["row"] == 0:
        return "top"
    if pin["row"] >= 95:
        return "bottom"
    return "right"


def assign(pins):
    plan = {}
    for bank, ports in BANKS.items():
        anchors = [pins[FIXED[port]] for port, _ in ports if port in FIXED]
        anchor_row = anchors[0]["row"] if anchors else 0
        anchor_col = anchors[0]["col"] if anchors else 0
        free = [name for name, pin in pins.items()
                if pin["bank"] == bank and name not in FIXED.values()
                and name not in RESERVED_PINS
                and not RESERVED_FUNCTIONS.search(pin["function"])]
        free.sort(key=lambda name: (abs(pins[name]["row"] - anchor_row)
                                    + abs(pins[name]["col"] - anchor_col),
                                    pins[name]["row"], pins[name]["col"], pins[name]["pio"]))
        needed = [port for port, _ in ports if port not in FIXED]
        if len(needed) > len(free):
            sys.exit(f"bank {bank}: {len(needed)} ports for {len(free)} usable pins")
        for port, direction in ports:
            name = FIXED[port] if port in FIXED else free.pop(0)
            pin = pins[name]
            if pin["bank"] != bank or side_of(pin) != SIDE[bank]:
                sys.exit(f"{port}: pin {name} is in bank {pin['bank']} on the {side_of(pin)}")
            slew = "-" if direction == "input" else "FAST" if FAST.search(port) else "SLOW"
            plan[port] = {"pin": name, "bank": bank, "direction": direction,
                          "standard": BANK_STANDARD[bank], "slew": slew,
                          "pull_up": bool(PULL_UP.search(port)), "function": pin["function"]}
    return plan


def write_lpf(plan, path):
    lines = ["# Generated by tools/pinplan.py from the Trellis I/O database, do not edit",
             "BLOCK RESETPATHS;", ""]

    lines.append("# Clocks")
    for port, frequency in CLOCKS_MHZ.items():
        lines.append(f'FREQUENCY PORT "{port}" {frequency} MHZ;')

    for bank in BANKS:
        lines += ["", f"# Bank {bank}, {BANK_STANDARD[bank]}"]
        for port, entry in plan.items():
            if entry["bank"] != bank:
                continue
            settings = [f"IO_TYPE={entry['standard']}"]
            if entry["pull_up"]:
                settings.append("PULLMODE=UP")
            if entry["slew"] != "-":
                settings.append(f"SLEWRATE={entry['slew']}")
            lines.append(f'LOCATE COMP "{port}" SITE "{entry["pin"]}";')
            lines.append(f'IOBUF PORT "{port}" {" ".join(settings)};')
    open(path, "w").write("\n".join(lines) + "\n")


TABLE_COLUMNS = [("port", 21), ("pin", 4), ("bank", 4), ("standard", 8), ("direction", 9),
                 ("slew", 4)]


def table_lines(plan):
    rule = "  ".join("=" * width for _, width in TABLE_COLUMNS)
    def row(values):
        return "  ".join(f"{value:<{width}}" for value, (_, width) in zip(values, TABLE_COLUMNS)).rstrip()
    lines = [rule, row([name for name, _ in TABLE_COLUMNS]), rule]
    for port, entry in plan.items():
        lines.append(row([port, entry["pin"], str(entry["bank"]), entry["standard"],
                          entry["direction"], entry["slew"]]))
    return lines + [rule]


def write_table(plan, path):
    open(path, "w").write("\n".join(table_lines(plan)) + "\n")


VCCIO = {"LVCMOS33": "3.3 V", "LVCMOS18": "1.8 V"}


def board_table(plan, pins):
    """Bank and pin tables of the board hand-off, as reStructuredText."""
    def table(header, rows):
        widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        def line(values):
            return "  ".join(f"{str(value):<{width}}" for value, width in zip(values, widths)).rstrip()
        return [rule, line(header), rule] + [line(row) for row in rows] + [rule]

    banks = []
    for bank in sorted(set(pin["bank"] for pin in pins.values())):
        used = [port for port, entry in plan.items() if entry["bank"] == bank]
        total = sum(1 for pin in pins.values() if pin["bank"] == bank)
        standard = BANK_STANDARD.get(bank)
        banks.append((bank, VCCIO[standard] if standard else "free", SIDE.get(bank, "-"),
                      f"{len(used)} of {total}"))
    rows = []
    for port, entry in sorted(plan.items(), key=lambda item: (item[1]["bank"], item[1]["pin"])):
        rows.append((entry["pin"], entry["bank"], port, entry["direction"], entry["standard"],
                     entry["slew"], "up" if entry["pull_up"] else "-", entry["function"] or "-"))
    lines = [".. Generated by tools/pinplan.py from the pin plan and the Trellis I/O database, do not edit",
             ""]
    lines += table(("bank", "VCCIO", "side", "pins used"), banks)
    lines += [""]
    lines += table(("ball", "bank", "port", "direction", "standard", "slew", "pull", "pin function"), rows)
    return "\n".join(lines) + "\n"


def check_document(plan, path):
    """The pin table of the interface document against the plan."""
    expected = table_lines(plan)
    lines = [line.rstrip() for line in open(path).read().splitlines()]
    header = expected[1]
    starts = [index for index, line in enumerate(lines) if line == header]
    if len(starts) != 1:
        return [f"{path}: {len(starts)} pin tables with the header '{header}', expected 1"]
    found = lines[starts[0] - 1:starts[0] - 1 + len(expected)]
    problems = []
    for have, want in zip(found, expected):
        if have != want:
            problems.append(f"{path}: '{have}' where the plan gives '{want}'")
    if len(found) < len(expected):
        problems.append(f"{path}: pin table ends early")
    return problems


def lpf_settings(path):
    """Site and IOBUF settings of every port in an LPF."""
    ports = {}
    for line in open(path).read().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "(\w+)";', line)
        if match:
            ports.setdefault(match.group(1), {})["SITE"] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?:\s+\w+=\w+)*)\s*;', line)
        if match:
            settings = ports.setdefault(match.group(1), {})
            for setting in match.group(2).split():
                key, value = setting.split("=")
                settings[key] = value
            continue
        if re.fullmatch(r'(BLOCK RESETPATHS|FREQUENCY PORT "[^"]+" [0-9.]+ MHZ);', line):
            continue
        sys.exit(f"{path}: unparsed line '{line}'")
    return ports


def compare_settings(plan, ports, source):
    """Pin, standard, pull-up and slew of every port against the plan. A
    driven pin without a slew setting has the device default, SLOW."""
    problems = []
    for port, entry in plan.items():
        if port not in ports:
            problems.append(f"{port}: not in {source}")
            continue
        found = {"PULLMODE": "NONE", **ports[port]}
        if entry["slew"] != "-":
            found.setdefault("SLEWRATE", "SLOW")
        wanted = {"SITE": entry["pin"], "IO_TYPE": entry["standard"],
                  "PULLMODE": "UP" if entry["pull_up"] else "NONE",
                  "SLEWRATE": None if entry["slew"] == "-" else entry["slew"]}
        for key, value in wanted.items():
            if found.get(key) != value:
                problems.append(f"{port}: {key}={found.get(key)} in {source}, {value} in the plan")
    problems += [f"{port}: in {source}, not in the plan" for port in ports if port not in plan]
    return problems


def placed_settings(plan, path):
    """IOBUF settings of every pad in a netlist written by nextpnr, by port."""
    try:
        modules = json.load(open(path))["modules"]
    except (OSError, KeyError, json.JSONDecodeError) as error:
        sys.exit(f"{path}: no netlist, {error}")
    port_at = {entry["pin"]: port for port, entry in plan.items()}
    ports = {}
    for module in modules.values():
        for name, cell in module.get("cells", {}).items():
            if cell.get("type") != "TRELLIS_IO":
                continue
            attributes = cell.get("attributes", {})
            site = attributes.get("LOC")
            port = port_at.get(site, f"{name} at {site}")
            ports[port] = {key: str(attributes[key]) for key in ("IO_TYPE", "SLEWRATE", "PULLMODE")
                           if key in attributes}
            ports[port]["SITE"] = site
    if not ports:
        sys.exit(f"{path}: no TRELLIS_IO cell")
    return ports


def top_ports(path):
    """Port bits and directions of a SystemVerilog top, from its ANSI port list."""
    text = re.sub(r"//.*", "", open(path).read())
    header = re.search(r"module\s+\w+\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S).group(1)
    ports = {}
    for match in re.finditer(r"(input|output|inout)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*(\w+)",
                             header):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for index in range(int(low), int(high) + 1):
                ports[f"{name}[{index}]"] = direction
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--lpf")
    parser.add_argument("--table")
    parser.add_argument("--board", help="write the board hand-off's pin and bank tables here")
    parser.add_argument("--check-board", help="committed pin and bank tables to compare")
    parser.add_argument("--check-top")
    parser.add_argument("--check-document", help="interface document with the pin table")
    parser.add_argument("--check-lpf", help="constraint file")
    parser.add_argument("--check-placed", help="netlist written by nextpnr")
    arguments = parser.parse_args()

    pins = load_pins(arguments.database)
    plan = assign(pins)
    if len(plan) != 101:
        sys.exit(f"pin plan has {len(plan)} ports, expected 101")

    if arguments.lpf:
        write_lpf(plan, arguments.lpf)
    if arguments.table:
        write_table(plan, arguments.table)
    if arguments.board:
        open(arguments.board, "w").write(board_table(plan, pins))

    if arguments.check_top:
        ports = top_ports(arguments.check_top)
        problems = [f"{port}: in the top, not in the pin plan" for port in ports if port not in plan]
        problems += [f"{port}: in the pin plan, not in the top" for port in plan if port not in ports]
        problems += [f"{port}: {ports[port]} in the top, {plan[port]['direction']} in the pin plan"
                     for port in plan if port in ports and ports[port] != plan[port]["direction"]]
        for problem in problems:
            print(problem)
        print(f"pin plan against {arguments.check_top}: {len(ports)} ports, "
              f"{len(problems)} mismatches")
        if problems:
            return 1

    def check_board(plan, path):
        fresh = board_table(plan, pins).splitlines()
        committed = open(path).read().splitlines()
        problems = [f"{path}: '{have}' where the plan gives '{want}'"
                    for have, want in zip(committed, fresh) if have != want]
        if len(committed) != len(fresh):
            problems.append(f"{path}: {len(committed)} lines, the plan gives {len(fresh)}")
        return problems

    checks = [(arguments.check_document, check_document),
              (arguments.check_board, check_board),
              (arguments.check_lpf, lambda plan, path: compare_settings(plan, lpf_settings(path), path)),
              (arguments.check_placed,
               lambda plan, path: compare_settings(plan, placed_settings(plan, path), path))]
    failed = False
    for path, check in checks:
        if not path:
            continue
        problems = check(plan, path)
        for problem in problems:
            print(problem)
        print(f"pin plan against {path}: {len(plan)} ports, {len(problems)} mismatches")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
