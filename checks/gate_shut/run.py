#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run.py : testbench runs with each clock gate held shut
# ---------------------------------------------------------------------------
import argparse
import concurrent.futures
import csv
import json
import os
import re
import resource
import shutil
import signal
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
SHUT_BENCH = REPOSITORY / "tb" / "gate_shut.sv"

PREFIX = "Vbench"
SEED = "+verilator+seed+1"
LOG_BYTES = 50_000_000

VERILATOR = ["verilator", "--cc", "--exe", "--main", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-initial", "unique", "--x-assign", "unique", "--prefix", PREFIX, "-o", "bench",
             "--output-split-cfuncs", "1000"]

# A coroutine over this size is compiled without optimization
LONG_PROCESS = 100_000

# Time-outs
BUILD_SECONDS = 1800
LIST_SECONDS = 120
SHUT_FLOOR = 60
SHUT_FACTOR = 20

HELD_LINE = re.compile(r"^GATE_SHUT held (\S+)$", re.M)
EDGES_LINE = re.compile(r"^GATE_SHUT edges (\S+) (\d+)$", re.M)
ASSERTION = re.compile(r"^.*%Error: .*Assertion failed.*$", re.M)


class CheckError(Exception):
    pass


@dataclass
class Outcome:
    result: str
    message: str
    seconds: float


@dataclass
class Row:
    gate: str
    result: str = "missed"
    run: str = ""
    message: str = ""
    seconds: float = 0.0
    tried: list = field(default_factory=list)


# ---------------------------------------------------------------------------
# Design and bench
# ---------------------------------------------------------------------------
def read_design(root):
    path = root / "design.json"
    if not path.is_file():
        raise CheckError(f"no {path}")
    design = json.loads(path.read_text())
    bench = design.get("bench") or {}
    files = [*design["files"], *bench.get("files", [])]
    missing = [name for name in files if not (root / name).is_file()]
    if missing:
        raise CheckError(f"no file {missing[0]} in {root}")
    runs = [(entry.replace(" ", ",").replace("+", ""), entry.split()) for entry in bench.get("plusargs", [])]
    if not runs:
        raise CheckError("design.json lists no bench runs")
    return {
        "top": bench["top"],
        "files": files,
        "include": [*bench.get("inc", []), *design.get("inc", [])],
        "defines": bench.get("defines", []),
        "timescale": bench.get("timescale", "1ns/1ps"),
        "runs": runs,
        "period_ns": design["clocks"][0]["period_ns"],
        "period": f"+period_ns={design['clocks'][0]['period_ns']}",
    }


def set_period(design, period_ns):
    """Another clk period than the first clock of design.json, for every run."""
    if period_ns:
        design["period_ns"] = period_ns
        design["period"] = f"+period_ns={period_ns:g}"
    return design


# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
def build_environment():
    # A make above would hand its job server to the build through MAKEFLAGS
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL"):
        environment.pop(name, None)
    return environment


def call(command, log_path, cwd, timeout, environment=None):
    with open(log_path, "a") as log:
        log.write(" ".join(str(word) for word in command) + "\n")
        log.flush()
        process = subprocess.Popen(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                   env=environment, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log_path}")


def first_error(log_path):
    text = log_path.read_text(errors="replace")
    match = re.search(r"^.*(%Error|error:).*$", text, re.M)
    return match.group(0).strip()[:200] if match else "no error line"


