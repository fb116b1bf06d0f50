#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run.py : every bench run of design.json at one clock period
# ---------------------------------------------------------------------------
import argparse
import concurrent.futures
import importlib.util
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]

# Runs and the bench verdict come from the shut check
_spec = importlib.util.spec_from_file_location("gate_shut", REPOSITORY / "checks" / "gate_shut" / "run.py")
shut = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(shut)

FIGURE_LINE = re.compile(r"^FIGURE sustained_msps .*$", re.M)
WORKLOAD = "test=workload"


def simulate(command, log_path, root, timeout):
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        process = subprocess.Popen(command, cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True, preexec_fn=shut.limits)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, log_path.read_text(errors="replace"), time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(usage="%(prog)s [options] -- COMMAND...")
    parser.add_argument("--work", required=True, help="folder of the run logs")
    parser.add_argument("--root", default=str(REPOSITORY), help="checkout whose design.json lists the runs")
    parser.add_argument("--period-ns", type=float, help="clk period, the first clock of design.json by default")
    parser.add_argument("--label", default="bench", help="name that leads every line of the report")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=900, help="time-out of one run in seconds")
    parser.add_argument("command", nargs="+", help="testbench program or simulator, before the plusargs")
    args = parser.parse_args()
    label = args.label
    root = Path(args.root).resolve()
    work = Path(args.work).resolve()

    try:
        design = shut.set_period(shut.read_design(root), args.period_ns)
    except (shut.CheckError, OSError, KeyError, ValueError) as error:
        print(f"{label}: FAIL\n  {error}")
        return 1
    if not shutil.which(args.command[0]):
        print(f"{label}: FAIL\n  no program {args.command[0]}")
        return 1

    # Logs of an earlier run are removed first
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    period = design["period_ns"]
    print(f"{label}: {len(design['runs'])} runs of {args.command[0]} at clk {period:g} ns, {args.jobs} jobs, "
          f"time-out {args.timeout:.0f} s")

    def one(run):
        name, plusargs = run
        log_path = work / f"{shut.file_name(name)}.log"
        status, text, seconds = simulate([*args.command, *plusargs, design["period"]], log_path, root, args.timeout)
        result, message = shut.judge(status, text, args.timeout)
        figure = FIGURE_LINE.search(text)
        return name, result, message, seconds, figure.group(0) if figure else None

    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(one, design["runs"]))
    total = time.monotonic() - start

    # Report
    width = max(len(name) for name, *_ in outcomes)
    lines = []
    for name, result, message, seconds, _ in outcomes:
        lines.append(f"{label}: {name:<{width}}  {result:<6}  {seconds:7.1f} s  {message[:110]}")
    figures = [figure for name, _, _, _, figure in outcomes if name.startswith(WORKLOAD) and figure]
    workload_runs = [name for name, *_ in outcomes if name.startswith(WORKLOAD)]
    lines.append(f"{label}: {figures[0]}" if figures else f"{label}: no FIGURE sustained_msps line from the workload run")
    passed = sum(result == "passed" for _, result, *_ in outcomes)
    verdict = "PASS" if passed == len(outcomes) and workload_runs and figures else "FAIL"
    lines.append(f"{label}: {passed} of {len(outcomes)} runs passed at clk {period:g} ns in {total:.0f} s, "
                 f"logs in {work}")
    lines.append(f"{label}: {verdict}")
    (work / "bench.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
