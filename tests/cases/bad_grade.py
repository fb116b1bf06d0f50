#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_grade.py : testbench runs at a clk period without its case set
# ---------------------------------------------------------------------------
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]

RUN_SECONDS = 120
VERDICT = re.compile(r"^BENCH (PASS|FAIL.*)$", re.M)


def run_bench(bench, root, period_ns, extra, log_path):
    command = [str(bench), "+verilator+seed+1", "+test=workload", *extra, f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=RUN_SECONDS)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode(errors="replace") + f"\nran past {RUN_SECONDS} s\n"
    log_path.write_text(" ".join(command) + "\n" + text)
    verdicts = VERDICT.findall(text)
    return verdicts[-1] if verdicts else "no verdict"


def judge(name, verdict, reason):
    if verdict.startswith("FAIL") and reason in verdict:
        print(f"{name}: BENCH {verdict}")
        return True
    print(f"{name}: expected BENCH FAIL naming \"{reason}\", got {verdict}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="built bench program")
    parser.add_argument("--out", required=True, help="build folder for the logs and the altered case set")
    parser.add_argument("--root", default=str(REPOSITORY), help="checkout whose tests/cases the bench reads")
    arguments = parser.parse_args()
    bench = Path(arguments.bench).resolve()
    root = Path(arguments.root).resolve()
    out = Path(arguments.out).resolve()
    if not bench.is_file():
        print(f"bad_grade: no bench program at {bench}")
        return 1
    out.mkdir(parents=True, exist_ok=True)
    passed = True

    # A period without a case set
    verdict = run_bench(bench, root, "7.0", [], out / "no_set.log")
    passed &= judge("period without a case set", verdict, "no case set for a clk period of 7.000 ns")

    # A copy of the 8.333 ns set that states another period
    source = root / "tests" / "cases" / "clk_8333ps"
    cases = out / "cases"
    shutil.rmtree(cases, ignore_errors=True)
    shutil.copytree(source, cases / source.name)
    (cases / source.name / "period_ns.txt").write_text("6.25\n")
    verdict = run_bench(bench, root, "8.333", [f"+cases={cases}"], out / "other_period.log")
    passed &= judge("case set of another period", verdict, "was written for a clk period of 6.250 ns")

    print("bad_grade: " + ("both runs failed on the case set" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