# Verilator inlines the testbench's tasks into one process of some 200,000
# lines, which the compiler takes minutes to optimize. Each such process is
# moved into a file of its own and compiled as slow code without
# optimization, and the rest keeps -O1.
def set_long_processes_aside(obj):
    slow = []
    for source in sorted(obj.glob(f"{PREFIX}___024root__*.cpp")):
        outline = []
        kept = []
        long_bodies = []
        body = None
        for line in source.read_text(errors="surrogateescape").splitlines(keepends=True):
            if body is None:
                if line[:1].isalpha() and line.endswith(") {\n"):
                    body = [line]
                else:
                    outline.append(line)
                    kept.append(line)
                continue
            body.append(line)
            if line != "}\n":
                continue
            prototype = body[0][:-3] + ";\n"
            outline.append(prototype)
            if body[0].startswith("VlCoroutine ") and sum(len(text) for text in body) > LONG_PROCESS:
                long_bodies.append(body)
                kept.append(prototype)
            else:
                kept.extend(body)
            body = None
        if body is not None:
            raise CheckError(f"unparsed end of {source}")
        for number, long_body in enumerate(long_bodies):
            stem = f"{source.stem}_slow{number}"
            (obj / f"{stem}.cpp").write_text("".join(outline + long_body), errors="surrogateescape")
            slow.append(stem)
        if long_bodies:
            source.write_text("".join(kept), errors="surrogateescape")
    if slow:
        with open(obj / f"{PREFIX}_classes.mk", "a") as rules:
            rules.write("\nVM_PARALLEL_BUILDS = 1\n")
            for stem in slow:
                rules.write(f"VM_CLASSES_SLOW += {stem}\n")
    return slow


def build(design, root, work, models, extra, jobs, bench=SHUT_BENCH):
    obj = work / "obj"
    shutil.rmtree(obj, ignore_errors=True)
    log_path = work / "build.log"
    log_path.write_text("")
    folders = [*design["include"], *sorted({str(Path(name).parent) for name in design["files"]}), "."]
    command = [*VERILATOR, "--timescale", design["timescale"], "--top-module", design["top"],
               "--output-groups", str(jobs), "--Mdir", str(obj),
               *(f"-D{define}" for define in design["defines"]),
               *(f"-I{folder}" for folder in dict.fromkeys(folders)),
               *models, *design["files"], *([str(bench)] if bench else []), *extra]
    if call(command, log_path, root, BUILD_SECONDS) != 0:
        raise CheckError(f"the bench does not build: {first_error(log_path)}")
    slow = set_long_processes_aside(obj)
    with open(log_path, "a") as log:
        log.write(f"compiled without optimization: {' '.join(slow) or 'none'}\n")
    command = ["make", "-s", "-C", str(obj), "-f", f"{PREFIX}.mk", "-j", str(jobs),
               "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    if call(command, log_path, root, BUILD_SECONDS, build_environment()) != 0:
        raise CheckError(f"the bench does not compile: {first_error(log_path)}")
    program = obj / "bench"
    if not program.is_file():
        raise CheckError(f"no program at {program}")
    return program


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
def limits():
    resource.setrlimit(resource.RLIMIT_CORE, (0, 0))
    resource.setrlimit(resource.RLIMIT_FSIZE, (LOG_BYTES, LOG_BYTES))


def simulate(program, arguments, log_path, root, timeout):
    command = [str(program), SEED, *arguments]
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        process = subprocess.Popen(command, cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True, preexec_fn=limits)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, log_path.read_text(errors="replace"), time.monotonic() - start


def bench_verdict(status, text):
    """The bench's own report decides. Anything it did not report is an error."""
    lines = text.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line.strip() for line in lines if line.startswith("ERROR ")]
    assertion = ASSERTION.search(text)
    if any(line.startswith("BENCH FAIL") for line in verdicts):
        return "failed", (errors or [line for line in verdicts if line.startswith("BENCH FAIL")])[0]
    if assertion:
        return "failed", assertion.group(0).strip()
    if status == 0 and verdicts and verdicts[-1] == "BENCH PASS" and "%Error" not in text:
        return "passed", "BENCH PASS"
    return "error", f"no verdict from the bench (exit {status})"


