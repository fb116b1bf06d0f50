#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# kit_drc_case.py : what the planted-fault cases of the kit's DRC share
# ---------------------------------------------------------------------------
# A case reads the final GDS, plants its fault in a copy, and runs one part
# of checks/kit_drc/run.py on a window around the fault. It passes only when
# the check fails and names every rule that the fault breaks.
import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks", "kit_drc", "run.py")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_path")
    parser.add_argument("out")
    parser.add_argument("--mp", type=int, default=4)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    layout = db.Layout()
    layout.read(args.gds)
    return args, layout, layout.top_cell()


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(path, options)


def judge(tag, args, part, bad, window, rules):
    """Run the check's part on the window of the copy; 0 when it fails on
    every rule given, 1 otherwise"""
    result = subprocess.run([sys.executable, CHECK, "--part", part, "--gds", bad, "--def", args.def_path,
                             "--out", os.path.join(args.out, "check"), "--window", window,
                             "--mp", str(args.mp), "--threads", str(args.threads)],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    missing = [rule for rule in rules if not re.search(rf"rule/{re.escape(rule)}: \d+ markers", result.stdout)]
    if result.returncode != 1 or missing or f"{part}-drc: FAIL" not in result.stdout:
        print(f"{tag}: the check exited {result.returncode} and did not name {' '.join(missing) or 'a failure'}")
        print(result.stderr, end="")
        return 1
    print(f"{tag}: the {part} check failed on {' and '.join(rules)}, as it must")
    return 0
