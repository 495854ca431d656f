#!/usr/bin/env python3
"""Planted-fault check: draws faulty lines into a table and runs each against its check."""

import argparse
import concurrent.futures
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(REPO, "tests", "cases", "mutants.tsv")
COLUMNS = ["id", "file", "line", "operator", "original", "mutated", "check", "expected"]

# A fault counts as caught only when its check fails and prints the expected text (a
# regular expression). An expected text that begins with this word marks a fault shown
# to be equivalent, which stays listed and is not run.
EQUIVALENT = "equivalent"

# Failures that are not the check naming the fault
BUILD_ERROR = re.compile(r"^%Error|^%Warning|error: |undefined reference|collect2: error|"
                         r"^make(\[\d+\])?: \*\*\*.*\.(o|a|so)\]", re.MULTILINE)
CRASH = re.compile(r"Segmentation fault|Aborted|core dumped|killed by signal|terminate called|"
                   r"^exception: ", re.MULTILINE)

# fault operators, in the order they are tried on a line
OPERATORS = ["relational", "logical", "constant", "arithmetic", "condition", "bit", "delete"]


def code_part(line):
    return line.split("//", 1)[0]


def mutate_relational(line):
    code = code_part(line)
    # " <= " is left alone, since it is also the nonblocking assignment
    for pattern, replacement in ((" == ", " != "), (" != ", " == "), (" >= ", " < "),
                                 (" < ", " >= "), (" > ", " <= ")):
        index = code.find(pattern)
        if index >= 0:
            return line[:index] + replacement + line[index + len(pattern):]
    return None


def mutate_logical(line):
    code = code_part(line)
    for pattern, replacement in (("&&", "||"), ("||", "&&")):
        index = code.find(pattern)
        if index >= 0:
            return line[:index] + replacement + line[index + 2:]
    return None


DECLARATION = re.compile(r"\s*(localparam|parameter|input|output|inout|logic|wire|reg|typedef)\b")


def mutate_constant(line):
    code = code_part(line)
    if DECLARATION.match(code):
        return None
    match = re.search(r"(\d+)'([dh])([0-9a-fA-F_]+)", code)
    if match:
        width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
        value = (int(digits, 10 if base == "d" else 16) + 1) % (1 << width)
        text = f"{width}'{base}{value if base == 'd' else format(value, 'x')}"
        return line[:match.start()] + text + line[match.end():]
    match = re.search(r"(?<![\w'\[:])(\d+)(?![\w'])", code)
    if match and not re.search(r"\[[^\]]*$", code[:match.start()]):
        return line[:match.start()] + str(int(match.group(1)) + 1) + line[match.end():]
    return None


def mutate_arithmetic(line):
    code = code_part(line)
    match = re.search(r"(?<=\w|\)|\s)\s\+\s(?=\w|\()", code)
    if match:
        return line[:match.start()] + " - " + line[match.end():]
    match = re.search(r"(?<=\w|\)|\s)\s-\s(?=\w|\()", code)
    if match:
        return line[:match.start()] + " + " + line[match.end():]
    return None


def mutate_condition(line):
    code = code_part(line)
    match = re.search(r"\bif\s*\((.*)\)\s*(begin)?\s*$", code)
    if not match:
        return None
    return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


def mutate_bit(line):
    code = code_part(line)
    for pattern, replacement in (("1'b1", "1'b0"), ("1'b0", "1'b1")):
        index = code.find(pattern)
        if index >= 0:
            return line[:index] + replacement + line[index + 4:]
    return None


def mutate_delete(line):
    # A deleted declaration never builds
    if not line.strip() or line.strip().startswith(("#", "//")) or DECLARATION.match(line):
        return None
    return ""


MUTATORS = {
    "relational": mutate_relational,
    "logical": mutate_logical,
    "constant": mutate_constant,
    "arithmetic": mutate_arithmetic,
    "condition": mutate_condition,
    "bit": mutate_bit,
    "delete": mutate_delete,
}


def read_table():
    if not os.path.exists(TABLE):
        return []
    rows = []
    with open(TABLE) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"mutate: {TABLE} has an unexpected header")
        for text in handle:
            if text.strip():
                fields = text.rstrip("\n").split("\t")
                if len(fields) != len(COLUMNS):
                    sys.exit(f"mutate: unparsed table line: {text!r}")
                rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[c] for c in COLUMNS) + "\n")


def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return text.replace("\\t", "\t").replace("\\\\", "\\")


