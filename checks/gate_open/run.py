#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run.py : testbench runs with each clock gate held open
# ---------------------------------------------------------------------------
import argparse
import concurrent.futures
import csv
import importlib.util
import json
import re
import shutil
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
OPEN_BENCH = REPOSITORY / "tb" / "gate_open.sv"

# Build, gate list, clean runs and the bench verdict come from the shut check
_spec = importlib.util.spec_from_file_location("gate_shut", REPOSITORY / "checks" / "gate_shut" / "run.py")
shut = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(shut)
CheckError = shut.CheckError

SECTION_TITLE = "Clock gates"
LIST_HEADER = "Power-only gate"
LONG_HEADER = "Long-count gate"

# Runs beside the bench that judge long-count gates, with their time-out
LONG_RUNS = {"saturation": 900}

HELD_LINE = re.compile(r"^GATE_OPEN held (\S+)$", re.M)
EDGES_LINE = re.compile(r"^GATE_OPEN edges (\S+) (\d+) (\d+)$", re.M)


@dataclass
class Row:
    gate: str
    listed: bool
    long_run: str = None
    result: str = "missed"
    run: str = ""
    message: str = ""
    seconds: float = 0.0
    tried: list = field(default_factory=list)


# ---------------------------------------------------------------------------
# Power-only list
# ---------------------------------------------------------------------------
def section_text(text, title):
    lines = text.splitlines()
    heading = re.compile(r"^(\d+(?:\.\d+)*) +(.+)$")
    start = None
    for index in range(len(lines) - 1):
        match = heading.match(lines[index])
        if not match or not re.fullmatch(r"[-=~^]{3,}", lines[index + 1]):
            continue
        if start is not None:
            return lines[start:index]
        if match.group(2).strip() == title:
            start = index + 2
    if start is None:
        raise CheckError(f"no section '{title}'")
    return lines[start:]


def simple_tables(lines):
    """Simple reStructuredText tables, as lists of rows of cells."""
    border = re.compile(r"^=+( +=+)*$")
    index = 0
    while index < len(lines):
        if not border.match(lines[index]):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index])]
        rows = []
        borders = 1
        index += 1
        while index < len(lines) and borders < 3:
            line = lines[index]
            index += 1
            if border.match(line):
                borders += 1
                continue
            if not line.strip():
                raise CheckError("blank line inside a table")
            cells = [line[begin:(end if number < len(spans) - 1 else None)].strip()
                     for number, (begin, end) in enumerate(spans)]
            if cells[0] or not rows:
                rows.append(cells)
            else:
                rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
        if borders < 3:
            raise CheckError("table without its closing border")
        yield rows


def read_table(path, header_name, columns):
    lines = section_text(Path(path).read_text(), SECTION_TITLE)
    tables = [rows for rows in simple_tables(lines) if rows and rows[0][0] == header_name]
    if len(tables) != 1:
        raise CheckError(f"{len(tables)} tables headed '{header_name}' in section {SECTION_TITLE} of {path}")
    header, *entries = tables[0]
    if len(header) < columns or header[1] != "Unit":
        raise CheckError(f"the table '{header_name}' has no Unit column in {path}")
    if not entries:
        raise CheckError(f"the table '{header_name}' of {path} is empty")
    rows = []
    for cells in entries:
        gate = re.fullmatch(r"``([\w.\[\]]+)``", cells[0])
        unit = re.fullmatch(r"``([\w.\[\]*]+)``", cells[1])
        if not gate or not unit or len(cells) < columns:
            raise CheckError(f"unparsed row of the table '{header_name}': {' | '.join(cells)}")
        rows.append((f"u_core.{unit.group(1)}.{gate.group(1)}", cells))
    names = [name for name, _ in rows]
    if len(set(names)) != len(names):
        raise CheckError(f"a gate is listed twice in {path}")
    return rows


def read_power_only(path):
    return [name for name, _ in read_table(path, LIST_HEADER, 2)]


def read_long_count(path):
    """Gates that only a count past 65,536 shows, with the run that judges each, or none."""
    gates = {}
    for name, cells in read_table(path, LONG_HEADER, 4):
        run = re.fullmatch(r"``(\w+)``|none", cells[2])
        if not run:
            raise CheckError(f"unparsed run '{cells[2]}' of the table '{LONG_HEADER}'")
        gates[name] = (run.group(1) or "", cells[3])
    return gates