def judge(status, text, timeout, gate=None):
    if status is None:
        return "error", f"no verdict after {timeout:.0f} s"
    if status < 0:
        return "error", f"ended by signal {-status}"
    held = HELD_LINE.findall(text)
    if held != ([gate] if gate else []):
        return "error", f"gates held: {' '.join(held) or 'none'}"
    edges = {path: int(count) for path, count in EDGES_LINE.findall(text)}
    if gate and edges.get(gate, 0):
        return "error", f"the gate gave {edges[gate]} edges while held shut"
    result, message = bench_verdict(status, text)
    if result == "passed" and gate and gate not in edges:
        return "error", "passed without the count of held edges"
    return result, message


def list_gates(program, work, root, probe="GATE_SHUT"):
    log_path = work / "gate_list.log"
    status, text, _ = simulate(program, ["+gate_list"], log_path, root, LIST_SECONDS)
    if status != 0:
        raise CheckError(f"the gate list run failed (exit {status}), see {log_path}")
    gates = sorted(set(re.findall(rf"^{probe} gate (\S+)$", text, re.M)), key=natural)
    cells = sorted(set(re.findall(rf"^{probe} cell (\S+)$", text, re.M)), key=natural)
    if not gates:
        raise CheckError(f"the elaborated design holds no clock_gate, see {log_path}")
    outside = [cell for cell in cells if cell.rsplit(".", 1)[0] not in gates]
    if outside:
        raise CheckError(f"gate cell outside a clock_gate wrapper: {outside[0]}")
    empty = [gate for gate in gates if not any(cell.rsplit(".", 1)[0] == gate for cell in cells)]
    if empty:
        raise CheckError(f"clock_gate without a gate cell: {empty[0]}")
    return gates


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def file_name(text):
    return re.sub(r"[^\w.=-]+", "_", text).strip("_")


# ---------------------------------------------------------------------------
# Clean runs and gate runs
# ---------------------------------------------------------------------------
def clean_runs(program, design, work, root, jobs, timeout):
    folder = work / "clean"
    folder.mkdir()

    def one(run):
        name, plusargs = run
        status, text, seconds = simulate(program, [*plusargs, design["period"]], folder / f"{file_name(name)}.log",
                                         root, timeout)
        result, message = judge(status, text, timeout)
        return name, plusargs, Outcome(result, message, seconds)

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(one, design["runs"]))


def shut_runs(program, design, order, gates, work, root, jobs):
    folder = work / "runs"
    folder.mkdir()

    def one(index, gate):
        row = Row(gate)
        gate_folder = folder / f"{index:03d}_{file_name(gate)}"
        gate_folder.mkdir()
        for name, plusargs, limit in order:
            status, text, seconds = simulate(program, [*plusargs, f"+gate_shut={gate}", design["period"]],
                                             gate_folder / f"{file_name(name)}.log", root, limit)
            result, message = judge(status, text, limit, gate)
            row.seconds += seconds
            row.tried.append(name)
            if result != "passed":
                row.result, row.run, row.message = result, name, message
                return row
        row.message = f"all {len(order)} runs passed"
        return row

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(one, range(len(gates)), gates))


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def short_path(gate, top):
    for prefix in (f"{top}.dut.", f"{top}."):
        if gate.startswith(prefix):
            return gate[len(prefix):]
    return gate


