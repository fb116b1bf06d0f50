#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run.py : the kit's DRC decks, main and maximal rule sets, on the whole die
# ---------------------------------------------------------------------------
# The sign-off command's DRC of this die leaves the kit's maximal rule set
# out, and it judges the kit's pads as black boxes, so it does not see how
# the layout's own shapes meet the shapes inside a pad. This check runs the
# kit's run_drc.py with both rule sets (density left out: the sign-off
# command checks it on the whole die) on parts of the final GDS:
#  --part ring  each side of the pad ring, with the seal ring, the corner
#               cells, the core ring and the feeds;
#  --part core  the die inside the four sides, in tiles.
# The four sides and the core tiles together cover the whole die. The decks
# run in the kit's deep (hierarchical) mode, which keeps the pads, the
# cells and the fill as cells; flat, a side of the ring took up to 8 GB and
# over an hour. A marker that a deep run reports inside a cell of the kit's
# libraries counts when a flat run of a small window around it, clipped to
# the window and its halo, makes a marker of the same rule there; every
# other marker counts as it stands.
#
# A cut keeps whole every shape and instance that touches its keep box, the
# checked box widened by a halo (30 um, the longest distance that a rule of
# the decks measures on a layer of this die), so no shape is cut into
# slivers. Rules that look for a neighbour can mark shapes at the keep box's
# edge; those markers lie in the halo, are counted apart as edge markers,
# and lie inside the checked box of a neighbouring part. Every marker whose
# box touches the checked box fails the check, and so does a part that
# cannot be judged.
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

DECK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                    "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
# Every table of the main rule set writes this line, and the maximal rule
# set its own; a run that lacks one of them did not finish
MAIN_DONE = re.compile(r"KLayout DRC run for tables '([a-z0-9_]+)' completed")
MAXIMAL_DONE = re.compile(r"KLayout DRC run for maximum ruleSet completed")
PAD_CELLS = re.compile(r"^sg13g2_(IOPad|Filler\d|Corner)")
# The main rule set's tables: the kit's runner runs one per deck file of
# these folders, named after the file without its section number
TABLE_FOLDERS = ("feol", "beol", "forbidden", "geometry", "pin")
TAG = "ring-drc"
DBU = 0.001
# The kit's libraries whose cells the die places with their own layout
KIT_LIBRARIES = ("sg13g2_stdcell", "sg13g2_io", "sg13g2_sram")


def kit_cells():
    """Names of the cells that the kit's libraries lay out"""
    names = set()
    for library in KIT_LIBRARIES:
        folder = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", library, "gds")
        files = sorted(name for name in os.listdir(folder) if name.endswith(".gds")) if os.path.isdir(folder) else []
        if not files:
            fail(f"no GDS of the kit's library {library} in {folder}")
        for name in files:
            layout = db.Layout()
            layout.read(os.path.join(folder, name))
            names.update(cell.name for cell in layout.each_cell())
    return names


def fail(message):
    print(f"{TAG}: FAIL: {message}")
    sys.exit(1)


def expected_tables():
    folder = os.path.join(os.path.dirname(DECK), "rule_decks")
    tables = set()
    for sub in TABLE_FOLDERS:
        path = os.path.join(folder, sub)
        if not os.path.isdir(path):
            fail(f"the kit has no rule folder {path}")
        for name in os.listdir(path):
            if name.endswith(".drc"):
                parts = name[:-4].split("_")
                tables.add("_".join(parts[2:]) if len(parts) >= 3 else name[:-4])
    if not tables:
        fail(f"no table in {folder}")
    return tables


