#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_gds.py : edited GDS copies must fail the mask comparison
# ---------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

GDS_MASKS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "gds_masks.py")
METAL3 = (30, 0)
ADDED = (2.0, 3.0)


def write_copy(layout, path):
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(path, options)


# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
def add_shape(source, path):
    """A box of 2 x 3 um on Metal3 where no Metal3 is within 1 um."""
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    layer = layout.layer(*METAL3)
    die = top.bbox()
    step = round(50 / layout.dbu)
    width, height = round(ADDED[0] / layout.dbu), round(ADDED[1] / layout.dbu)
    margin = round(1.0 / layout.dbu)

    # Candidates on a 50 um grid from the middle of the die outwards
    centre = die.center()
    candidates = sorted(((x, y) for x in range(die.left + step, die.right - step, step)
                         for y in range(die.bottom + step, die.bottom + die.height() - step, step)),
                        key=lambda point: abs(point[0] - centre.x) + abs(point[1] - centre.y))
    for x, y in candidates:
        box = db.Box(x, y, x + width, y + height)
        near = db.Region(top.begin_shapes_rec_touching(layer, box.enlarged(margin, margin)))
        if near.is_empty():
            top.shapes(layer).insert(box)
            write_copy(layout, path)
            return f"box at ({x * layout.dbu:.3f} {y * layout.dbu:.3f}) um"
    return None


def move_wire(source, path):
    """The longest Metal3 wire of the top cell moved 2 um across its direction."""
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    shapes = top.shapes(layout.layer(*METAL3))
    wires = [shape for shape in shapes.each() if shape.is_path() or shape.is_box()]
    if not wires:
        return None
    wire = max(wires, key=lambda shape: max(shape.bbox().width(), shape.bbox().height()))
    box = wire.bbox()
    shift = round(2.0 / layout.dbu)
    offset = db.Vector(0, shift) if box.width() >= box.height() else db.Vector(shift, 0)
    wire.transform(db.Trans(offset))
    write_copy(layout, path)
    length = max(box.width(), box.height()) * layout.dbu
    return (f"wire of {length:.1f} um at ({box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f}) um "
            f"moved by ({offset.x * layout.dbu:g} {offset.y * layout.dbu:g}) um")


def truncate(source, path):
    """The first half of the file only."""
    with open(source, "rb") as original:
        data = original.read()
    with open(path, "wb") as copy:
        copy.write(data[:len(data) // 2])
    return f"{len(data) // 2} of {len(data)} bytes"


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
def compare(old, new, report, threads, identical):
    command = [sys.executable, GDS_MASKS, old, new, "--report", report, "--threads", str(threads)]
    if identical:
        command += ["--identical"] + identical
    if os.path.exists(report):
        os.remove(report)
    result = subprocess.run(command, capture_output=True, text=True)
    output = (result.stdout + result.stderr).strip()
    rows, changed = {}, None
    if os.path.isfile(report):
        for line in open(report):
            fields = line.split()
            if re.match(r"\d+/\d+$", fields[0] if fields else ""):
                rows[fields[1]] = fields
            elif line.startswith("changed "):
                changed = fields[1:]
    return result.returncode, output, rows, changed


def main():
    parser = argparse.ArgumentParser(description="Edited GDS copies must fail the mask comparison.")
    parser.add_argument("source", help="GDS to copy, e.g. the final GDS of a build")
    parser.add_argument("folder")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    source = os.path.abspath(args.source)
    failures = 0

    def expect(name, condition, detail):
        nonlocal failures
        print(f"{name}: {'as it must' if condition else 'NOT as it must'}, {detail}")
        failures += not condition

    # The source against itself
    report = os.path.join(args.folder, "source.txt")
    status, output, rows, changed = compare(source, source, report, args.threads, ["Metal3"])
    expect("source", status == 0 and changed == ["none"], output)

    # One edit on Metal3, which must show there and nowhere else
    for name, edit in (("metal3_shape_added", add_shape), ("metal3_wire_moved", move_wire)):
        path = os.path.join(args.folder, f"{name}.gds")
        detail = edit(source, path)
        if detail is None:
            expect(name, False, "the edit found nothing to change")
            continue
        print(f"{name}: {detail}")
        report = os.path.join(args.folder, f"{name}_free.txt")
        status, output, rows, changed = compare(source, path, report, args.threads, [])
        expect(f"{name} without a list", status == 0 and changed == ["Metal3.drawing"],
               f"{output}, changed {' '.join(changed or ['?'])}")
        if name == "metal3_shape_added":
            row = rows.get("Metal3.drawing", [])
            exact = len(row) > 5 and row[4] == "1" and abs(float(row[5]) - ADDED[0] * ADDED[1]) < 1e-6
            expect(f"{name} xor", exact, f"{' '.join(row[4:6]) or 'no row'} polygons and um2, "
                   f"1 and {ADDED[0] * ADDED[1]:.3f} expected")
        report = os.path.join(args.folder, f"{name}.txt")
        status, output, rows, changed = compare(source, path, report, args.threads, ["Metal3"])
        expect(f"{name} with Metal3 fixed", status == 1 and "Metal3.drawing" in output, output)
        os.remove(path)

    # A check that cannot run must fail
    path = os.path.join(args.folder, "truncated.gds")
    print(f"truncated: {truncate(source, path)}")
    status, output, rows, changed = compare(source, path, os.path.join(args.folder, "truncated.txt"),
                                            args.threads, [])
    expect("truncated", status == 1 and "cannot read" in output, output)
    os.remove(path)
    status, output, rows, changed = compare(source, source, os.path.join(args.folder, "unknown.txt"),
                                            args.threads, ["Metal9"])
    expect("unknown layer", status == 1 and "no layer of the kit" in output, output)

    print(f"bad_gds: {'PASS' if failures == 0 else f'FAIL, {failures} cases'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
