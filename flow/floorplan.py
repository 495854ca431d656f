#!/usr/bin/env python3
"""Floorplan of vio_top by rows: set in nextpnr before placement, checked on a placed design, fitted to netlists."""
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

TABLE = "flow/floorplan.tsv"
HEADER = ["unit", "cells", "block RAMs", "multipliers"]
KIND_OF_COLUMN = {"block RAMs": "DP16KD", "multipliers": "MULT18X18D"}

# LFE5U-85F rows of hard sites, as the Trellis database and nextpnr number them
GROUPS = 13
SITE_ROWS = {"DP16KD": (22, 46, 70, 82), "MULT18X18D": (10, 34, 58)}
SITE_OFFSETS = {"DP16KD": (0, 2, 4, 6), "MULT18X18D": (0, 1, 4, 5)}

# Attribute that names each constrained cell's unit in the placed design
REGION_ATTRIBUTE = "FLOORPLAN_REGION"


class FloorplanError(Exception):
    pass


def group_columns(kind, group):
    """Columns of the four sites of a group, groups numbered 1 to 13 from the left"""
    # The centre clock spine adds two columns before group 8
    first = 4 + 9 * (group - 1) + (2 if group >= 8 else 0)
    return [first + offset for offset in SITE_OFFSETS[kind]]


class Unit:
    def __init__(self, name, prefixes):
        self.name = name
        self.prefixes = prefixes
        self.sites = {kind: set() for kind in SITE_ROWS}

    def owns(self, cell):
        return any(cell == prefix or cell.startswith(prefix + ".") for prefix in self.prefixes)


# Table

def parse_range(text, letter, where):
    match = re.fullmatch(letter + r"(\d+)(?:-" + letter + r"?(\d+))?", text)
    if not match:
        raise FloorplanError(f"{where}: '{text}' is not {letter}n or {letter}n-m")
    low = int(match.group(1))
    high = int(match.group(2) or low)
    if high < low:
        raise FloorplanError(f"{where}: '{text}' runs backwards")
    return low, high