def write_reports(work, design, rows, clean, order, times, jobs):
    with open(work / "gate_shut.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["gate", "result", "run", "first_error", "seconds", "runs_tried"])
        for row in rows:
            writer.writerow([short_path(row.gate, design["top"]), row.result, row.run, row.message,
                             f"{row.seconds:.1f}", len(row.tried)])

    counts = {result: sum(row.result == result for row in rows) for result in ("failed", "missed", "error")}
    width = max([len("gate")] + [len(short_path(row.gate, design["top"])) for row in rows])
    run_width = max([len("run")] + [len(row.run) for row in rows])
    lines = [f"Clock gates held shut, {len(rows)} gates, {jobs} jobs, clk {design['period_ns']:g} ns", ""]
    lines.append("Clean runs, in the order tried:")
    for name, _, limit in order:
        lines.append(f"  {name:<24} {clean[name].seconds:6.1f} s   time-out {limit:.0f} s")
    lines += ["", f"{'gate':<{width}}  {'result':<6}  {'run':<{run_width}}  {'seconds':>7}  first error"]
    for row in rows:
        lines.append(f"{short_path(row.gate, design['top']):<{width}}  {row.result:<6}  {row.run:<{run_width}}  "
                     f"{row.seconds:7.1f}  {row.message[:110]}")
    lines.append("")
    lines.append("Times: " + ", ".join(f"{name} {seconds:.0f} s" for name, seconds in times.items()))
    lines.append(f"gate_shut: {counts['failed']} caught, {counts['missed']} missed, {counts['error']} errors")
    (work / "gate_shut.txt").write_text("\n".join(lines) + "\n")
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
    missing = [path for path in [*models, *extra, str(SHUT_BENCH)] if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"no file {missing[0]}")
    design = set_period(read_design(root), args.period_ns)
    print(f"gate_shut: clk {design['period_ns']:g} ns")

    work.mkdir(parents=True, exist_ok=True)
    for name in ("clean", "runs", "gate_shut.csv", "gate_shut.txt", "gate_list.log"):
        path = work / name
        shutil.rmtree(path) if path.is_dir() else path.unlink(missing_ok=True)
    times = {}
    total = time.monotonic()

    # Build
    start = time.monotonic()
    program = build(design, root, work, models, extra, args.jobs)
    times["build"] = time.monotonic() - start

    # Gate list
    gates = list_gates(program, work, root)
    print(f"gate_shut: {len(gates)} gates in the elaborated design")
    if args.gate:
        by_name = {short_path(gate, design["top"]): gate for gate in gates}
        absent = [name for name in args.gate if name not in by_name]
        if absent:
            raise CheckError(f"selected gate {absent[0]} matches no gate of the design")
        gates = [by_name[name] for name in args.gate]

    # Clean runs
    start = time.monotonic()
    outcomes = clean_runs(program, design, work, root, args.jobs, args.timeout)
    times["clean runs"] = time.monotonic() - start
    failed = [(name, outcome) for name, _, outcome in outcomes if outcome.result != "passed"]
    for name, outcome in failed:
        print(f"gate_shut: clean run {name} {outcome.result}: {outcome.message}")
    if failed:
        raise CheckError(f"{len(failed)} clean runs did not pass, see {work / 'clean'}")
    clean = {name: outcome for name, _, outcome in outcomes}

    # Shortest run first, each with a time-out well above its clean time
    ranked = sorted(enumerate(outcomes), key=lambda item: (item[1][2].seconds, item[0]))
    order = [(name, plusargs, min(args.timeout, max(SHUT_FLOOR, SHUT_FACTOR * outcome.seconds)))
             for _, (name, plusargs, outcome) in ranked]

    # Gate runs
    start = time.monotonic()
    rows = shut_runs(program, design, order, gates, work, root, args.jobs)
    times["gate runs"] = time.monotonic() - start
    times["total"] = time.monotonic() - total

    counts = write_reports(work, design, rows, clean, order, times, args.jobs)
    return counts["missed"] == 0 and counts["error"] == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--root", default=str(REPOSITORY), help="checkout whose design.json is built")
    parser.add_argument("--extra", action="append", default=[], help="further bench file")
    parser.add_argument("--gate", action="append", default=[], help="run only this gate, as reported")
    parser.add_argument("-j", "--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=float, default=300, help="ceiling of one run in seconds")
    parser.add_argument("--period-ns", type=float, help="clk period, the first clock of design.json by default")
    parser.add_argument("models", nargs="+", help="kit cell and macro models")
    args = parser.parse_args()
    try:
        passed = check(args)
    except CheckError as error:
        print(f"gate_shut: FAIL\n  {error}")
        return 1
    except (OSError, KeyError, ValueError) as error:
        print(f"gate_shut: FAIL\n  {type(error).__name__}: {error}")
        return 1
    print("gate_shut: PASS" if passed else "gate_shut: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
