#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_masks.py : layer by layer XOR of two GDS files
# ---------------------------------------------------------------------------
import argparse
import collections
import hashlib
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree

import klayout.db as db

KIT_LAYERS = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                          "sg13g2.lyp")


class CheckError(Exception):
    pass


def layer_names(path):
    """Kit name of every layer/datatype in a KLayout layer properties file."""
    names = {}
    try:
        root = xml.etree.ElementTree.parse(path).getroot()
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer names from {path}: {error}")
    for node in root.iter("properties"):
        name, source = node.findtext("name"), node.findtext("source")
        if name and source and "/" in source:
            number, datatype = source.split("/", 1)
            if number.isdigit() and datatype.isdigit():
                names[(int(number), int(datatype))] = name
    if not names:
        raise CheckError(f"no layer names in {path}")
    return names


def resolve(tokens, names):
    """Layers of each must-be-identical entry: kit names, bare layer names or number/datatype."""
    by_name = {name: key for key, name in names.items()}
    entries = {}
    for token in (part for item in tokens for part in item.split(",") if part):
        if token in by_name:
            entries[token] = {by_name[token]}
        elif "/" in token and all(part.isdigit() for part in token.split("/", 1)):
            entries[token] = {tuple(int(part) for part in token.split("/", 1))}
        else:
            entries[token] = {key for key, name in names.items() if name.split(".")[0] == token}
            if not entries[token]:
                raise CheckError(f"'{token}' in the must-be-identical list is no layer of the kit")
    return entries


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {str(error).splitlines()[0].split(', in file')[0]}")
    top = layout.cell(top_name)
    if top is None:
        tops = " ".join(cell.name for cell in layout.top_cells())
        raise CheckError(f"{path} has no cell {top_name} (top cells: {tops or 'none'})")
    return layout, top


# ---------------------------------------------------------------------------
# Flat counts and hierarchical digests
# ---------------------------------------------------------------------------
# A digest covers the shapes of a cell on one layer and, for every child that
# holds anything on that layer, the child's digest with all its placements.
# Equal digests of the two top cells mean the same flat shapes, so that layer
# needs no XOR. Unequal digests prove nothing and the layer goes to the XOR.
LAYOUTS = []


def placement(array):
    """Placement of an instance array without its cell, exact for any angle."""
    if array.is_complex():
        trans = array.cplx_trans
        key = f"{trans.angle!r} {trans.mag!r} {trans.is_mirror()} {trans.disp.x!r} {trans.disp.y!r}"
    else:
        key = str(array.trans)
    if array.is_regular_array():
        key += f" {array.a} {array.na} {array.b} {array.nb}"
    return key


def summarize(which):
    layout, top = LAYOUTS[which]
    layers = {(layout.get_info(index).layer, layout.get_info(index).datatype): index
              for index in layout.layer_indexes()}
    below = set(top.called_cells()) | {top.cell_index()}

    # Placements of every cell below the top cell, top-down
    placements = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        if cell_index in placements:
            for instance in layout.cell(cell_index).each_inst():
                child = instance.cell_index
                placements[child] = placements.get(child, 0) + placements[cell_index] * instance.size()
    counts = {key: sum(layout.cell(cell_index).shapes(index).size() * number
                       for cell_index, number in placements.items()) for key, index in layers.items()}

    # Digests from the leaves up
    digests = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in below:
            continue
        cell = layout.cell(cell_index)
        arrays = {}
        for instance in cell.each_inst():
            arrays.setdefault(instance.cell_index, []).append(placement(instance.cell_inst))
        arrays = {child: hashlib.sha256("\n".join(sorted(keys)).encode()).hexdigest()
                  for child, keys in arrays.items()}
        own = {}
        for key, index in layers.items():
            shapes = cell.shapes(index)
            parts = [] if shapes.is_empty() else ["\n".join(sorted(str(shape) for shape in shapes.each()))]
            parts += sorted(digests[child][key] + arrays[child] for child in arrays if key in digests[child])
            if parts:
                own[key] = hashlib.sha256("\n".join(parts).encode()).hexdigest()
        digests[cell_index] = own
    return counts, digests[top.cell_index()]


# ---------------------------------------------------------------------------
# Layer comparison
# ---------------------------------------------------------------------------
def layer_index(layout, key):
    index = layout.find_layer(key[0], key[1])
    return layout.layer(db.LayerInfo(key[0], key[1])) if index is None else index


def xor_layer(key, threads, tile):
    """Merged XOR of one layer in tiles, polygon count and area."""
    (old, old_top), (new, new_top) = LAYOUTS
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = old.dbu
    processor.tile_size(tile, tile)
    processor.input("old", old, old_top.cell_index(), layer_index(old, key))
    processor.input("new", new, new_top.cell_index(), layer_index(new, key))
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, old ^ new, true)")
    processor.execute(f"XOR of {key[0]}/{key[1]}")

    # Tiles cut the XOR at their borders, so it is merged once more as a whole
    difference.merge()
    return difference.count(), difference.area() * old.dbu * old.dbu


def label_difference(key):
    """Labels that are in one file only, by text and position."""
    labels = []
    for layout, top in LAYOUTS:
        shapes = top.begin_shapes_rec(layer_index(layout, key))
        shapes.shape_flags = db.Shapes.STexts
        labels.append(collections.Counter((text.string, text.trans.disp.x, text.trans.disp.y)
                                          for text in db.Texts(shapes).each()))
    old, new = labels
    return sum((old - new).values()) + sum((new - old).values())