def draw(args):
    rows = read_table()
    taken = {(row["file"], row["line"]) for row in rows}
    operators = args.operators.split(",") if args.operators else OPERATORS
    for name in operators:
        if name not in MUTATORS:
            sys.exit(f"mutate: unknown operator {name}")
    generator = random.Random(args.seed)
    candidates = []
    for path in args.files:
        with open(os.path.join(REPO, path)) as handle:
            for number, text in enumerate(handle, 1):
                text = text.rstrip("\n")
                if (path, str(number)) in taken or not code_part(text).strip():
                    continue
                for name in operators:
                    mutated = MUTATORS[name](text)
                    if mutated is not None and mutated != text:
                        candidates.append((path, number, name, text, mutated))
    if len(candidates) < args.count:
        sys.exit("mutate: not enough eligible lines")
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    for path, number, name, text, mutated in generator.sample(candidates, args.count):
        rows.append({"id": f"M{next_id}", "file": path, "line": str(number), "operator": name,
                     "original": escape(text), "mutated": escape(mutated), "check": args.check,
                     "expected": args.expect})
        print(f"M{next_id} {path}:{number} {name}")
        next_id += 1
    write_table(rows)


def place(args):
    """Append one row for a named line and operator, where a drawn fault must be planted again
    without depending on the simulator"""
    rows = read_table()
    if (args.file, str(args.line)) in {(row["file"], row["line"]) for row in rows}:
        sys.exit(f"mutate: {args.file}:{args.line} already has a row")
    if args.operator not in MUTATORS:
        sys.exit(f"mutate: unknown operator {args.operator}")
    with open(os.path.join(REPO, args.file)) as handle:
        lines = handle.read().split("\n")
    if not 1 <= args.line <= len(lines):
        sys.exit(f"mutate: {args.file} has no line {args.line}")
    text = lines[args.line - 1]
    mutated = MUTATORS[args.operator](text)
    if mutated is None or mutated == text:
        sys.exit(f"mutate: {args.operator} does not apply to {args.file}:{args.line}")
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    rows.append({"id": f"M{next_id}", "file": args.file, "line": str(args.line), "operator": args.operator,
                 "original": escape(text), "mutated": escape(mutated), "check": args.check,
                 "expected": args.expect})
    print(f"M{next_id} {args.file}:{args.line} {args.operator}")
    write_table(rows)


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    listing = subprocess.run(["git", "-C", REPO, "ls-files", "-co", "--exclude-standard"],
                             check=True, capture_output=True, text=True).stdout.split("\n")
    for name in filter(None, listing):
        source = os.path.join(REPO, name)
        if os.path.isfile(source) and not os.path.islink(source):
            target = os.path.join(destination, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(source, target)


def plant(row, args):
    """Plant one fault in its own copy of the tree and run its check: (verdict, text)"""
    workdir = os.path.join(args.workdir, row["id"])
    copy_tree(workdir)
    path = os.path.join(workdir, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = int(row["line"]) - 1
    log_path = os.path.join(args.workdir, row["id"] + ".log")
    result_path = os.path.join(args.workdir, row["id"] + ".json")
    for stale in (log_path, result_path):
        if os.path.exists(stale):
            os.remove(stale)
    if index >= len(lines) or lines[index] != unescape(row["original"]):
        shutil.rmtree(workdir)
        return "broken", f"line {row['file']}:{row['line']} no longer matches the table"
    lines[index] = unescape(row["mutated"])
    with open(path, "w") as handle:
        handle.write("\n".join(lines))

    started = time.time()
    environment = dict(os.environ, BUILD=os.path.join(workdir, "build"))
    # The check runs in its own process group, so a time-out ends everything it started
    with open(log_path, "w") as log:
        process = subprocess.Popen(row["check"], shell=True, cwd=workdir, env=environment,
                                   stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    seconds = time.time() - started
    with open(result_path, "w") as handle:
        json.dump({"code": code, "seconds": seconds, "timeout": args.timeout, "mutated": row["mutated"],
                   "check": row["check"]}, handle)
    if not args.keep:
        shutil.rmtree(workdir)
    return judge(row, log_path, code, seconds, args.timeout)


def judge(row, log_path, code, seconds, timeout):
    """The verdict on one planted fault from its check's exit and log: (verdict, text)"""
    with open(log_path, errors="replace") as log:
        text = log.read()
    where = f"{row['file']}:{row['line']} {row['operator']}"
    expected = re.search(row["expected"], text, re.MULTILINE)
    if code is None:
        return "missed", f"{where}: '{row['check']}' timed out after {timeout} s, see {log_path}"
    if BUILD_ERROR.search(text) and not expected:
        return "broken", f"{where}: the fault does not build, see {log_path}"
    if code < 0 or code >= 128 or CRASH.search(text):
        return "missed", f"{where}: '{row['check']}' crashed (exit {code}), see {log_path}"
    if code == 0:
        return "missed", f"{where}: passes '{row['check']}' ({seconds:.0f} s)"
    if not expected:
        return "missed", (f"{where}: '{row['check']}' failed (exit {code}) without naming the "
                          f"fault, see {log_path}")
    return "caught", f"by '{row['check']}' ({seconds:.0f} s), {expected.group(0).strip()}"


LABELS = {"caught": "caught", "missed": "NOT CAUGHT", "broken": "BROKEN", "not run": "NOT RUN"}


def tree_name():
    head = subprocess.run(["git", "-C", REPO, "rev-parse", "--short", "HEAD"], capture_output=True,
                          text=True).stdout.strip() or "an unknown commit"
    changes = subprocess.run(["git", "-C", REPO, "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    return head + (" with local changes" if changes else "")


def report(rows, verdicts, equivalent, path=None):
    """Print one verdict line per row in table order and the summary; 0 when every fault is caught"""
    counts = {name: 0 for name in LABELS}
    lines = [f"planted faults on {tree_name()}"]
    for row in rows:
        if row in equivalent:
            lines.append(f"{row['id']} listed as equivalent, not run: {row['expected']}")
            continue
        verdict, text = verdicts[row["id"]]
        counts[verdict] += 1
        lines.append(f"{row['id']} {LABELS[verdict]}: {text}")
    lines.append(f"planted faults: {counts['caught']} caught, {counts['missed']} not caught, "
                 f"{counts['broken']} broken, {counts['not run']} not run, {len(equivalent)} equivalent")
    for line in lines:
        print(line)
    if path:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    failed = counts["missed"] + counts["broken"] + counts["not run"]
    return 0 if failed == 0 and counts["caught"] >= 3 else 1


def select(args):
    rows = read_table()
    if not rows:
        sys.exit("mutate: the fault table is empty")
    wanted = args.ids.split(",") if args.ids else None
    unknown = [name for name in wanted or [] if name not in {row["id"] for row in rows}]
    if unknown:
        sys.exit(f"mutate: no row {', '.join(unknown)} in the fault table")
    selected = [row for row in rows if not wanted or row["id"] in wanted]
    missing = [row["id"] for row in selected if not row["expected"].strip()]
    if missing:
        sys.exit(f"mutate: no expected failure text for {', '.join(missing)}")
    equivalent = [row for row in selected if row["expected"].startswith(EQUIVALENT)]
    return selected, equivalent


def run(args):
    selected, equivalent = select(args)
    planted = [row for row in selected if row not in equivalent]
    os.makedirs(args.workdir, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: plant(row, args), planted))
    verdicts = {row["id"]: result for row, result in zip(planted, results)}
    return report(selected, verdicts, equivalent, args.verdicts)


def verdicts(args):
    """Judge the logs of an earlier run again, with the table's current expected texts"""
    selected, equivalent = select(args)
    results = {}
    for row in selected:
        if row in equivalent:
            continue
        log_path = os.path.join(args.workdir, row["id"] + ".log")
        result_path = os.path.join(args.workdir, row["id"] + ".json")
        if not os.path.exists(result_path) or not os.path.exists(log_path):
            results[row["id"]] = ("not run", f"no log of its check in {args.workdir}")
            continue
        with open(result_path) as handle:
            result = json.load(handle)
        if result.get("mutated") != row["mutated"] or result.get("check") != row["check"]:
            results[row["id"]] = ("not run", f"the log in {args.workdir} is of another fault or check")
            continue
        results[row["id"]] = judge(row, log_path, result["code"], result["seconds"], result["timeout"])
    return report(selected, results, equivalent, args.verdicts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw", help="append rows to the fault table")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--check", required=True, help="command that must fail on the fault")
    drawing.add_argument("--expect", required=True,
                         help="regular expression the check's output must match when it fails")
    drawing.add_argument("--operators", help="comma-separated subset of " + ",".join(OPERATORS))
    drawing.add_argument("files", nargs="+", help="paths relative to the repository")
    placing = commands.add_parser("place", help="append a row for a named line and operator")
    placing.add_argument("--file", required=True, help="path relative to the repository")
    placing.add_argument("--line", type=int, required=True)
    placing.add_argument("--operator", required=True, help="one of " + ",".join(OPERATORS))
    placing.add_argument("--check", required=True, help="command that must fail on the fault")
    placing.add_argument("--expect", required=True,
                         help="regular expression the check's output must match when it fails")
    running = commands.add_parser("run", help="plant every fault and run its check")
    running.add_argument("--ids", help="comma-separated row ids")
    running.add_argument("--workdir", default=os.path.join(REPO, "build", "mutants"))
    running.add_argument("--timeout", type=int, default=900)
    running.add_argument("--keep", action="store_true")
    running.add_argument("--jobs", type=int, default=1, help="faults run side by side")
    running.add_argument("--verdicts", help="also write the verdict lines to this file")
    judging = commands.add_parser("verdicts", help="verdict lines of every row from the logs of the last run")
    judging.add_argument("--ids", help="comma-separated row ids")
    judging.add_argument("--workdir", default=os.path.join(REPO, "build", "mutants"))
    judging.add_argument("--verdicts", help="also write the verdict lines to this file")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    if args.command == "place":
        place(args)
        return 0
    if args.command == "verdicts":
        return verdicts(args)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
