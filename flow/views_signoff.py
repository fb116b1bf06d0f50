#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_signoff.py : parasitics and reports of a sign-off run
# ---------------------------------------------------------------------------
import argparse
import hashlib
import json
import os
import re
import shutil
import sys

WORST_INSTANCES = 10


def fail(message):
    print(f"views: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def role(corner):
    return corner.split("_")[0]


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
def read_run(args):
    """The run's report, checked to be of this very layout."""
    path = os.path.join(args.run, "report.json")
    if not os.path.exists(path):
        fail(f"{path} is missing: no sign-off run in {args.run}")
    report = json.load(open(path))
    # A run of a metal-only change also reads the DEF it started from, so
    # the layout is found by its path among the run's inputs.
    inputs = {os.path.normpath(name): digest for name, digest in report.get("inputs", {}).items()}
    for kind, file in (("layout", args.route_def), ("GDS", args.gds)):
        recorded = inputs.get(os.path.normpath(file))
        if recorded is None:
            fail(f"{path} names no {kind} {file} among its inputs")
        digest = sha256(file)
        if recorded != digest:
            fail(f"the run {args.run} read {file} with sha256 {recorded[:12]}, but it has {digest[:12]} now")
    print(f"views: run {args.run} ({report.get('verdict')}) is of {args.route_def}")
    return report


def items(report, check):
    return {item["name"]: item for item in report.get("checks", {}).get(check, {}).get("items", [])}


# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
def copy_parasitics(args):
    folder = os.path.join(args.out, "spef")
    os.makedirs(folder, exist_ok=True)
    for corner in args.corners:
        source = os.path.join(args.run, "parasitics", f"{corner}.spef")
        if not os.path.exists(source):
            fail(f"{source} is missing")
        shutil.copyfile(source, os.path.join(folder, f"sqm_chip_{corner}.spef"))


# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
def path_heads(path):
    """Start, end and slack of the first path of each group in a report."""
    heads, current = {}, {}
    for line in open(path):
        for key in ("Startpoint", "Endpoint", "Path Group"):
            if line.startswith(key + ":"):
                current[key] = line.split(":", 1)[1].strip()
        match = re.match(r"\s+(-?[\d.]+)\s+slack \((\w+)\)", line)
        if match:
            current["slack"] = f"{float(match.group(1)):.3f} ns ({match.group(2)})"
            heads.setdefault(current.get("Path Group", "-"), current)
            current = {}
    return list(heads.values())


def copy_timing(args, report):
    folder = os.path.join(args.out, "reports", "timing")
    os.makedirs(folder, exist_ok=True)
    copied = []
    for mode in args.modes:
        roles = set()
        for corner in args.corners:
            for kind in ("setup", "hold"):
                source = os.path.join(args.run, "timing", mode, corner, f"{kind}.rpt")
                if os.path.exists(source):
                    shutil.copyfile(source, os.path.join(folder, f"{mode}_{corner}_{kind}.rpt"))
                    copied.append((mode, corner, kind, source))
                    roles.add(role(corner))
        if not {"slow", "fast"} <= roles:
            fail(f"the run {args.run} has no timing of mode {mode} at both the slow and the fast corner")

    slack = items(report, "slack")
    lines = [f"{'check':<14} {'mode':<6} {'corner':<18} {'slack (ns)':>10}  path"]
    for mode in args.modes:
        for corner in args.corners:
            for check in ("setup", "hold", "output_setup", "output_hold", "recovery", "removal"):
                item = slack.get(f"{check}/{mode}/{corner}")
                if item is None:
                    continue
                value, _, path = item["text"].partition(" ns (at least 0), ")
                lines.append(f"{check:<14} {mode:<6} {corner:<18} {float(value):>10.3f}  {path}")
    if len(lines) == 1:
        fail(f"the run {args.run} holds no slack items")
    with open(os.path.join(folder, "summary.txt"), "w") as summary:
        summary.write(f"Worst slack by check on extracted parasitics, from {args.run}/report.json\n\n")
        summary.write("\n".join(lines) + "\n")
    return lines, copied


# ---------------------------------------------------------------------------
# IR drop
# ---------------------------------------------------------------------------
def worst_instances(path, nominal, count):
    """Instances with the largest drop, fill cells aside, one line each."""
    worst = {}
    with open(path) as table:
        next(table)
        for line in table:
            name, _, layer, x, y, voltage = line.rstrip("\n").split(",")
            if name.startswith(("FILL_", "DECAP_")):
                continue
            drop = abs(nominal - float(voltage))
            if drop > worst.get(name, (0.0,))[0]:
                worst[name] = (drop, float(x), float(y))
    ranked = sorted(worst.items(), key=lambda entry: -entry[1][0])[:count]
    return [(name.replace("\\", ""), drop, x, y) for name, (drop, x, y) in ranked]


def copy_ir(args, report):
    folder = os.path.join(args.out, "reports", "ir")
    os.makedirs(folder, exist_ok=True)
    drops = items(report, "ir")
    rows = []
    for net in args.supplies:
        log = os.path.join(args.run, "ir", f"{net}.log")
        table = os.path.join(args.run, "ir", f"{net}.voltage.csv")
        if not (os.path.exists(log) and os.path.exists(table)):
            fail(f"the run {args.run} has no static IR drop of {net}")
        text = open(log).read()
        block = re.search(r"#+ IR report #+\n(.*?)#+\n", text, re.S)
        nominal = re.search(r"Supply voltage\s*:\s*(\S+)", text)
        if not block or not nominal:
            fail(f"{log} holds no IR report")
        worst = worst_instances(table, float(nominal.group(1)), WORST_INSTANCES)
        item = drops.get(f"drop/{net}", {"text": "no item in report.json", "status": "-"})
        with open(os.path.join(folder, f"{net}.txt"), "w") as out:
            out.write(f"Static IR drop of {net}, from {args.run}/ir\n\n")
            out.write(f"sign-off: {item['text']} ({item['status']})\n\n")
            out.write(block.group(1))
            out.write(f"\n{'instance':<60} {'drop (mV)':>10} {'x (um)':>10} {'y (um)':>10}\n")
            for name, drop, x, y in worst:
                out.write(f"{name:<60} {drop * 1000:>10.3f} {x:>10.2f} {y:>10.2f}\n")
        rows.append((net, item, worst))
    return rows


# ---------------------------------------------------------------------------
# Excerpts
# ---------------------------------------------------------------------------
def write_excerpts(args, report, timing_lines, copied, ir_rows):
    out = []
    out.append(f"Sign-off run {args.run}, verdict {report.get('verdict')}, "
               f"on {args.route_def} (sha256 {sha256(args.route_def)[:12]})")
    out.append("")
    out.append("Timing on extracted parasitics (timing/summary.txt):")
    out.append("")
    out.extend("  " + line for line in timing_lines
               if line.split()[0] in ("check", "setup", "hold") and (line.split()[0] == "check"
                                                                     or role(line.split()[2]) in ("slow", "fast")))
    for mode, corner, kind, source in copied:
        if (kind, role(corner)) not in (("setup", "slow"), ("hold", "fast")):
            continue
        out.append("")
        out.append(f"Worst {kind} path of each group, {mode} at {corner} (timing/{mode}_{corner}_{kind}.rpt):")
        for head in path_heads(source):
            out.append(f"  {head.get('Path Group', '-'):<14} {head.get('slack', '-'):>18}  "
                       f"{head.get('Startpoint', '-')} -> {head.get('Endpoint', '-')}")
    out.append("")
    out.append("Static IR drop (ir/NET.txt):")
    out.append("")
    for net, item, worst in ir_rows:
        out.append(f"  {net:<4} {item['text']}")
        for name, drop, x, y in worst[:3]:
            out.append(f"       {name:<56} {drop * 1000:7.3f} mV at ({x:.2f}, {y:.2f})")
    with open(os.path.join(args.out, "excerpts.txt"), "w") as excerpts:
        excerpts.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Takes parasitics and reports from a sign-off run.")
    parser.add_argument("--run", required=True)
    parser.add_argument("--route-def", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--corners", required=True, type=str.split)
    parser.add_argument("--modes", required=True, type=str.split)
    parser.add_argument("--supplies", default="VDD VSS", type=str.split)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = read_run(args)
    copy_parasitics(args)
    timing_lines, copied = copy_timing(args, report)
    ir_rows = copy_ir(args, report)
    write_excerpts(args, report, timing_lines, copied, ir_rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
