#!/usr/bin/env python3
"""Liberty of Yosys's generic gates and of the ASIC top's black-box cells, for reading the
constraints in OpenSTA. Every delay is a nominal figure: the library gives the timer the
cells' pins, clocks and arcs, never real timing."""
import argparse
import json
import re

BLACK_BOXES = ("vio_sram_dp", "vio_sram_2clock", "vio_regfile", "pyramid_macro",
               "vio_clock_gate", "vio_sync_cell")
RESETS = ("reset_n", "memory_reset_n")

GATES = {
    "BUF": ("A", "A"), "NOT": ("A", "!A"),
    "AND": ("AB", "(A&B)"), "NAND": ("AB", "!(A&B)"), "OR": ("AB", "(A|B)"),
    "NOR": ("AB", "!(A|B)"), "XOR": ("AB", "(A^B)"), "XNOR": ("AB", "!(A^B)"),
    "ANDNOT": ("AB", "(A&!B)"), "ORNOT": ("AB", "(A|!B)"),
    "MUX": ("ABS", "((A&!S)|(B&S))"), "NMUX": ("ABS", "!((A&!S)|(B&S))"),
    "AOI3": ("ABC", "!((A&B)|C)"), "OAI3": ("ABC", "!((A|B)&C)"),
    "AOI4": ("ABCD", "!((A&B)|(C&D))"), "OAI4": ("ABCD", "!((A|B)&(C|D))"),
}


def scalar(kind, value):
    return f'{kind} (scalar) {{ values ("{value}"); }}'


def arc(related, kind, sense=None, bus=False):
    lines = [f'related_{"bus_pins" if bus else "pin"} : "{related}";', f"timing_type : {kind};"]
    if sense:
        lines.append(f"timing_sense : {sense};")
    if kind.startswith(("setup", "hold", "recovery", "removal")):
        lines += [scalar("rise_constraint", 0.05), scalar("fall_constraint", 0.05)]
    else:
        lines += [scalar("cell_rise", 0.1), scalar("cell_fall", 0.1),
                  scalar("rise_transition", 0.05), scalar("fall_transition", 0.05)]
    return "timing () { " + " ".join(lines) + " }"


def pin(name, direction, width, timings, extra=""):
    group = f"bus ({name}) {{ bus_type : bus{width}; " if width > 1 else f"pin ({name}) {{ "
    body = [f"direction : {direction};"]
    if direction == "input":
        body.append("capacitance : 0.001;")
    body += [extra] if extra else []
    body += timings
    return "    " + group + " ".join(body) + " }"


def gate(name, inputs, function):
    lines = [f'  cell ("$_{name}_") {{', "    area : 1;"]
    lines += [pin(port, "input", 1, []) for port in inputs]
    lines.append(pin("Y", "output", 1, [arc(port, "combinational", "non_unate") for port in inputs],
                     f'function : "{function}";'))
    return lines + ["  }"]


def flip_flop(name):
    """$_DFF_P_, $_DFF_PN0_, $_DFFE_PP_, $_DFFE_PN0P_, $_SDFF_PN0_, $_SDFFE_PP0P_, $_SDFFCE_PN0P_"""
    match = re.fullmatch(r"(S?DFF|SDFFC?E|DFFE)_([NP])([NP]?)([01]?)([NP]?)", name)
    kind, clock, second, value, third = match.groups()
    enable = third if kind.endswith("E") and value else (second if kind == "DFFE" else "")
    reset = second if value else ""
    edge = "rising" if clock == "P" else "falling"
    clocked = "C" if clock == "P" else "!C"
    active_reset = "R" if reset == "P" else "!R"
    active_enable = "E" if enable == "P" else "!E"
    def with_reset(data):
        if value == "0":
            return f"({'!' if active_reset == 'R' else ''}R&{data})"
        return f"({active_reset}|{data})"

    # A sync reset with enable (SDFFE) overrides it, one with clock enable (SDFFCE) waits for it
    data = "D"
    if reset and kind in ("SDFF", "SDFFCE"):
        data = with_reset(data)
    if enable:
        data = f"(({active_enable})&{data})|(!({active_enable})&IQ)"
    if reset and kind == "SDFFE":
        data = with_reset(data)
    state = [f'clocked_on : "{clocked}";', f'next_state : "{data}";']
    if reset and not kind.startswith("S"):
        state.append(f'{"clear" if value == "0" else "preset"} : "{active_reset}";')
    lines = [f'  cell ("$_{name}_") {{', "    area : 1;", "    ff (IQ, IQN) { " + " ".join(state) + " }",
             pin("C", "input", 1, [], "clock : true;")]
    checks = [arc("C", f"setup_{edge}"), arc("C", f"hold_{edge}")]
    lines.append(pin("D", "input", 1, checks))
    if enable:
        lines.append(pin("E", "input", 1, checks))
    if reset:
        lines.append(pin("R", "input", 1, checks if kind.startswith("S") else
                         [arc("C", f"recovery_{edge}"), arc("C", f"removal_{edge}")]))
    lines.append(pin("Q", "output", 1, [arc("C", f"{edge}_edge")], 'function : "IQ";'))
    return lines + ["  }"]


