#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_table.py : power by class and register bank from sign-off
# ---------------------------------------------------------------------------
"""Sum the sign-off power check's instance table by cell class and by
register bank, for one or more runs side by side.

    power_table.py S11=path/instances.tsv S12=path/instances.tsv [--rst]
"""
import argparse
import csv
import re
import sys

CLASSES = [
    ("Flip-flops", lambda name, cell: re.search(r"sg13g2_(s?df|dll)", cell)),
    ("Clock gates", lambda name, cell: re.search(r"sg13g2_s?lgcp", cell)),
    ("Clock tree buffers", lambda name, cell: name.startswith("clkbuf")),
    ("Pads", lambda name, cell: cell.startswith("sg13g2_IOPad")),
    ("SRAMs", lambda name, cell: cell.startswith("RM_IHPSG13")),
    ("Other logic", lambda name, cell: True),
]

# Flip-flop banks, by instance name in the release 1.2 and 1.3 netlists
BANKS = [
    ("Channel shadows", r"\.u_state\.(shadow|g_shadow)"),
    ("Channel state", r"\.u_state\.(position|g_entry)"),
    ("Prompt sums", r"\.u_prompt\.(sum_|g_sum)"),
    ("Prompt dump holds", r"\.u_prompt\.(held_|g_held)"),
    ("S0 operand registers", r"\.u_state\.(\w+_used|step_count)"),
    ("Histogram pipeline", r"\.u_lane\d\.u_hist\."),
    ("Lane input and stages", r"\.u_lane\d\.[^.]+$"),
    ("Readout", r"^u_core\.u_readout\."),
    ("Register file and engine control", r"^u_core\.(u_reg_file|u_engine_ctrl)\."),
    ("Other flip-flops", r""),
]


def load(path):
    classes = {name: [0, 0.0] for name, _ in CLASSES}
    banks = {name: [0, 0.0] for name, _ in BANKS}
    total = 0.0
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"power_table: {path} has no column {field}")
        for row in reader:
            name, cell = row["instance"], row["cell"]
            try:
                power = float(row["total_w"]) * 1000.0
            except ValueError:
                sys.exit(f"power_table: {path}: unparsed power for {name}")
            rows += 1
            total += power
            for label, test in CLASSES:
                if test(name, cell):
                    classes[label][0] += 1
                    classes[label][1] += power
                    break
            if label == "Flip-flops":
                for bank, pattern in BANKS:
                    if re.search(pattern, name.split("$")[0]):
                        banks[bank][0] += 1
                        banks[bank][1] += power
                        break
    if rows == 0:
        sys.exit(f"power_table: {path} has no instances")
    return total, classes, banks


def table(title, keys, runs, key_index, total_row):
    width = max(len(key) for key in keys + [title, "Total"])
    header = [title.ljust(width)]
    for run, _ in runs:
        header += [f"{run} flops".rjust(10) if key_index == 2 else f"{run} cells".rjust(10), f"{run} mW".rjust(9)]
    lines = ["  ".join(header)]
    for key in keys:
        cells = [key.ljust(width)]
        for _, data in runs:
            count, power = data[key_index][key]
            cells += [f"{count:,}".rjust(10), f"{power:.2f}".rjust(9)]
        lines.append("  ".join(cells))
    if total_row:
        cells = ["Total".ljust(width)]
        for _, data in runs:
            cells += ["".rjust(10), f"{data[0]:.2f}".rjust(9)]
        lines.append("  ".join(cells))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="NAME=instances.tsv")
    args = parser.parse_args()
    runs = []
    for item in args.runs:
        if "=" not in item:
            sys.exit(f"power_table: {item}: expected NAME=PATH")
        name, path = item.split("=", 1)
        runs.append((name, load(path)))
    print("\n".join(table("Class", [name for name, _ in CLASSES], runs, 1, True)))
    print()
    print("\n".join(table("Flip-flop bank", [name for name, _ in BANKS], runs, 2, False)))


if __name__ == "__main__":
    main()
