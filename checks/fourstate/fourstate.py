#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# fourstate.py : four-state reset simulation of the RTL or a netlist
# ---------------------------------------------------------------------------
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time


def run(command, log, timeout):
    # A process group of its own lets a time-out end the simulator's children too
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        "fourstate_tb.sv"))
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    missing = [path for path in args.sources + [args.bench] if not os.path.isfile(path)]
    if missing:
        print(f"fourstate: FAIL\n  no file {missing[0]}")
        return 1

    os.makedirs(args.work, exist_ok=True)
    command = shlex.split(args.simulator) + args.sources + [args.bench]
    log_path = os.path.join(args.work, "simulation.log")
    start = time.time()
    fault = None
    with open(log_path, "w") as log:
        log.write(shlex.join(command) + "\n")
        log.flush()
        try:
            status = run(command, log, args.timeout)
        except subprocess.TimeoutExpired:
            fault = f"simulation ran past {args.timeout} s"
        except OSError as error:
            fault = f"simulation did not start: {error}"
    seconds = time.time() - start

    # Only the bench's own PASS line and a clean exit pass
    lines = open(log_path).read().splitlines()
    reported = [line for line in lines if "fourstate:" in line]
    for line in reported or lines[-10:]:
        print(re.sub(r"^.*?fourstate:", "fourstate:", line))
    print(f"simulation: {seconds:.0f} s, log in {log_path}")
    if fault is None and status != 0:
        fault = f"simulation failed (exit {status})"
    if fault is None and not any(line.startswith("fourstate: PASS") for line in lines):
        fault = "no PASS line from the testbench"
    if fault:
        print(f"fourstate: FAIL\n  {fault}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