def main():
    parser = argparse.ArgumentParser(description="Per-layer XOR of two GDS files.")
    parser.add_argument("old", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS of the later release")
    parser.add_argument("--report", required=True)
    parser.add_argument("--identical", action="extend", nargs="+", default=[], metavar="LAYER",
                        help="layers that must be identical: Metal3, Metal3.filler or 30/22")
    parser.add_argument("--top", default="sqm_chip")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--layer-names", default=KIT_LAYERS)
    parser.add_argument("--xor-all", action="store_true",
                        help="XOR every layer, also where both hierarchies hold the same shapes")
    args = parser.parse_args()
    start = time.time()
    stages = {}

    # ---------------------------------------------------------------------------
    # Inputs
    # ---------------------------------------------------------------------------
    names = layer_names(args.layer_names)
    entries = resolve(args.identical, names)
    fixed = set().union(*entries.values())
    for path in (args.old, args.new):
        LAYOUTS.append(read_gds(path, args.top))
    (old, old_top), (new, new_top) = LAYOUTS
    if abs(old.dbu - new.dbu) > 1e-12:
        raise CheckError(f"database units differ ({old.dbu} and {new.dbu} um)")
    stages["read"] = time.time() - start

    # Each file is summarized in a process of its own, forked after reading
    mark = time.time()
    if args.threads > 1:
        with multiprocessing.get_context("fork").Pool(2) as pool:
            summaries = pool.map(summarize, [0, 1])
    else:
        summaries = [summarize(0), summarize(1)]
    (old_counts, old_digests), (new_counts, new_digests) = summaries
    stages["digest"] = time.time() - mark

    # ---------------------------------------------------------------------------
    # Layers
    # ---------------------------------------------------------------------------
    mark = time.time()
    rows = []
    for key in sorted(set(old_counts) | set(new_counts)):
        row = {"key": key, "layer": f"{key[0]}/{key[1]}", "name": names.get(key, "-"),
               "old": old_counts.get(key, 0), "new": new_counts.get(key, 0), "fixed": key in fixed}
        row["label"] = names.get(key, row["layer"])
        if not args.xor_all and key in old_digests and old_digests.get(key) == new_digests.get(key):
            row.update(polygons=0, area=0.0, labels=0, method="same")
        elif row["old"] == 0 and row["new"] == 0:
            row.update(polygons=0, area=0.0, labels=0, method="empty")
        else:
            try:
                row["polygons"], row["area"] = xor_layer(key, args.threads, args.tile)
                row["labels"] = label_difference(key)
                row["method"] = "xor"
            except Exception as error:
                row.update(method="error", error=str(error).splitlines()[0])
        if row["method"] == "error":
            row["status"] = "error"
        else:
            row["status"] = "differs" if row["polygons"] or row["labels"] else "identical"
        rows.append(row)
    stages["xor"] = time.time() - mark
    stages["total"] = time.time() - start

    # ---------------------------------------------------------------------------
    # Report
    # ---------------------------------------------------------------------------
    present = {row["key"] for row in rows}
    absent = [token for token, keys in entries.items() if not keys & present]
    errors = [row for row in rows if row["status"] == "error"]
    changed = [row for row in rows if row["status"] == "differs"]
    broken = [row for row in changed if row["fixed"]]
    held = [row for row in rows if row["fixed"] and row["status"] == "identical"]

    width = max(len(row["name"]) for row in rows) if rows else 4
    lines = [f"old      {os.path.abspath(args.old)}",
             f"new      {os.path.abspath(args.new)}",
             f"top      {args.top}, {old_top.dbbox().width():.3f} x {old_top.dbbox().height():.3f} um",
             f"xor      {args.threads} threads, tiles of {args.tile:g} um"
             + (", every layer" if args.xor_all else ""),
             "time     " + ", ".join(f"{stage} {seconds:.1f} s" for stage, seconds in stages.items()),
             "",
             f"{'layer':<8} {'name':<{width}} {'old shapes':>11} {'new shapes':>11} {'xor polygons':>12} "
             f"{'xor area um2':>14} {'labels':>6}  {'method':<6} {'fixed':<5} status",
             "-" * (width + 86)]
    for row in rows:
        if row["status"] == "error":
            figures = f"{'-':>12} {'-':>14} {'-':>6}"
        else:
            figures = f"{row['polygons']:>12} {row['area']:>14.3f} {row['labels']:>6}"
        lines.append(f"{row['layer']:<8} {row['name']:<{width}} {row['old']:>11} {row['new']:>11} {figures}  "
                     f"{row['method']:<6} {'yes' if row['fixed'] else '':<5} {row['status']}")
    lines.append("")
    for row in errors:
        lines.append(f"error    {row['label']}: {row['error']}")
    for token in absent:
        lines.append(f"note     {token} must be identical and is in neither file")
    lines.append("changed  " + (" ".join(row["label"] for row in changed) or "none"))

    if errors:
        verdict = "FAIL, not compared: " + " ".join(row["label"] for row in errors)
    elif broken:
        verdict = "FAIL, must be identical but differ: " + " ".join(row["label"] for row in broken)
    else:
        verdict = f"PASS, {len(changed)} of {len(rows)} layers differ"
        if entries:
            verdict += f", all {len(held)} fixed layers identical"
    verdict += f" ({stages['total']:.1f} s)"
    lines.append(f"verdict  {verdict}")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"gds_masks: {verdict}")
    return 1 if errors or broken else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"gds_masks: FAIL, {error}")
        sys.exit(1)
    except Exception as error:
        print(f"gds_masks: FAIL, {type(error).__name__}: {error}")
        sys.exit(1)
