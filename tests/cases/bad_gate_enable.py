#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_gate_enable.py : broken timing tables must stop the gate-enable report
# ---------------------------------------------------------------------------
import argparse
import subprocess
import sys
from pathlib import Path

REPORT = Path(__file__).resolve().parents[2] / "checks" / "gate_enable" / "report.py"
MODE = "func"
CORNER = "slow_1p08V_125C"


def drop_gate(lines):
    """Every enable check of the first gate removed."""
    gate = next(line.split("\t")[3] for line in lines if line.startswith("cell\tsg13g2_slgcp_1\t"))
    return [line for line in lines if not (line.startswith("slack\t") and f"\t{gate}/GATE\t" in line)]


def cut_short(lines):
    """The table without its end row."""
    return [line for line in lines if not line.startswith("end")]


def unknown_row(lines):
    """A row kind the report does not know."""
    return lines[:10] + ["path\tmax\tsetup\n"] + lines[10:]


def negative_slack(lines):
    """The first enable setup check at -0.1 ns."""
    result, done = [], False
    for line in lines:
        fields = line.split("\t")
        if not done and fields[0] == "slack" and fields[2] == "setup" and fields[5].endswith("/GATE"):
            fields[4] = "-0.100000"
            line, done = "\t".join(fields), True
        result.append(line)
    return result


CASES = {"drop_gate": ("no setup check at the enable", drop_gate),
         "cut_short": ("no end row", cut_short),
         "unknown_row": ("unknown row", unknown_row),
         "negative_slack": ("enable checks fail", negative_slack)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    source = arguments.timing / MODE / CORNER / "sta.tsv"
    if not source.is_file():
        print(f"bad_gate_enable: {source} is missing")
        return 1
    lines = source.read_text().splitlines(keepends=True)
    failures = 0
    for name, (message, change) in CASES.items():
        folder = arguments.out / name
        table = folder / MODE / CORNER / "sta.tsv"
        table.parent.mkdir(parents=True, exist_ok=True)
        table.write_text("".join(change(lines)))
        result = subprocess.run([sys.executable, str(REPORT), "--timing", str(folder), "--modes", MODE,
                                 "--corners", CORNER, "--out", str(folder / "gate_enable.csv")],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode == 0 or message not in output:
            print(f"{name}: the report did not fail with '{message}':\n{output}")
            failures += 1
        else:
            print(f"{name}: failed as it must, {output.strip().splitlines()[-1]}")
        table.unlink()
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
