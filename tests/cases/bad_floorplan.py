#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_floorplan.py : broken copies of a placed DEF must fail the check
# ---------------------------------------------------------------------------
import os
import re
import subprocess
import sys

CHECK = ["python3", "flow/check_floorplan.py", "--settings", "flow/settings.tcl", "--def"]


def flip_macro(text):
    """The lower SRAM of lane 0 placed upright, its pins facing the core edge."""
    pattern = r"(- \S*u_lane0\S*u_ram_i\S*u_mem\S* RM_IHPSG13\S+ .*?\) )FS"
    changed, count = re.subn(pattern, r"\1N", text, count=1)
    return changed, count


def cell_into_notch(text):
    """One placed standard cell moved into the middle of the notch."""
    boxes = [[int(value) for value in found] for found in
             re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]
    notch = max(boxes, key=lambda box: (box[2], box[3]))
    x = (notch[0] + notch[2]) // 2
    y = (notch[1] + notch[3]) // 2
    pattern = r"(- \S+ sg13g2_(?!IOPad|Filler|Corner)\w+ \+ PLACED \( )\d+ \d+( \))"
    changed, count = re.subn(pattern, rf"\g<1>{x} {y}\g<2>", text, count=1)
    return changed, count


CASES = {
    "flipped_macro": (flip_macro, "SRAM orientations as set"),
    "cell_in_notch": (cell_into_notch, "notch free of cells"),
}


def main():
    source, folder = sys.argv[1], sys.argv[2]
    os.makedirs(folder, exist_ok=True)
    text = open(source).read()
    failures = 0
    for name, (edit, item) in CASES.items():
        changed, count = edit(text)
        if count != 1:
            print(f"{name}: the edit found nothing to change")
            failures += 1
            continue
        path = os.path.join(folder, f"{name}.def")
        with open(path, "w") as bad:
            bad.write(changed)
        result = subprocess.run(CHECK + [path], capture_output=True, text=True)
        caught = result.returncode != 0 and f"FAIL  {item}" in result.stdout
        print(f"{name}: check {'failed as it must' if caught else 'did not fail'} on '{item}'")
        for line in result.stdout.splitlines():
            if line.startswith("FAIL"):
                print(f"    {line}")
        failures += not caught
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
