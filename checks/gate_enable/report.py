#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# report.py : worst clock-gate enable paths from the sign-off timing
# ---------------------------------------------------------------------------
import argparse
import csv
import sys
from pathlib import Path

GATE_CELL = "sg13g2_slgcp_1"
ENABLE_PIN = "GATE"

# Row kinds of the timing table; any other kind stops the report
KNOWN_ROWS = {"call", "cell", "cell_arc", "clock", "derived", "diode", "end", "loaded", "macro_pin",
              "origin", "pad", "port", "register", "sdc", "sink", "slack", "width", "worst"}

CHECKS = {"max": "setup", "min": "hold"}


class ReportError(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    gates = None
    paths = {}
    ended = False
    with path.open() as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in KNOWN_ROWS:
                raise ReportError(f"{path}:{number}: unknown row '{kind}'")
            if kind == "end":
                ended = True
            elif kind == "cell" and len(fields) > 3 and fields[1] == GATE_CELL:
                gates = set(fields[3:])
            elif kind == "slack":
                if len(fields) != 7:
                    raise ReportError(f"{path}:{number}: slack row with {len(fields)} fields")
                delay, check, endpoint, startpoint = fields[1], fields[2], fields[5], fields[6]
                instance, _, pin = endpoint.rpartition("/")
                if pin != ENABLE_PIN:
                    continue
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise ReportError(f"{path}:{number}: slack '{fields[4]}' is not a number") from None
                if delay not in CHECKS or check != CHECKS[delay]:
                    continue
                paths.setdefault(delay, {}).setdefault(instance, []).append((slack, startpoint))
    if not ended:
        raise ReportError(f"{path}: the table has no end row, so it was cut short")
    if not gates:
        raise ReportError(f"{path}: no {GATE_CELL} cells listed")
    return gates, paths


def worst_paths(folder, mode, corner):
    gates, paths = read_table(folder / mode / corner / "sta.tsv")
    rows = []
    for delay, check in CHECKS.items():
        found = paths.get(delay, {})
        missing = sorted(gates - set(found))
        if missing:
            raise ReportError(f"{mode} {corner}: no {check} check at the enable of {len(missing)} gates, "
                              f"first {missing[0]}")
        extra = sorted(set(found) - gates)
        if extra:
            raise ReportError(f"{mode} {corner}: {check} check at {extra[0]}/{ENABLE_PIN}, not a gate cell")
        slack, instance, startpoint = min((min(found[name])[0], name, min(found[name])[1]) for name in found)
        rows.append({"mode": mode, "corner": corner, "check": check, "gates": len(found),
                     "slack_ns": f"{slack:.3f}", "gate": instance, "from": startpoint})
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, type=Path, help="timing folder of a sign-off run")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    rows = []
    try:
        for mode in arguments.modes.split():
            for corner in arguments.corners.split():
                rows += worst_paths(arguments.timing, mode, corner)
    except (ReportError, OSError) as error:
        print(f"gate_enable: {error}")
        return 1

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with arguments.out.open("w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"{'mode':6} {'corner':16} {'check':6} {'gates':>5} {'slack':>8}  gate <- from")
    for row in rows:
        print(f"{row['mode']:6} {row['corner']:16} {row['check']:6} {row['gates']:>5} {row['slack_ns']:>8}  "
              f"{row['gate']} <- {row['from']}")
    negative = [row for row in rows if float(row["slack_ns"]) < 0]
    if negative:
        print(f"gate_enable: {len(negative)} enable checks fail")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
