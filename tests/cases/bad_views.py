#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_views.py : broken copies of the hand-off views must fail their checks
# ---------------------------------------------------------------------------
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"


def block_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth, index = 0, text.index("{", start)
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
def lef_without_pin(views, folder):
    """The abstract loses the pin of rd_data[3]."""
    text = open(os.path.join(views, "lef", "sqm_chip.lef")).read()
    changed, count = re.subn(r"\n  PIN rd_data\[3\]\n.*?\n  END rd_data\[3\]\n", "\n", text, flags=re.S)
    path = os.path.join(folder, "sqm_chip.lef")
    open(path, "w").write(changed)
    return path, count == 1


def lib_without_arcs(views, folder):
    """The slow model loses the setup and hold arcs of adc_i[2]."""
    text = open(os.path.join(views, "lib", f"sqm_chip_{SLOW}.lib")).read()
    start = text.find('pin("adc_i[2]")')
    end = block_end(text, start)
    pin = text[start:end]
    removed = 0
    while "timing()" in pin:
        first = pin.index("timing()")
        pin = pin[:first] + pin[block_end(pin, first):]
        removed += 1
    path = os.path.join(folder, f"sqm_chip_{SLOW}.lib")
    open(path, "w").write(text[:start] + pin + text[end:])
    return path, start >= 0 and removed > 0


def lib_without_clock(views, folder):
    """The slow model no longer marks adc_clk as a clock."""
    text = open(os.path.join(views, "lib", f"sqm_chip_{SLOW}.lib")).read()
    changed, count = re.subn(r'(pin\("adc_clk"\) \{\s*direction : input;\s*)clock : true;\s*', r"\1", text)
    path = os.path.join(folder, f"sqm_chip_{SLOW}_clock.lib")
    open(path, "w").write(changed)
    return path, count == 1


def lib_fast_from_slow(views, folder):
    """The fast model written with the slow corner loaded, as a session with
    several corners would write it."""
    paths = []
    for corner in (SLOW, "typ_1p20V_25C", FAST):
        source = os.path.join(views, "lib", f"sqm_chip_{corner}.lib")
        target = os.path.join(folder, f"sqm_chip_{corner}.lib" if corner != FAST else f"sqm_chip_{FAST}_slow.lib")
        shutil.copyfile(source if corner != FAST else os.path.join(views, "lib", f"sqm_chip_{SLOW}.lib"), target)
        paths.append(target)
    return paths, True


def spef_without_net(views, folder):
    """The slow SPEF loses one net that joins a driver to its loads."""
    lines = open(os.path.join(views, "spef", f"sqm_chip_{SLOW}.spef")).readlines()
    names, start, end, connections = {}, None, None, 0
    for index, line in enumerate(lines):
        if start is None and re.match(r"\*\d+ ", line) and "*D_NET" not in line:
            key, name = line.split(None, 1)
            names[key] = name.strip()
        if line.startswith("*D_NET"):
            start, connections = index, 0
        elif start is not None and line.startswith(("*I ", "*P ")):
            connections += 1
        elif start is not None and line.startswith("*END"):
            if connections >= 2:
                end = index
                break
            start = None
    path = os.path.join(folder, f"sqm_chip_{SLOW}.spef")
    if end is None:
        return path, False
    net = names.get(lines[start].split()[1], lines[start].split()[1])
    print(f"spef_without_net: drops net {net}")
    with open(path, "w") as out:
        out.writelines(lines[:start] + lines[end + 1:])
    return path, True


def pins_changed(pins, folder):
    """Pad 12 moved by 1 um in the committed table."""
    text = open(pins).read()
    changed, count = re.subn(r"^(12\s+\w+\s+)(\d+)\.(\d)", lambda found: found.group(1)
                             + f"{int(found.group(2)) + 1}.{found.group(3)}", text, count=1, flags=re.M)
    path = os.path.join(folder, "pins.rst")
    open(path, "w").write(changed)
    return path, count == 1


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Broken views must fail their checks.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tool", required=True)
    parser.add_argument("--pin-table", required=True)
    parser.add_argument("--pins", default="doc/pins.rst")
    parser.add_argument("--rtl", default="rtl/sqm_chip.sv")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    check = ["python3", "flow/check_views.py", "--tool", args.tool, "--work", os.path.join(args.out, "logs")]
    ports = ["--rtl", args.rtl, "--netlist", os.path.join(args.views, "netlist", "sqm_chip.v")]
    sdc = ["--sdc", os.path.join(args.views, "sdc", "sqm_chip_func.sdc")]
    pads = ["--pads", os.path.join(args.views, "logs", "pads.tsv")]
    cases = [
        ("lef_without_pin", lambda: lef_without_pin(args.views, args.out),
         lambda path: check + ["lef", path] + pads + ports, "FAIL  lef    signal pins"),
        ("lib_without_arcs", lambda: lib_without_arcs(args.views, args.out),
         lambda path: check + ["lib", path] + sdc + pads + ports, "FAIL  lib    arcs"),
        ("lib_without_clock", lambda: lib_without_clock(args.views, args.out),
         lambda path: check + ["lib", path] + sdc + pads + ports, "FAIL  lib    clock pins"),
        ("lib_fast_from_slow", lambda: lib_fast_from_slow(args.views, args.out),
         lambda paths: check + ["corners"] + paths, "FAIL  lib    corners"),
        ("spef_without_net", lambda: spef_without_net(args.views, args.out),
         lambda path: check + ["spef", path, "--netlist", ports[3]], "FAIL  spef   annotation"),
        ("pins_changed", lambda: pins_changed(args.pins, args.out),
         lambda path: shlex.split(args.pin_table) + ["--check", path], "differs from a fresh table"),
    ]

    failures = 0
    for name, edit, command, expected in cases:
        path, edited = edit()
        if not edited:
            print(f"{name}: the edit found nothing to change")
            failures += 1
            continue
        result = subprocess.run(command(path), capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(args.out, f"{name}.log"), "w") as log:
            log.write(output)
        caught = result.returncode != 0 and expected in output
        print(f"{name}: check {'failed as it must' if caught else 'did not fail as expected'}")
        for line in output.splitlines():
            if line.startswith("FAIL") or "differs" in line:
                print(f"    {line}")
        failures += not caught
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
