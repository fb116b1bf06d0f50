#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare.py : testbench logs of two revisions, line by line
# ---------------------------------------------------------------------------
import argparse
import difflib
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

KEPT = ("INFO ", "FIGURE ")


class CompareError(Exception):
    pass


def read_log(path):
    lines = path.read_text(errors="replace").splitlines()
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        raise CompareError(f"{path} has no BENCH line")
    return verdicts[-1], [line.rstrip() for line in lines if line.startswith(KEPT)]


def read_reasons(path):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    reasons = []
    for number, entry in enumerate(table.get("difference", []), 1):
        unknown = set(entry) - {"run", "before", "after", "same_except", "reason"}
        if unknown or not entry.get("reason"):
            raise CompareError(f"{path}: difference {number} has unknown keys {sorted(unknown)} or no reason")
        reasons.append({
            "run": entry.get("run", "*"),
            "before": re.compile(entry.get("before", "")),
            "after": re.compile(entry.get("after", "")),
            "same_except": re.compile(entry["same_except"]) if "same_except" in entry else None,
            "reason": entry["reason"],
            "used": 0,
        })
    return reasons


# Pairs of differing lines, one side None where a line was added or dropped
def differences(before, after):
    matcher = difflib.SequenceMatcher(a=before, b=after, autojunk=False)
    for tag, low_a, high_a, low_b, high_b in matcher.get_opcodes():
        if tag == "equal":
            continue
        old = before[low_a:high_a]
        new = after[low_b:high_b]
        if len(old) == len(new):
            yield from zip(old, new)
        else:
            yield from ((line, None) for line in old)
            yield from ((None, line) for line in new)


def explain(reasons, run, old, new):
    for entry in reasons:
        if not fnmatch.fnmatchcase(run, entry["run"]):
            continue
        if not (entry["before"].fullmatch(old or "") and entry["after"].fullmatch(new or "")):
            continue
        # Lines that differ only where the pattern matches
        mask = entry["same_except"]
        if mask and (old is None or new is None or mask.sub("#", old) != mask.sub("#", new)):
            continue
        entry["used"] += 1
        return entry["reason"]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", type=Path, required=True, help="logs of the earlier revision, RUN.log")
    parser.add_argument("--after", type=Path, required=True, help="logs of the later revision, RUN.log")
    parser.add_argument("--reasons", type=Path, required=True, help="TOML list of explained differences")
    parser.add_argument("--report", type=Path, help="text report of every differing line")
    arguments = parser.parse_args()

    rows = []
    faults = []
    try:
        reasons = read_reasons(arguments.reasons)
        runs = sorted({path.stem for folder in (arguments.before, arguments.after)
                       for path in folder.glob("*.log")})
        if not runs:
            raise CompareError("no logs to compare")
        compared = 0
        for run in runs:
            paths = [arguments.before / f"{run}.log", arguments.after / f"{run}.log"]
            missing = [str(path) for path in paths if not path.is_file()]
            if missing:
                faults.append(f"{run}: no log {', '.join(missing)}")
                continue
            (verdict_old, old), (verdict_new, new) = read_log(paths[0]), read_log(paths[1])
            compared += max(len(old), len(new))
            if verdict_old != verdict_new:
                faults.append(f"{run}: verdict '{verdict_old}' became '{verdict_new}'")
            for line_old, line_new in differences(old, new):
                reason = explain(reasons, run, line_old, line_new)
                rows.append((run, line_old or "(none)", line_new or "(none)", reason or "UNEXPLAINED"))
                if reason is None:
                    faults.append(f"{run}: unexplained difference '{line_old}' -> '{line_new}'")
        for entry in reasons:
            if not entry["used"]:
                faults.append(f"reason '{entry['reason']}' matches no difference")
    except (CompareError, OSError, tomllib.TOMLDecodeError, re.error) as error:
        print(f"compare: {error}")
        return 1

    text = [f"{len(runs)} runs, {compared} INFO and FIGURE lines, {len(rows)} differing"]
    for run, line_old, line_new, reason in rows:
        text += [f"run {run}", f"  before  {line_old}", f"  after   {line_new}", f"  reason  {reason}"]
    text += [f"FAULT {fault}" for fault in faults]
    text.append("compare: " + ("FAIL" if faults else "PASS"))
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("\n".join(text) + "\n")
    print("\n".join(text if len(text) < 60 else text[:1] + text[-len(faults) - 1:]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