def ring_edges(def_path):
    """Die box and the inner edge of the core ring on each side, in um"""
    units, die, rings = None, None, []
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif "SHAPE RING" in line and line.count("(") == 2:
                # a wire of the ring; a via on it has one point
                match = re.search(r"(\S+) (\d+) \+ SHAPE RING \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if not match:
                    fail(f"unparsed ring line: {line.strip()}")
                width = float(match.group(2))
                x0, y0 = float(match.group(3)), float(match.group(4))
                x1 = x0 if match.group(5) == "*" else float(match.group(5))
                y1 = y0 if match.group(6) == "*" else float(match.group(6))
                half = width / 2
                rings.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    if units is None or die is None:
        fail(f"{def_path} has no UNITS or DIEAREA line")
    if not rings:
        fail(f"{def_path} has no core ring wire")
    die = [value / units for value in die]
    rings = [[value / units for value in ring] for ring in rings]
    width, height = die[2] - die[0], die[3] - die[1]
    # A ring wire runs along a side: the longer ones of each side bound it
    west = max(ring[2] for ring in rings if ring[2] < die[0] + width / 4 and ring[3] - ring[1] > height / 2)
    east = min(ring[0] for ring in rings if ring[0] > die[2] - width / 4 and ring[3] - ring[1] > height / 2)
    south = max(ring[3] for ring in rings if ring[3] < die[1] + height / 4 and ring[2] - ring[0] > width / 2)
    north = min(ring[1] for ring in rings if ring[1] > die[3] - height / 4 and ring[2] - ring[0] > width / 2)
    return die, {"west": west, "east": east, "south": south, "north": north}


def bands(die, edges, margin):
    """Checked band of each side, from the die edge to the ring's inner edge
    and the margin beyond it"""
    x0, y0, x1, y1 = die
    return {
        "west":  (x0, y0, edges["west"] + margin, y1),
        "east":  (edges["east"] - margin, y0, x1, y1),
        "south": (x0, y0, x1, edges["south"] + margin),
        "north": (x0, edges["north"] - margin, x1, y1),
    }


def grow(box, die, halo):
    """The box widened by the halo, inside the die"""
    return (max(die[0], box[0] - halo), max(die[1], box[1] - halo),
            min(die[2], box[2] + halo), min(die[3], box[3] + halo))


def read_top(gds, keep):
    """The layout, its one top cell and the keep box in database units"""
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells")
    return layout, tops[0], db.DBox(*keep).to_itype(layout.dbu)


def cut(gds, keep, out_path):
    """Write the top cell with only the shapes and instances that touch the
    keep box, each kept whole; returns what was kept"""
    layout, top, box = read_top(gds, keep)
    doomed = [inst for inst in top.each_inst() if not inst.bbox().overlaps(box)]
    kept_insts = top.child_instances() - len(doomed)
    for inst in doomed:
        inst.delete()
    kept_shapes = 0
    for layer in layout.layer_indexes():
        shapes = top.shapes(layer)
        if shapes.is_empty():
            continue
        kept = db.Shapes()
        for shape in shapes.each_overlapping(box):
            kept.insert(shape)
        shapes.clear()
        shapes.insert(kept)
        kept_shapes += kept.size()
    pad_cells = sorted({inst.cell.name for inst in top.each_inst() if PAD_CELLS.match(inst.cell.name)})
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(out_path, options)
    return top.name, kept_insts, kept_shapes, pad_cells


def core_tiles(die, edges, margin, columns, rows):
    """The die inside the four checked sides, in columns x rows tiles"""
    x0, y0 = edges["west"] + margin, edges["south"] + margin
    x1, y1 = edges["east"] - margin, edges["north"] - margin
    width, height = (x1 - x0) / columns, (y1 - y0) / rows
    tiles = {}
    for row in range(rows):
        for column in range(columns):
            tiles[f"core_{column}_{row}"] = (x0 + column * width, y0 + row * height,
                                            x1 if column == columns - 1 else x0 + (column + 1) * width,
                                            y1 if row == rows - 1 else y0 + (row + 1) * height)
    return tiles


def clip(gds, keep, out_path):
    """Write the shapes of every layer inside the keep box, flattened and
    clipped to it, for a flat run of a small window"""
    source, top, box = read_top(gds, keep)
    target = db.Layout()
    target.dbu = source.dbu
    cell = target.create_cell(top.name)
    shapes = 0
    for layer in source.layer_indexes():
        region = db.Region(top.begin_shapes_rec_touching(layer, box)) & db.Region(box)
        if region.is_empty():
            continue
        cell.shapes(target.layer(source.get_info(layer))).insert(region)
        shapes += region.count()
    target.write(out_path)
    return top.name, 0, shapes, []


def marker_boxes(value):
    for kind in ("box", "polygon", "edge_pair", "edge", "path"):
        if getattr(value, "is_" + kind)():
            return getattr(value, kind)().bbox()
    return None


def to_top(database, cell_id, top, depth=0):
    """Every transformation from a report cell into the top cell: a deep run
    reports a marker in the cell where it lies, with the cell's references"""
    cell = database.cell_by_id(cell_id)
    if cell.name() == top:
        return [db.DCplxTrans()]
    if depth > 32:
        raise ValueError(f"report cell {cell.name()} has no path to {top}")
    found = []
    for reference in cell.each_reference():
        for outer in to_top(database, reference.parent_cell_id, top, depth + 1):
            found.append(outer * reference.trans)
    if not found:
        raise ValueError(f"report cell {cell.name()} has no reference and is not {top}")
    return found


def run_deck(path, top, out_dir, mp, threads, mode):
    """The kit's runner on one GDS: its report, or None, and what keeps the
    run from being judged"""
    run_dir = os.path.join(out_dir, "run")
    log_path = os.path.join(out_dir, "drc.log")
    command = [os.environ.get("PYTHON_EXE", sys.executable), DECK, f"--path={path}", f"--topcell={top}",
               f"--run_dir={run_dir}", f"--mp={mp}", f"--density_thr={threads}", "--no_density",
               f"--run_mode={mode}"]
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    text = open(log_path, errors="replace").read()
    errors = []
    tables = set(MAIN_DONE.findall(text))
    unfinished = sorted(expected_tables() - tables)
    if unfinished:
        errors.append(f"the main rule set did not finish the tables {' '.join(unfinished)}")
    if not MAXIMAL_DONE.search(text):
        errors.append("the maximal rule set did not finish")
    if status not in (0, 1):
        errors.append(f"run_drc.py exited {status}")
    report = os.path.join(run_dir, f"{os.path.splitext(os.path.basename(path))[0]}_{top}_full.lyrdb")
    if not os.path.exists(report):
        errors.append(f"no merged report {report}")
        return None, errors, log_path
    database = rdb.ReportDatabase("")
    database.load(report)
    return database, errors, log_path


def outer_kit_cell(layout, top, box, cell, own_layout, called):
    """The cell of the kit placed in the top cell, over the marker's box,
    that holds the report cell (or is it)"""
    for inst in layout.cell(top).each_overlapping_inst(box.to_itype(layout.dbu)):
        name = inst.cell.name
        if name not in own_layout:
            continue
        if name not in called:
            called[name] = {layout.cell(index).name for index in inst.cell.called_cells()}
        if name == cell or cell in called[name]:
            return name
    return None


def run_side(name, gds, checked, keep, out_dir, mp, threads, mode, clipped=False):
    start = time.time()
    os.makedirs(out_dir, exist_ok=True)
    cut_path = os.path.join(out_dir, f"{name}.gds")
    top, insts, shapes, pad_cells = (clip if clipped else cut)(gds, keep, cut_path)
    database, errors, log_path = run_deck(cut_path, top, out_dir, mp, threads, mode)
    result = {"name": name, "checked": checked, "keep": keep, "insts": insts, "shapes": shapes,
              "pad_cells": pad_cells, "log": log_path, "errors": errors}
    if database is None:
        return result
    band = db.DBox(*checked)
    inside, edge, kit = {}, {}, []
    own_layout = kit_cells()
    paths, called = {}, {}
    cut_layout = db.Layout()
    cut_layout.read(cut_path)
    top_index = cut_layout.cell_by_name(top)
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        if item.cell_id() not in paths:
            try:
                paths[item.cell_id()] = to_top(database, item.cell_id(), top)
            except ValueError as error:
                result["errors"].append(str(error))
                paths[item.cell_id()] = []
        cell = database.cell_by_id(item.cell_id()).name()
        for value in item.each_value():
            local = marker_boxes(value)
            if local is None:
                result["errors"].append(f"marker of {rule} with no shape")
                continue
            for trans in paths[item.cell_id()]:
                box = trans * local
                if not (box.overlaps(band) or band.contains(box.center())):
                    edge.setdefault(rule, []).append(box.center())
                elif cell in own_layout and mode == "deep":
                    # Inside a cell of the kit: judged by a flat run of a
                    # window around the kit's cell placed here
                    outer = outer_kit_cell(cut_layout, top_index, box, cell, own_layout, called)
                    if outer is None:
                        inside.setdefault(rule, []).append(box.center())
                        continue
                    kit.append({"rule": rule, "cell": cell, "outer": outer, "box": box})
                else:
                    inside.setdefault(rule, []).append(box.center())
    result.update(inside=inside, edge=edge, kit=kit, minutes=(time.time() - start) / 60)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=10.0, help="um checked beyond the core ring's inner edge")
    parser.add_argument("--halo", type=float, default=30.0, help="um kept beyond the checked band")
    parser.add_argument("--part", choices=("ring", "core"), default="ring",
                        help="the four sides of the pad ring, or the die inside them in tiles")
    parser.add_argument("--mode", choices=("deep", "flat"), default="deep", help="the kit's run mode")
    parser.add_argument("--tiles", default="3x2", help="columns x rows of the core's tiles")
    parser.add_argument("--mp", type=int, default=2, help="processes of each deck run")
    parser.add_argument("--threads", type=int, default=2, help="threads of each deck process")
    parser.add_argument("--jobs", type=int, default=2, help="parts checked at once")
    parser.add_argument("--window", help="x0,y0,x1,y1 in um: check this box alone, in the part's mode")
    args = parser.parse_args()
    global TAG
    TAG = f"{args.part}-drc"
    for path in (args.gds, args.def_path, DECK):
        if not os.path.exists(path):
            fail(f"missing {path}")

    die, edges = ring_edges(args.def_path)
    if args.window:
        window = tuple(float(value) for value in args.window.split(","))
        if len(window) != 4:
            fail(f"--window needs four numbers, got {args.window}")
        sides = {"window": window}
    elif args.part == "ring":
        sides = bands(die, edges, args.margin)
    else:
        match = re.fullmatch(r"(\d+)x(\d+)", args.tiles)
        if not match or int(match.group(1)) < 1 or int(match.group(2)) < 1:
            fail(f"--tiles needs COLUMNSxROWS, got {args.tiles}")
        sides = core_tiles(die, edges, args.margin, int(match.group(1)), int(match.group(2)))
    mode = args.mode
    print(f"{TAG}: die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, core ring inner edges "
          + ", ".join(f"{side} {value:.2f}" for side, value in edges.items()))
    os.makedirs(args.out, exist_ok=True)
    with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, min(args.jobs, len(sides)))) as pool:
        futures = {side: pool.submit(run_side, side, args.gds, box, grow(box, die, args.halo),
                                     os.path.join(args.out, side), args.mp, args.threads, mode)
                   for side, box in sides.items()}
        results = [futures[side].result() for side in sides]

    # Markers that a deep run leaves inside a cell of the kit: each counts
    # when a flat run of a window around it makes a marker of the same rule
    # there. Markers of the die's own layout count as they stand.
    windows = {}
    for result in results:
        region = db.Region()
        for marker in result.get("kit", []):
            region.insert(marker["box"].enlarged(1.0, 1.0).to_itype(DBU))
        for index, box in enumerate(region.merged().each()):
            windows[f"{result['name']}_flat_{index}"] = (result["name"], box.bbox().to_dtype(DBU))
    confirmed = {}
    if windows:
        with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, min(args.jobs, len(windows)))) as pool:
            futures = {name: pool.submit(run_side, name, args.gds, (box.left, box.bottom, box.right, box.top),
                                         grow((box.left, box.bottom, box.right, box.top), die, args.halo),
                                         os.path.join(args.out, "flat", name), args.mp, args.threads, "flat", True)
                       for name, (_, box) in windows.items()}
            confirmed = {name: futures[name].result() for name in windows}

    failed = False
    for result in results:
        checked = ", ".join(f"{value:.2f}" for value in result["checked"])
        print(f"{TAG}: {result['name']}: checked ({checked}) um, {result['insts']} instances and "
              f"{result['shapes']} top-level shapes kept, pad-ring cells {' '.join(result['pad_cells']) or 'none'}")
        for error in result["errors"]:
            print(f"{TAG}: {result['name']}: cannot judge: {error} (log {result['log']})")
            failed = True
        if "inside" not in result:
            continue
        print(f"{TAG}: {result['name']}: the main rule set and the maximal rule set ran "
              f"{mode} in {result['minutes']:.1f} min")
        for rule, places in sorted(result["inside"].items()):
            shown = "; ".join(f"({point.x:.3f}, {point.y:.3f})" for point in places[:5])
            print(f"{TAG}: {result['name']}: rule/{rule}: {len(places)} markers, at {shown}")
            failed = True
        for name, (part, box) in windows.items():
            if part != result["name"]:
                continue
            flat = confirmed[name]
            markers = [marker for marker in result["kit"] if box.contains(marker["box"].center())]
            kinds = sorted({(marker["rule"], marker["cell"], marker["outer"]) for marker in markers})
            for rule, cell, outer in kinds:
                places = [marker["box"].center() for marker in markers
                          if (marker["rule"], marker["cell"], marker["outer"]) == (rule, cell, outer)]
                shown = "; ".join(f"({point.x:.3f}, {point.y:.3f})" for point in places[:5])
                head = (f"{TAG}: {result['name']}: rule/{rule}: {len(places)} markers of the deep run inside the "
                        f"kit's cell {cell} (in {outer}), at {shown}")
                if flat["errors"] or "inside" not in flat:
                    print(f"{head}; the flat run of the window {name} cannot be judged: "
                          f"{'; '.join(flat['errors'])} (log {flat['log']})")
                    failed = True
                elif rule in flat["inside"]:
                    print(f"{head}; the flat run of the window {name} makes them too")
                    failed = True
                else:
                    others = ", ".join(sorted(flat["inside"])) or "none"
                    print(f"{head}; the flat run of the window {name} makes none (its markers: {others}), "
                          f"so they are not counted")
            for rule, places in sorted(flat.get("inside", {}).items()):
                if not any(kind[0] == rule for kind in kinds):
                    shown = "; ".join(f"({point.x:.3f}, {point.y:.3f})" for point in places[:5])
                    print(f"{TAG}: {result['name']}: rule/{rule}: {len(places)} markers of the flat run of the "
                          f"window {name}, at {shown}")
                    failed = True
        if not result["inside"]:
            print(f"{TAG}: {result['name']}: no marker of the die's own layout in the checked box")
        edge_total = sum(len(places) for places in result["edge"].values())
        if edge_total:
            rules = ", ".join(f"{rule} {len(places)}" for rule, places in sorted(result["edge"].items()))
            print(f"{TAG}: {result['name']}: {edge_total} edge markers in the halo, not judged: {rules}")
    print(f"{TAG}: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