def expand(patterns, by_name, what):
    """Names with * for one level of the hierarchy, each matching at least one gate."""
    found = []
    for pattern in patterns:
        expression = re.compile(re.escape(pattern).replace(r"\*", r"[^.]+"))
        matches = [name for name in by_name if expression.fullmatch(name)]
        if not matches:
            raise CheckError(f"{what} gate {pattern} matches no gate of the design")
        found += matches
    if len(set(found)) != len(found):
        raise CheckError(f"a {what} gate is listed twice")
    return found


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
def judge(status, text, timeout, gate):
    if status is None:
        return "error", f"no verdict after {timeout:.0f} s"
    if status < 0:
        return "error", f"ended by signal {-status}"
    held = HELD_LINE.findall(text)
    if held != [gate]:
        return "error", f"gates held: {' '.join(held) or 'none'}"
    edges = {path: (int(count_in), int(count_out)) for path, count_in, count_out in EDGES_LINE.findall(text)}
    if gate in edges:
        count_in, count_out = edges[gate]
        if count_in == 0 or abs(count_in - count_out) > 1:
            return "error", f"the gate passed {count_out} of {count_in} edges while held open"
    result, message = shut.bench_verdict(status, text)
    if result == "passed" and gate not in edges:
        return "error", "passed without the count of held edges"
    return result, message


