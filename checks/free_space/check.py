#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check.py : free disk space before a whole sign-off run
# ---------------------------------------------------------------------------
import argparse
import os
import sys
from pathlib import Path

GB = 1e9


def parse_need(text):
    folder, _, amount = text.rpartition("=")
    if not folder:
        raise argparse.ArgumentTypeError(f"'{text}' is not FOLDER=GB")
    try:
        return Path(folder), float(amount)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' has no number of GB") from None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("needs", nargs="+", type=parse_need, metavar="FOLDER=GB",
                        help="space that the run writes under each folder")
    parser.add_argument("--tag", default="free space")
    arguments = parser.parse_args()

    # Folders on one file system share its free space, so their needs add up
    systems = {}
    for folder, amount in arguments.needs:
        real = folder.resolve()
        if not real.is_dir():
            print(f"{arguments.tag}: {folder} is not a folder")
            return 1
        device = os.stat(real).st_dev
        entry = systems.setdefault(device, {"folders": [], "need": 0.0, "free": 0.0})
        stat = os.statvfs(real)
        entry["folders"].append(str(real))
        entry["need"] += amount
        entry["free"] = stat.f_bavail * stat.f_frsize / GB

    short = False
    for entry in systems.values():
        folders = ", ".join(entry["folders"])
        verdict = "enough" if entry["free"] >= entry["need"] else "short"
        short |= verdict == "short"
        print(f"{arguments.tag}: {entry['free']:.1f} GB free, {entry['need']:.1f} GB needed, "
              f"{verdict} ({folders})")
    return 1 if short else 0


if __name__ == "__main__":
    sys.exit(main())