def table_rows(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise FloorplanError(f"{path}: {error}")
    rows = [line.split("\t") for line in lines if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != HEADER:
        raise FloorplanError(f"{path}: the first row must be the header {' | '.join(HEADER)}")
    return rows[1:]


def parse_units(rows, path):
    units = []
    owner_of_site = {}
    for number, fields in enumerate(rows, start=2):
        where = f"{path}, row {number}"
        if len(fields) != len(HEADER):
            raise FloorplanError(f"{where}: {len(fields)} fields, {len(HEADER)} expected")
        name, cells, block_rams, multipliers = (field.strip() for field in fields)
        if any(unit.name == name for unit in units):
            raise FloorplanError(f"{where}: unit '{name}' appears twice")
        unit = Unit(name, [prefix.strip() for prefix in cells.split(",") if prefix.strip()])
        if not unit.prefixes:
            raise FloorplanError(f"{where}: no cell prefix")

        for column, text in (("block RAMs", block_rams), ("multipliers", multipliers)):
            if text == "-":
                continue
            kind = KIND_OF_COLUMN[column]
            for area in text.split(","):
                parts = area.split()
                if len(parts) != 2:
                    raise FloorplanError(f"{where}: {column} area '{area.strip()}' is not Rn Ga-b")
                row, last_row = parse_range(parts[0], "R", where)
                if row != last_row or row not in SITE_ROWS[kind]:
                    raise FloorplanError(f"{where}: {column} lie in rows "
                                         f"{', '.join(f'R{r}' for r in SITE_ROWS[kind])}, "
                                         f"not {parts[0]}")
                first, last = parse_range(parts[1], "G", where)
                if first < 1 or last > GROUPS:
                    raise FloorplanError(f"{where}: groups run from G1 to G{GROUPS}")
                for group in range(first, last + 1):
                    for x in group_columns(kind, group):
                        site = (kind, x, row)
                        if site in owner_of_site:
                            raise FloorplanError(f"{where}: R{row} G{group} already belongs to "
                                                 f"{owner_of_site[site]}")
                        owner_of_site[site] = name
                        unit.sites[kind].add((x, row))
        if not any(unit.sites.values()):
            raise FloorplanError(f"{where}: unit '{name}' has no sites")
        units.append(unit)
    if not units:
        raise FloorplanError(f"{path}: no units")
    return units


def read_table(path):
    return parse_units(table_rows(path), path)


def owner(units, cell):
    for unit in units:
        if unit.owns(cell):
            return unit
    return None


def top_cells(path):
    """(name, type, attributes) of every cell of the top module of a Yosys or nextpnr JSON"""
    try:
        design = json.load(open(path))
    except (OSError, json.JSONDecodeError) as error:
        raise FloorplanError(f"{path}: {error}")
    tops = [module for module in design.get("modules", {}).values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) != 1:
        raise FloorplanError(f"{path}: no single top module")
    return [(name, cell["type"], cell.get("attributes", {})) for name, cell in tops[0]["cells"].items()]


# Planted faults
#
# Each plant changes the table in one way that its check must reject, with the message given.

def groups_of(text):
    if text == "-":
        return 0
    total = 0
    for area in text.split(","):
        first, last = parse_range(area.split()[1], "G", "plant")
        total += last - first + 1
    return total


def fit_plants(rows):
    plants = []
    column = HEADER.index("block RAMs")
    widest = max(range(len(rows)), key=lambda index: groups_of(rows[index][column]))

    # the widest block RAM area loses its last group
    shrunk = [list(row) for row in rows]
    areas = [area.strip() for area in shrunk[widest][column].split(",")]
    row_name, groups = areas[-1].split()
    first, last = parse_range(groups, "G", "plant")
    if first == last:
        areas.pop()
    else:
        areas[-1] = f"{row_name} G{first}-G{last - 1}"
    shrunk[widest][column] = ", ".join(areas) if areas else "-"
    plants.append((f"one block RAM group of '{rows[widest][0]}' taken away", shrunk,
                   r"fit: unit '[^']+' has \d+ DP16KD for \d+ sites"))

    # two units on the same multiplier sites
    column = HEADER.index("multipliers")
    with_multipliers = [index for index, row in enumerate(rows) if row[column] != "-"]
    doubled = [list(row) for row in rows]
    doubled[with_multipliers[1]][column] += ", " + rows[with_multipliers[0]][column]
    plants.append((f"the multiplier sites of '{rows[with_multipliers[0]][0]}' given to "
                   f"'{rows[with_multipliers[1]][0]}' as well", doubled, r"already belongs to"))

    # a unit left out of the table
    missing = [list(row) for index, row in enumerate(rows) if index != widest]
    plants.append((f"unit '{rows[widest][0]}' left out", missing,
                   r"fit: \d+ block RAMs and \d+ multipliers of \S+ belong to no unit"))
    return plants


def check_plants(rows):
    """The table mirrored left to right, so that every unit's sites lie on the wrong side"""
    mirrored = []
    for row in rows:
        row = list(row)
        for column in KIND_OF_COLUMN:
            index = HEADER.index(column)
            if row[index] != "-":
                areas = []
                for area in row[index].split(","):
                    first, last = parse_range(area.split()[1], "G", "plant")
                    areas.append(f"{area.split()[0]} G{GROUPS + 1 - last}-G{GROUPS + 1 - first}")
                row[index] = ", ".join(areas)
        mirrored.append(row)
    return [("the table mirrored left to right", mirrored, r"floorplan check: failed, \d+ of \d+ cells")]


def run_plants(plants, judge, path):
    """Run judge(units) on each planted table; True when every plant is rejected as expected"""
    caught = 0
    for description, rows, expected in plants:
        messages = []
        try:
            judge(parse_units(rows, path + " (planted)"), messages)
        except FloorplanError as error:
            messages.append(str(error))
        found = [message for message in messages if re.search(expected, message)]
        if found:
            caught += 1
            print(f"plant: {description}: caught, {found[0]}")
        else:
            print(f"plant: {description}: NOT CAUGHT, expected /{expected}/, got {messages[:2]}")
    print(f"plants: {caught} of {len(plants)} caught")
    return caught == len(plants)


# nextpnr, before placement

def apply(context, path):
    units = read_table(path)

    bels_at = {}
    for bel in context.getBels():
        kind = context.getBelType(bel)
        if kind in SITE_ROWS:
            location = context.getBelLocation(bel)
            bels_at[(kind, location.x, location.y)] = bel

    # The group columns must be the device's, site for site
    for kind, rows in SITE_ROWS.items():
        for row in rows:
            device = sorted(x for bel_kind, x, y in bels_at if bel_kind == kind and y == row)
            expected = sorted(x for group in range(1, GROUPS + 1) for x in group_columns(kind, group))
            if device != expected:
                raise FloorplanError(f"{kind} sites of row R{row} are at columns {device}, "
                                     f"not the floorplan's {expected}")

    members = defaultdict(list)
    problems = []
    for name, cell in context.cells:
        if cell.type not in SITE_ROWS:
            continue
        unit = owner(units, name)
        if unit is None:
            problems.append(f"{cell.type} {name} belongs to no unit")
        else:
            members[unit.name].append((name, cell))

    print(f"floorplan: {path}")
    print(f"{'unit':24} {'block RAMs':>12} {'multipliers':>12}")
    for unit in units:
        demand = Counter(cell.type for _, cell in members[unit.name])
        print(f"{unit.name:24} {demand['DP16KD']:>5} of {len(unit.sites['DP16KD']):>3} "
              f"{demand['MULT18X18D']:>5} of {len(unit.sites['MULT18X18D']):>3}")
        if not members[unit.name]:
            problems.append(f"unit '{unit.name}' has no block RAM or multiplier")
        for kind in SITE_ROWS:
            if demand[kind] > len(unit.sites[kind]):
                problems.append(f"unit '{unit.name}' has {demand[kind]} {kind} for "
                                f"{len(unit.sites[kind])} sites")
    if problems:
        raise FloorplanError("; ".join(problems[:5]) + (f" and {len(problems) - 5} more"
                                                        if len(problems) > 5 else ""))

    # A region is a set of sites, started from one of them and grown site by site
    for unit in units:
        region = [bels_at[(kind, x, y)] for kind, sites in unit.sites.items() for x, y in sorted(sites)]
        location = context.getBelLocation(region[0])
        context.createRectangularRegion(unit.name, location.x, location.y, location.x, location.y)
        for bel in region[1:]:
            context.addBelToRegion(unit.name, bel)
        for name, cell in members[unit.name]:
            context.constrainCellToRegion(name, unit.name)
            cell.setAttr(REGION_ATTRIBUTE, unit.name)
    print(f"floorplan: {sum(len(cells) for cells in members.values())} block RAMs and multipliers "
          f"in {len(units)} regions")


# Check of a placed design

def judge_placement(units, cells, messages, quiet=False):
    by_name = {unit.name: unit for unit in units}
    inside = Counter()
    outside = defaultdict(list)
    for name, cell_type, attributes in cells:
        region = attributes.get(REGION_ATTRIBUTE)
        if region is None:
            if cell_type in SITE_ROWS:
                raise FloorplanError(f"{cell_type} {name} carries no {REGION_ATTRIBUTE}, "
                                     f"so it was not placed with the floorplan")
            continue
        unit = by_name.get(region)
        if unit is None:
            raise FloorplanError(f"{name} was placed in region '{region}', which the table lacks")
        bel = attributes.get("NEXTPNR_BEL")
        if not bel:
            raise FloorplanError(f"{name} has no NEXTPNR_BEL, not a placed design")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            raise FloorplanError(f"unparsed BEL {bel} of {name}")
        if (int(match.group(1)), int(match.group(2))) in unit.sites.get(cell_type, ()):
            inside[unit.name] += 1
        else:
            outside[unit.name].append(f"{name} ({cell_type}) at {bel}")

    if not quiet:
        print("| unit | cells on its sites | cells elsewhere |")
        print("|---|---:|---:|")
        for unit in units:
            print(f"| {unit.name} | {inside[unit.name]} | {len(outside[unit.name])} |")
    for unit in units:
        if not inside[unit.name] and not outside[unit.name]:
            messages.append(f"floorplan check: unit '{unit.name}' has no placed cells")
    for name, cells_outside in outside.items():
        if cells_outside:
            messages.append(f"floorplan check: {len(cells_outside)} cells of '{name}' off its "
                            f"sites, first {cells_outside[0]}")
    placed_outside = sum(len(names) for names in outside.values())
    if messages:
        messages.append(f"floorplan check: failed, {placed_outside} of "
                        f"{placed_outside + sum(inside.values())} cells off their sites")
    else:
        messages.append(f"floorplan check: passed, {sum(inside.values())} block RAMs and "
                        f"multipliers of {len(units)} units on their sites")


def check(arguments):
    rows = table_rows(arguments.table)
    units = parse_units(rows, arguments.table)
    cells = top_cells(arguments.placed)
    messages = []
    judge_placement(units, cells, messages)
    for message in messages:
        print(message)
    passed = not messages[-1].startswith("floorplan check: failed")
    if arguments.plant:
        passed &= run_plants(check_plants(rows),
                             lambda planted, found: judge_placement(planted, cells, found, quiet=True),
                             arguments.table)
    return 0 if passed else 1


# Fit of synthesized netlists

def judge_fit(units, netlists, messages, quiet=False):
    for path, cells in netlists:
        used = defaultdict(Counter)
        unowned = Counter()
        for name, cell_type, _ in cells:
            if cell_type not in SITE_ROWS:
                continue
            unit = owner(units, name)
            if unit is None:
                unowned[cell_type] += 1
            else:
                used[unit.name][cell_type] += 1

        if not quiet:
            print(path)
            print("| unit | block RAMs | sites | multipliers | sites |")
            print("|---|---:|---:|---:|---:|")
        for unit in units:
            figures = used[unit.name]
            if not quiet:
                print(f"| {unit.name} | {figures['DP16KD']} | {len(unit.sites['DP16KD'])} "
                      f"| {figures['MULT18X18D']} | {len(unit.sites['MULT18X18D'])} |")
            if not figures:
                messages.append(f"fit: unit '{unit.name}' has no block RAM or multiplier in {path}")
            for kind in SITE_ROWS:
                if figures[kind] > len(unit.sites[kind]):
                    messages.append(f"fit: unit '{unit.name}' has {figures[kind]} {kind} for "
                                    f"{len(unit.sites[kind])} sites in {path}")
        if unowned:
            messages.append(f"fit: {unowned['DP16KD']} block RAMs and {unowned['MULT18X18D']} "
                            f"multipliers of {path} belong to no unit")
        if not quiet:
            for kind, rows in SITE_ROWS.items():
                assigned = [sum(1 for unit in units for _, y in unit.sites[kind] if y == row) for row in rows]
                total = sum(figures[kind] for figures in used.values())
                print(f"{kind}: {total} used, sites given out per row "
                      + ", ".join(f"R{row} {count} of {4 * GROUPS}" for row, count in zip(rows, assigned)))
            print()


def fit(arguments):
    rows = table_rows(arguments.table)
    units = parse_units(rows, arguments.table)
    netlists = [(path, top_cells(path)) for path in arguments.netlist]
    messages = []
    judge_fit(units, netlists, messages)
    for message in messages:
        print(message)
    passed = not messages
    print(f"fit: {'passed' if passed else 'failed'}")
    if arguments.plant:
        passed &= run_plants(fit_plants(rows),
                             lambda planted, found: judge_fit(planted, netlists, found, quiet=True),
                             arguments.table)
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    checker = commands.add_parser("check", help="every block RAM and multiplier of a placed design on its sites")
    checker.add_argument("--table", default=TABLE)
    checker.add_argument("--placed", required=True, help="nextpnr --write of a placed design")
    checker.add_argument("--plant", action="store_true", help="also reject a mirrored table")
    fitter = commands.add_parser("fit", help="block RAM and multiplier counts against the sites")
    fitter.add_argument("--table", default=TABLE)
    fitter.add_argument("--plant", action="store_true", help="also reject three planted tables")
    fitter.add_argument("netlist", nargs="+", help="Yosys JSON of vio_top")
    arguments = parser.parse_args()
    try:
        return check(arguments) if arguments.command == "check" else fit(arguments)
    except FloorplanError as error:
        print(f"floorplan: {error}")
        return 1


# nextpnr runs this file with --pre-place and passes no arguments, so the table comes from the
# environment there
if "ctx" in globals():
    apply(ctx, os.environ.get("FLOORPLAN_TABLE", TABLE))  # noqa: F821, nextpnr's context
elif __name__ == "__main__":
    sys.exit(main())