def open_runs(program, design, order, gates, listed, long_count, long_cases, work, root, jobs):
    folder = work / "runs"
    folder.mkdir()

    def one(index, gate):
        row = Row(gate, gate in listed)
        gate_folder = folder / f"{index:03d}_{shut.file_name(gate)}"
        gate_folder.mkdir()
        runs = order

        # A long-count gate is judged by its own long run only, or not at all
        if gate in long_count:
            row.long_run, reason = long_count[gate]
            if not row.long_run:
                row.result, row.message = "not judged", reason
                return row
            runs = [(row.long_run, [f"+test={row.long_run}", f"+cases={long_cases}"], LONG_RUNS[row.long_run])]

        for name, plusargs, limit in runs:
            status, text, seconds = shut.simulate(program, [*plusargs, f"+gate_open={gate}", design["period"]],
                                                  gate_folder / f"{shut.file_name(name)}.log", root, limit)
            result, message = judge(status, text, limit, gate)
            row.seconds += seconds
            row.tried.append(name)
            if result == "error" or (result == "failed" and not row.listed):
                row.result, row.run, row.message = result, name, message
                return row
            if result == "failed":
                row.result, row.run, row.message = "wrong", name, message
                return row
        row.result = "passed" if row.listed else "missed"
        row.message = f"all {len(runs)} runs passed"
        return row

    # Listed gates run every run, so they start first
    indexed = sorted(enumerate(gates), key=lambda item: (item[1] not in listed, item[0]))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(one, index, gate): index for index, gate in indexed}
        rows = {futures[future]: future.result() for future in concurrent.futures.as_completed(futures)}
    return [rows[index] for index in range(len(gates))]


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def write_reports(work, design, rows, clean, order, times, jobs, list_path):
    top = design["top"]
    with open(work / "gate_open.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["gate", "kind", "result", "run", "first_error", "seconds", "runs_tried"])
        for row in rows:
            kind = "power-only" if row.listed else "long-count" if row.long_run is not None else "functional"
            writer.writerow([shut.short_path(row.gate, top), kind, row.result, row.run,
                             row.message, f"{row.seconds:.1f}", len(row.tried)])

    results = ("failed", "passed", "missed", "wrong", "error", "not judged")
    counts = {result: sum(row.result == result for row in rows) for result in results}
    lines = [f"Clock gates held open, {len(rows)} gates, {jobs} jobs, clk {design['period_ns']:g} ns, "
             f"power-only list from {list_path}", ""]
    lines.append("Clean runs, in the order tried:")
    for name, _, limit in order:
        lines.append(f"  {name:<24} {clean[name].seconds:6.1f} s   time-out {limit:.0f} s")

    caught = {name: sum(row.result == "failed" and row.run == name for row in rows) for name, _, _ in order}
    if any(caught.values()):
        lines += ["", "Gates not listed, caught by the first failing run:"]
        lines += [f"  {name:<24} {count:4d}" for name, count in caught.items() if count]

    width = max([len("gate")] + [len(shut.short_path(row.gate, top)) for row in rows])
    sections = (("Power-only gates", lambda row: row.listed),
                ("Long-count gates", lambda row: row.long_run is not None),
                ("Misses", lambda row: row.result == "missed"),
                ("Errors", lambda row: row.result == "error"))
    for title, chosen in sections:
        selected = [row for row in rows if chosen(row)]
        if not selected:
            continue
        lines += ["", f"{title}:", f"  {'gate':<{width}}  {'result':<6}  {'runs':>4}  {'seconds':>7}  note"]
        for row in selected:
            note = f"{row.run}: {row.message}" if row.run else row.message
            lines.append(f"  {shut.short_path(row.gate, top):<{width}}  {row.result:<6}  {len(row.tried):4d}  "
                         f"{row.seconds:7.1f}  {note[:110]}")

    lines.append("")
    lines.append("Times: " + ", ".join(f"{name} {seconds:.0f} s" for name, seconds in times.items()))
    lines.append(f"gate_open: {counts['failed']} caught, {counts['passed']} power-only passed, "
                 f"{counts['missed']} missed, {counts['wrong']} listed but failed, {counts['error']} errors, "
                 f"{counts['not judged']} not judged as listed")
    (work / "gate_open.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return counts


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def check(args):
    root = Path(args.root).resolve()
    work = Path(args.work).resolve()
    models = [str(Path(path).resolve()) for path in args.models]
    extra = [str(Path(path).resolve()) for path in args.extra]
    missing = [path for path in [*models, *extra, str(OPEN_BENCH)] if not Path(path).is_file()]
    if missing:
        raise CheckError(f"no file {missing[0]}")
    design = shut.set_period(shut.read_design(root), args.period_ns)
    print(f"gate_open: clk {design['period_ns']:g} ns")
    list_path = Path(args.power_only or root / json.loads((root / "design.json").read_text())["spec"])
    listed = read_power_only(list_path)
    long_count = read_long_count(list_path)
    if args.long_cases:
        long_cases = Path(args.long_cases).resolve()
    needed = sorted({run for run, _ in long_count.values() if run})
    unknown_runs = [run for run in needed if run not in LONG_RUNS]
    if unknown_runs:
        raise CheckError(f"long-count run {unknown_runs[0]} is not a long run of the bench")
    if needed and not (args.long_cases and long_cases.is_dir()):
        raise CheckError(f"the long runs {', '.join(needed)} need their expected values, --long-cases")

    work.mkdir(parents=True, exist_ok=True)
    for name in ("clean", "runs", "gate_open.csv", "gate_open.txt", "gate_list.log"):
        path = work / name
        shutil.rmtree(path) if path.is_dir() else path.unlink(missing_ok=True)
    times = {}
    total = time.monotonic()

    # Build
    start = time.monotonic()
    program = shut.build(design, root, work, models, extra, args.jobs, OPEN_BENCH)
    times["build"] = time.monotonic() - start

    # Gate list against the power-only list
    gates = shut.list_gates(program, work, root, "GATE_OPEN")
    print(f"gate_open: {len(gates)} gates in the elaborated design, {len(listed)} listed as power-only")
    by_name = {shut.short_path(gate, design["top"]): gate for gate in gates}
    listed = {by_name[name] for name in expand(listed, by_name, "power-only")}
    long_names = expand(list(long_count), by_name, "long-count")
    long_count = {by_name[name]: long_count[pattern] for pattern in long_count
                  for name in expand([pattern], by_name, "long-count")}
    both = listed & set(long_count)
    if both or len(long_names) != len(long_count):
        raise CheckError("a gate is listed both as power-only and as long-count")
    if args.gate:
        absent = [name for name in args.gate if name not in by_name]
        if absent:
            raise CheckError(f"selected gate {absent[0]} matches no gate of the design")
        gates = [by_name[name] for name in args.gate]

    # Clean runs
    start = time.monotonic()
    outcomes = shut.clean_runs(program, design, work, root, args.jobs, args.timeout)
    times["clean runs"] = time.monotonic() - start
    failed = [(name, outcome) for name, _, outcome in outcomes if outcome.result != "passed"]
    for name, outcome in failed:
        print(f"gate_open: clean run {name} {outcome.result}: {outcome.message}")
    if failed:
        raise CheckError(f"{len(failed)} clean runs did not pass, see {work / 'clean'}")
    clean = {name: outcome for name, _, outcome in outcomes}

    # Shortest run first, each with a time-out well above its clean time
    ranked = sorted(enumerate(outcomes), key=lambda item: (item[1][2].seconds, item[0]))
    order = [(name, plusargs, min(args.timeout, max(shut.SHUT_FLOOR, shut.SHUT_FACTOR * outcome.seconds)))
             for _, (name, plusargs, outcome) in ranked]

    # Gate runs
    start = time.monotonic()
    rows = open_runs(program, design, order, gates, listed, long_count, args.long_cases and long_cases, work, root,
                     args.jobs)
    times["gate runs"] = time.monotonic() - start
    times["total"] = time.monotonic() - total

    counts = write_reports(work, design, rows, clean, order, times, args.jobs, list_path)
    return counts["missed"] == 0 and counts["wrong"] == 0 and counts["error"] == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--root", default=str(REPOSITORY), help="checkout whose design.json is built")
    parser.add_argument("--power-only", help="text holding the power-only table, the specification by default")
    parser.add_argument("--long-cases", help="folder of the expected values of the long runs")
    parser.add_argument("--gate", action="append", default=[], help="run only this gate, as reported")
    parser.add_argument("--extra", action="append", default=[], help="further bench file")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300, help="ceiling of one run in seconds")
    parser.add_argument("--period-ns", type=float, help="clk period, the first clock of design.json by default")
    parser.add_argument("models", nargs="+", help="kit cell and macro models")
    args = parser.parse_args()
    try:
        passed = check(args)
    except CheckError as error:
        print(f"gate_open: FAIL\n  {error}")
        return 1
    except (OSError, KeyError, ValueError) as error:
        print(f"gate_open: FAIL\n  {type(error).__name__}: {error}")
        return 1
    print("gate_open: PASS" if passed else "gate_open: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