def black_box(name, ports):
    """A macro or clock cell: inputs checked against their clock, outputs launched by it."""
    kind = name.split("$")[0]
    clocks = [port for port in ports if port in ("clock", "clock_in", "write_clock", "read_clock")]
    # OpenSTA keeps the brackets of an escaped Verilog name escaped
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    lines = [f'  cell ("{escaped}") {{', "    area : 1;"]
    for port, (direction, width) in ports.items():
        related = "read_clock" if port.startswith("read_") and "read_clock" in ports else \
            "write_clock" if "write_clock" in ports else clocks[0]
        timings, extra = [], ""
        if port in clocks:
            extra = "clock : true;"
        elif kind == "vio_clock_gate" and port == "clock_out":
            timings = [arc("clock_in", "combinational", "positive_unate")]
        elif kind == "vio_clock_gate" and port == "enable_out":
            extra = 'function : "1";'
        elif kind == "vio_regfile" and port.startswith("read_data_"):
            timings = [arc(f"read_address_{port[-1]}", "combinational", "non_unate", bus=True)]
        elif kind == "vio_regfile" and port.startswith("read_address_"):
            timings = []
        elif direction == "output":
            timings = [arc(related, "rising_edge")]
        elif port in RESETS:
            timings = [arc(related, "recovery_rising"), arc(related, "removal_rising")]
        else:
            timings = [arc(related, "setup_rising"), arc(related, "hold_rising")]
        lines.append(pin(port, direction, width, timings, extra))
    return lines + ["  }"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--elaborated", required=True, help="JSON of the ASIC top before synthesis")
    parser.add_argument("--netlist", required=True, help="Verilog netlist whose cell types it covers")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    used = set(re.findall(r"^\s+\\\$_(\w+?)_\s", open(arguments.netlist).read(), re.M))
    modules = json.load(open(arguments.elaborated))["modules"]
    boxes = {name: {port: (entry["direction"], len(entry["bits"]))
                    for port, entry in module["ports"].items()}
             for name, module in modules.items() if name.split("$")[0] in BLACK_BOXES}
    widths = sorted({width for ports in boxes.values() for _, width in ports.values() if width > 1})

    lines = [f"/* Generated by flow/asic/generic_liberty.py from {arguments.netlist}, do not edit */",
             "library (vio_generic) {", "  delay_model : table_lookup;", "  time_unit : \"1ns\";",
             "  voltage_unit : \"1V\";", "  current_unit : \"1mA\";",
             "  capacitive_load_unit (1, pf);", "  pulling_resistance_unit : \"1kohm\";",
             "  nom_voltage : 1.0;", "  nom_temperature : 25.0;", "  nom_process : 1.0;",
             "  input_threshold_pct_rise : 50;", "  input_threshold_pct_fall : 50;",
             "  output_threshold_pct_rise : 50;", "  output_threshold_pct_fall : 50;",
             "  slew_lower_threshold_pct_rise : 20;", "  slew_upper_threshold_pct_rise : 80;",
             "  slew_lower_threshold_pct_fall : 20;", "  slew_upper_threshold_pct_fall : 80;"]
    for width in widths:
        lines.append(f"  type (bus{width}) {{ base_type : array; data_type : bit; "
                     f"bit_width : {width}; bit_from : {width - 1}; bit_to : 0; downto : true; }}")
    unknown = []
    for name in sorted(used):
        if name in GATES:
            lines += gate(name, *GATES[name])
        elif re.fullmatch(r"(S?DFF|SDFFC?E|DFFE)_[NP][NP]?[01]?[NP]?", name):
            lines += flip_flop(name)
        else:
            unknown.append(name)
    for name, ports in sorted(boxes.items()):
        lines += black_box(name, ports)
    lines.append("}")
    if unknown:
        raise SystemExit(f"no Liberty model for the generic cells {', '.join(unknown)}")
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    print(f"liberty: {len(used)} generic cell types, {len(boxes)} black-box cells")


if __name__ == "__main__":
    main()
