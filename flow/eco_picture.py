#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_picture.py : picture of the nets a metal-only change routed
# ---------------------------------------------------------------------------
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import component_box, read_def, read_lef_macros, read_settings


def read_def_units(path):
    for line in open(path):
        if line.startswith("UNITS"):
            return int(line.split()[3])
    raise SystemExit(f"eco_picture: no UNITS in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--nets", required=True, help="the touched nets, one a line")
    parser.add_argument("--used", required=True, help="the used spare cells, one a line")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    touched = set(open(args.nets).read().split())
    used = set(open(args.used).read().split())

    # The layout with net and instance names as shape properties
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.net_property_name = "net"
    config.instance_property_name = "inst"
    config.produce_cell_outlines = True
    config.lef_files = [settings["tech_lef"], settings["cell_lef"], settings["pad_lef"], settings["sram_lef"]]
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Wires of the touched nets on their own layers, the used spares and the
    # SRAMs as boxes
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell("eco")
    wires = {}
    shapes = 0
    for info in layout.layer_infos():
        index = layout.layer(info)
        for shape in top.shapes(index).each():
            name = shape.property("net")
            if name is None or str(name).replace("\\", "") not in touched:
                continue
            if info.name not in wires:
                wires[info.name] = picture.layer(len(wires) + 1, 0, info.name)
            canvas.shapes(wires[info.name]).insert(shape)
            shapes += 1
    if not shapes:
        raise SystemExit(f"eco_picture: no wire of the {len(touched)} touched nets found in {args.def_file}")
    spares = picture.layer(100, 0, "used spares")
    macros = picture.layer(101, 0, "SRAMs")
    sizes = {name: macro["size"] for name, macro in
             read_lef_macros([settings["cell_lef"], settings["sram_lef"]]).items()}
    components = read_def(args.def_file)["components"]
    units = read_def_units(args.def_file)
    if abs(layout.dbu * units - 1.0) > 1e-9:
        raise SystemExit(f"eco_picture: DEF units {units} a micron against a database unit of {layout.dbu}")
    drawn = 0
    for name, value in components.items():
        if value[1] is None or (name not in used and value[0] != settings["sram_cell"]):
            continue
        left, bottom, right, top_edge = component_box(value, sizes, units)
        box = db.Box(round(left), round(bottom), round(right), round(top_edge))
        if name in used:
            canvas.shapes(spares).insert(box.enlarged(round(4.0 / layout.dbu), round(4.0 / layout.dbu)))
            drawn += 1
        else:
            canvas.shapes(macros).insert(box)
    if drawn != len(used):
        raise SystemExit(f"eco_picture: {drawn} of {len(used)} used spares found in {args.def_file}")

    view = lay.LayoutView()
    handle = view.create_layout(False)
    view.cellview(handle).layout().assign(picture)
    view.cellview(handle).cell_name = "eco"
    colours = [0xff3030, 0x30c030, 0x3070ff, 0xe0a000, 0xc040e0, 0x00c0c0, 0x808080, 0xffffff]
    for position, (name, index) in enumerate(sorted(wires.items())):
        node = lay.LayerPropertiesNode()
        node.source = f"{position + 1}/0@{handle + 1}"
        node.name = name
        node.fill_color = node.frame_color = colours[position % len(colours)]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for source, colour, pattern in (("100/0", 0xffff00, 1), ("101/0", 0x606060, 5)):
        node = lay.LayerPropertiesNode()
        node.source = f"{source}@{handle + 1}"
        node.fill_color = node.frame_color = colour
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    box = canvas.dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"eco_picture: {shapes} wire shapes of {len(touched)} nets on {len(wires)} layers, "
          f"{len(used)} spares, {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
