#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : floorplan, utilization and scan checks on a DEF
# ---------------------------------------------------------------------------
import argparse
import os
import re
import sys

ORIENT_DEF = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
NOT_LOGIC_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}
NOT_LOGIC_NAMES = r"sg13g2_(fill|decap|antenna|tap)"
BUFFER_NAMES = r"sg13g2_(buf|dlygate\w*)_\d+$"
INVERTER_NAMES = r"sg13g2_inv_\d+$"
FLOP_NAMES = r"sg13g2_s?df"

# Density windows of 100 um hold about 26 rows and 14 gcells a side, so a
# window averages over the bin-to-bin spread that global placement leaves.
DENSITY_WINDOW = 100.0
DENSITY_MIN_FREE = 0.25


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_settings(path):
    """Plain 'set name value' lines and the pads(side) lists of the settings."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+(?:\(\w+\))?)\s+(\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2).strip("{}")
        value = value.replace("$::env(PDK_ROOT)", os.environ.get("PDK_ROOT", ""))
        settings[match.group(1)] = value
    for key, value in list(settings.items()):
        settings[key] = re.sub(r"\$(\w+)", lambda name: settings.get(name.group(1), name.group(0)), value)
    return settings


def read_lef_sizes(paths):
    return {name: macro["size"] for name, macro in read_lef_macros(paths).items()}


def read_lef_macros(paths):
    """Size, class and signal pin directions of every macro."""
    macros = {}
    for path in paths:
        macro, pin = None, None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = {"size": None, "class": [], "pins": {}}
                macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[:1] == ["CLASS"] and pin is None:
                macro["class"] = [word for word in words[1:] if word != ";"]
            elif words[:1] == ["SIZE"]:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif pin and words[:1] == ["DIRECTION"]:
                macro["pins"][pin] = words[1]
            elif pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                macro["pins"].pop(pin, None)
            elif words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
            elif words[:1] == ["END"] and words[1:2] == [name]:
                macro, pin = None, None
    return macros


def records(lines):
    """DEF statements of a section, joined up to their semicolon."""
    current = []
    for line in lines:
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []


def read_def(path):
    layout = {"rows": [], "components": {}, "obstructions": {}, "placement": [],
              "soft": [], "nets": {}, "special": [], "fills": []}
    section, lines, statement = None, [], ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section == "FILLS":
            # Metal fill runs to millions of shapes, and only TopMetal2 is
            # kept, for the wide-line spacing rule. A polygon counts as its
            # bounding box, which can only add findings.
            if words[0] == "END" and words[1:2] == ["FILLS"]:
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if re.match(r"\s*- LAYER TopMetal2\b", statement):
                for shape in re.split(r"\b(?=RECT|POLYGON)", statement)[1:]:
                    numbers = [int(value) for value in re.findall(r"-?\d+", shape)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    if xs and ys:
                        layout["fills"].append(("TopMetal2", [min(xs), min(ys), max(xs), max(ys)]))
            statement = ""
            continue
        if words[0] == "UNITS":
            layout["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            layout["die"] = numbers[:4]
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            layout["rows"].append((x, y, count * step))
        elif words[0] == "FILLS" and section is None:
            section = "FILLS"
        elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS", "SPECIALNETS") and section is None:
            section, lines = words[0], []
        elif words[0] == "END" and words[1:2] == [section]:
            parse_section(layout, section, lines)
            section = None
        elif section:
            lines.append(line)
    return layout


def parse_section(layout, section, lines):
    for record in records(lines):
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
            if match:
                name = match.group(1).replace("\\", "")
                layout["components"][name] = (match.group(2), int(match.group(4)),
                                              int(match.group(5)), match.group(6))
            elif record.startswith("-"):
                name, master = record.split()[1:3]
                layout["components"][name.replace("\\", "")] = (master, None, None, None)
        elif section == "BLOCKAGES":
            box = [int(value) for value in re.findall(r"-?\d+", record.split("RECT")[-1])][:4]
            match = re.match(r"- LAYER (\S+)", record)
            if match:
                layout["obstructions"].setdefault(match.group(1), []).append(box)
            elif "PLACEMENT" in record:
                layout["soft" if "SOFT" in record else "placement"].append(box)
        elif section == "NETS":
            match = re.match(r"- (\S+)", record)
            if not match:
                continue
            pins = re.findall(r"\( (\S+) (\S+) \)", record.split("+")[0])
            layers = re.findall(r"(?:ROUTED|NEW) (\S+)", record)
            points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", record.split("+", 1)[-1])]
            layout["nets"][match.group(1).replace("\\", "")] = (
                [(inst.replace("\\", ""), pin) for inst, pin in pins], layers, points)
        elif section == "SPECIALNETS":
            for shape in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+)", record):
                layer, width, x0, y0, x1, y1 = shape
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                half = int(width) // 2
                if x0 == x1:
                    box = [x0 - half, min(y0, y1), x0 + half, max(y0, y1)]
                else:
                    box = [min(x0, x1), y0 - half, max(x0, x1), y0 + half]
                layout["special"].append((layer, box))


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def inside(point, box):
    return box[0] < point[0] < box[2] and box[1] < point[1] < box[3]


def component_box(component, sizes, units):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [x, y, x + round(width * units), y + round(height * units)]


# ---------------------------------------------------------------------------
# Cells and connectivity
# ---------------------------------------------------------------------------
def is_logic(master, macros):
    """Standard cells that carry logic: fill, decap, tap and antenna cells do not."""
    kind = macros.get(master, {}).get("class", [])
    if kind[:1] != ["CORE"] or set(kind[1:]) & NOT_LOGIC_CLASSES:
        return False
    return not re.match(NOT_LOGIC_NAMES, master)


def connectivity(layout, macros):
    """Net of every instance pin, and the driving pin of every net."""
    components = layout["components"]
    pin_net = {}
    driver = {}
    for net, (pins, layers, points) in layout["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                driver.setdefault(net, (inst, pin))
            elif inst in components:
                direction = macros.get(components[inst][0], {}).get("pins", {}).get(pin)
                if direction == "OUTPUT":
                    driver[net] = (inst, pin)
    return pin_net, driver


def input_pins(master, macros):
    return [pin for pin, direction in macros.get(master, {}).get("pins", {}).items() if direction == "INPUT"]


def is_tie(master, settings):
    return master in (settings.get("tie_low"), settings.get("tie_high"))


def trace_back(net, layout, macros, pin_net, driver):
    """Driving pin of a net seen through buffers and inverters, and the inverters passed."""
    components = layout["components"]
    inversions = 0
    for _ in range(64):
        source = driver.get(net)
        if source is None or source[0] not in components:
            return source, inversions
        master = components[source[0]][0]
        inverter = re.match(INVERTER_NAMES, master)
        if not (inverter or re.match(BUFFER_NAMES, master)):
            return source, inversions
        inputs = input_pins(master, macros)
        net = pin_net.get((source[0], inputs[0])) if len(inputs) == 1 else None
        if net is None:
            return source, inversions
        inversions += 1 if inverter else 0
    return None, inversions


# ---------------------------------------------------------------------------
# Placement density
# ---------------------------------------------------------------------------
def free_boxes(layout, row_height):
    """Row area less hard placement blockages, as boxes."""
    boxes = []
    for x, y, length in layout["rows"]:
        pieces = [[x, y, x + length, y + row_height]]
        for block in layout["placement"]:
            cut = []
            for piece in pieces:
                if not overlap(piece, block):
                    cut.append(piece)
                    continue
                if piece[0] < block[0]:
                    cut.append([piece[0], piece[1], block[0], piece[3]])
                if block[2] < piece[2]:
                    cut.append([block[2], piece[1], piece[2], piece[3]])
            pieces = cut
        boxes += pieces
    return boxes


def window_density(free, cells, origin, window):
    """Cell area over free area in a grid of square windows."""
    free_area, cell_area = {}, {}
    for target, boxes in ((free_area, free), (cell_area, cells)):
        for box in boxes:
            for i in range((box[0] - origin[0]) // window, (box[2] - 1 - origin[0]) // window + 1):
                for j in range((box[1] - origin[1]) // window, (box[3] - 1 - origin[1]) // window + 1):
                    frame = [origin[0] + i * window, origin[1] + j * window,
                             origin[0] + (i + 1) * window, origin[1] + (j + 1) * window]
                    target[(i, j)] = target.get((i, j), 0) + overlap_area(box, frame)
    return {key: (cell_area.get(key, 0) / area, area / window**2) for key, area in free_area.items() if area > 0}


def floorplan_regions(tiles, settings, core, notch, halo):
    """Bands of the lane tiles and the open regions between the tiles and the notch."""
    regions = {}
    for lane, sides in sorted(tiles.items()):
        if "i" in sides and "q" in sides:
            low, high = sorted((sides["i"], sides["q"]), key=lambda box: box[1])
            regions[f"band {lane}"] = [min(low[0], high[0]) - halo, low[3] + halo,
                                       max(low[2], high[2]) + halo, high[1] - halo]
    column = [tiles[lane] for lane in settings["lane_column"].split() if lane in tiles]
    corner = tiles.get(settings["lane_corner"], {})
    if column and corner:
        west = max(box[2] for sides in column for box in sides.values()) + halo
        east = min(box[0] for box in corner.values()) - halo
        top = max(box[3] for box in corner.values()) + halo
        regions["south gap"] = [west, core[1], east, top]
        regions["inner column"] = [west, top, notch[0], core[3]]
        regions["readout"] = [notch[0], top, core[2], notch[1]]
    return regions


def region_of(point, regions):
    for name, box in regions.items():
        if box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]:
            return name
    return "west channels"


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<34} {detail}")
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", type=int, default=8, help="scan chains expected once stitched")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros = read_lef_macros([settings["cell_lef"], settings["pad_lef"], settings["sram_lef"]])
    sizes = {name: macro["size"] for name, macro in macros.items()}
    layout = read_def(args.def_file)
    units = layout["units"]
    row_height = round(float(settings["row_height"]) * units)
    checker = Checker()
    components = layout["components"]

    unplaced = [name for name, value in components.items() if value[1] is None]
    checker.result("every instance placed", not unplaced, f"{len(unplaced)} unplaced")

    # Core, SRAMs and notch
    sram_cell = settings["sram_cell"]
    srams = {name: value for name, value in components.items() if value[0] == sram_cell}
    sram_boxes = {name: component_box(value, sizes, units) for name, value in srams.items() if value[1] is not None}
    row_boxes = [(x, y, x + length, y + row_height) for x, y, length in layout["rows"]]
    extent = [min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
              max(box[2] for box in row_boxes), max(box[3] for box in row_boxes)]
    notch_list = [box for box in layout["placement"] if box[2] >= extent[2] and box[3] >= extent[3]]
    checker.result("one notch blockage", len(notch_list) == 1, f"{len(notch_list)} found")
    if not notch_list or not sram_boxes:
        checker.result("SRAMs present", bool(sram_boxes), f"{len(sram_boxes)} placed")
        return 1
    notch = notch_list[0]
    every = row_boxes + list(sram_boxes.values()) + [notch]
    core = [min(box[0] for box in every), min(box[1] for box in every),
            max(box[2] for box in every), max(box[3] for box in every)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    notch_area = (notch[2] - notch[0]) * (notch[3] - notch[1])
    share = notch_area / core_area
    expected_share = 1.0 / 6.0
    checker.result("notch is a sixth of the core", abs(share - expected_share) < 0.01,
                   f"{100 * share:.1f}% of {core_area / units**2 / 1e6:.3f} mm2")
    checker.result("notch in the north-east corner", notch[2] == core[2] and notch[3] == core[3],
                   f"notch ({notch[0] / units:.1f} {notch[1] / units:.1f}) to ({notch[2] / units:.1f} {notch[3] / units:.1f})")

    # Utilization of the free area, logic cells only. Spare cells are placed
    # in the global-route stage and stay unused, so they are given apart.
    cell_area = 0
    spare_area = 0
    cells = {}
    for name, value in components.items():
        if not is_logic(value[0], macros):
            continue
        if value[1] is not None:
            cells[name] = component_box(value, sizes, units)
        width, height = sizes[value[0]]
        if name.startswith("spare_"):
            spare_area += width * height
        else:
            cell_area += width * height
    free_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in row_boxes) / units**2
    utilization = 100.0 * cell_area / free_area
    target = 100.0 * float(settings["target_util"])
    checker.result("utilization of the free area", abs(utilization - target) <= 3.0,
                   f"{utilization:.1f}% ({cell_area:.0f} of {free_area:.0f} um2), target {target:.0f} +/- 3, "
                   f"logic cells only (fill, decap, tap, antenna and spare cells aside; "
                   f"{100.0 * (cell_area + spare_area) / free_area:.1f}% with spares)")

    # Nothing in the notch. Cells count by their centre, since global
    # placement leaves them up to half a cell off the rows until legalized.
    centres = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, box in cells.items()}
    in_notch = [name for name, centre in centres.items() if inside(centre, notch)]
    in_notch += [name for name, box in sram_boxes.items() if overlap(box, notch)]
    checker.result("notch free of cells", not in_notch, f"{len(in_notch)} inside" + (f", such as {in_notch[0]}" if in_notch else ""))
    rows_in_notch = [box for box in row_boxes if overlap(box, notch)]
    checker.result("notch free of rows", not rows_in_notch, f"{len(rows_in_notch)} rows reach in")
    covered = [layer for layer, boxes in layout["obstructions"].items() if any(box == notch for box in boxes)]
    missing = [layer for layer in SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"] if layer not in covered]
    checker.result("notch obstructed on every layer", not missing, "missing " + " ".join(missing) if missing else "Metal1 to TopMetal2")
    grid_in_notch = [layer for layer, box in layout["special"] if overlap(box, notch)]
    checker.result("notch free of the power grid", not grid_in_notch, f"{len(grid_in_notch)} supply shapes inside")
    wired = [name for name, (pins, layers, points) in layout["nets"].items()
             if any(inside(point, notch) for point in points)]
    checker.result("notch free of signal wires", not wired, f"{len(wired)} nets" + (f", such as {wired[0]}" if wired else " (none routed yet)" if not any(value[1] for value in layout["nets"].values()) else ""))

    # TopMetal2 lines keep 5 um apart where one of them is wider than 5 um
    # and they run side by side for more than 50 um (TM2.bR). Rings, straps
    # and pad feeds are supply shapes, and TopMetal2 fill counts as well.
    lines = [box for layer, box in layout["special"] + layout["fills"] if layer == "TopMetal2"]
    wide = [box for box in lines if min(box[2] - box[0], box[3] - box[1]) > 5 * units]
    close = set()
    for first in wide:
        for second in lines:
            if second is first:
                continue
            for axis in (0, 1):
                other = 1 - axis
                run = min(first[2 + axis], second[2 + axis]) - max(first[axis], second[axis])
                gap = max(first[other], second[other]) - min(first[2 + other], second[2 + other])
                if run > 50 * units and 0 < gap < 5 * units:
                    close.add(tuple(sorted((tuple(first), tuple(second)))))
    example = ""
    if close:
        first, second = sorted(close)[0]
        example = (f", such as ({first[0] / units:.1f} {first[1] / units:.1f}) and "
                   f"({second[0] / units:.1f} {second[1] / units:.1f})")
    checker.result("TopMetal2 wide-line spacing", not close,
                   f"{len(close)} pairs closer than 5 um over 50 um, of {len(wide)} wide lines "
                   f"and {len(lines) - len(wide)} others{example}")

    # Halos
    halo = round(float(settings["macro_halo"]) * units)
    in_halo = []
    for name, box in sram_boxes.items():
        ring = [max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                min(box[2] + halo, core[2]), min(box[3] + halo, core[3])]
        in_halo += [cell for cell, centre in centres.items() if inside(centre, ring)]
    checker.result("halos free of cells", not in_halo, f"{len(in_halo)} cells" + (f", such as {in_halo[0]}" if in_halo else ""))

    # SRAM tiles and orientations
    orient = dict(zip(*[iter(settings["macro_orient"].split())] * 2))
    column = settings["lane_column"].split()
    corner_lane = settings["lane_corner"]
    wrong = []
    tiles = {}
    for name, value in srams.items():
        match = re.search(r"u_lane(\d+)\W+u_ram_([iq])\W+u_mem$", name)
        if not match:
            wrong.append(f"{name} is not a lane memory")
            continue
        lane, side = match.groups()
        tiles.setdefault(lane, {})[side] = sram_boxes[name]
        if value[3] != ORIENT_DEF[orient[side]]:
            wrong.append(f"{name} is {value[3]}, set {ORIENT_DEF[orient[side]]}")
    checker.result("SRAM orientations as set", not wrong and len(srams) == 8, "; ".join(wrong) or "I memories mirrored, Q memories upright")
    misplaced = []
    for lane, sides in tiles.items():
        if sides["i"][3] > sides["q"][1]:
            misplaced.append(f"lane {lane} I memory is not below its Q memory")
    bottoms = [tiles[lane]["i"][1] for lane in column if lane in tiles]
    if bottoms != sorted(bottoms) or any(tiles[lane]["i"][0] != core[0] for lane in column if lane in tiles):
        misplaced.append("lanes " + ", ".join(column) + " do not stand on the west edge from the south")
    if corner_lane in tiles and (tiles[corner_lane]["i"][1] != core[1] or core[2] - tiles[corner_lane]["i"][2] >= round(0.48 * units)):
        misplaced.append(f"lane {corner_lane} is not in the south-east corner")
    checker.result("SRAM tiles as set", not misplaced, "; ".join(misplaced) or "three tiles west, one south-east")

    # Placement density by window and by region
    # The placer spreads the logic to place_density of the free area and
    # leaves the rest to wires and later cells. The limit lies halfway from
    # that target to full rows, (1 + 0.55) / 2 = 77.5%, so a window may give
    # half of its whitespace to repair, the tree, hold buffers and spares.
    limit = (1.0 + float(settings["place_density"])) / 2.0
    window = round(DENSITY_WINDOW * units)
    free = free_boxes(layout, row_height)
    density = window_density(free, list(cells.values()), core[:2], window)
    counted = {key: value for key, value in density.items() if value[1] >= DENSITY_MIN_FREE}
    regions = floorplan_regions(tiles, settings, core, notch, halo)
    if counted:
        worst = max(counted, key=lambda key: counted[key][0])
        corner_point = (core[0] + worst[0] * window, core[1] + worst[1] * window)
        centre = (corner_point[0] + window / 2, corner_point[1] + window / 2)
        over = sorted({region_of((core[0] + (key[0] + 0.5) * window, core[1] + (key[1] + 0.5) * window), regions)
                       for key, value in counted.items() if value[0] > limit})
        by_region = []
        for name, box in regions.items():
            area = sum(overlap_area(piece, box) for piece in free)
            if area:
                used = sum(overlap_area(cell, box) for cell in cells.values() if overlap(cell, box))
                by_region.append(f"{name} {100.0 * used / area:.0f}%")
        checker.result("placement density by region", not over,
                       f"{100.0 * counted[worst][0]:.1f}% at most in {DENSITY_WINDOW:.0f} um windows, at "
                       f"({corner_point[0] / units:.0f} {corner_point[1] / units:.0f}) in {region_of(centre, regions)}, "
                       f"limit {100.0 * limit:.1f}%" + (f", over in {', '.join(over)}" if over else "")
                       + "; " + ", ".join(by_region))
    else:
        checker.result("placement density by region", False, "no window with free rows")

    # Pads on their sides
    side_names = {"west": "pads(west)", "east": "pads(east)", "south": "pads(south)", "north": "pads(north)"}
    off_side = []
    listed = set()
    for side, key in side_names.items():
        order = settings[key].split()
        listed.update(order)
        places = []
        for name in order:
            if name not in components or components[name][1] is None:
                off_side.append(f"{name} missing")
                continue
            box = component_box(components[name], sizes, units)
            middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            on_side = {"west": box[2] <= core[0], "east": box[0] >= core[2],
                       "south": box[3] <= core[1], "north": box[1] >= core[3]}[side]
            if not on_side:
                off_side.append(f"{name} not on the {side}")
            places.append(middle[1] if side in ("west", "east") else middle[0])
        if places != sorted(places):
            off_side.append(f"{side} pads out of order")
    pads = [name for name, value in components.items() if value[0].startswith("sg13g2_IOPad")]
    off_side += [f"{name} has no side" for name in pads if name not in listed]
    checker.result("pads on their sides", not off_side, "; ".join(off_side[:4]) or f"{len(pads)} pads")

    # Routing layers
    allowed = set(SIGNAL_LAYERS)
    ranges = [settings["signal_layers"], settings["clock_layers"]]
    bad_range = [text for text in ranges if not set(text.split("-")) <= allowed]
    high = [name for name, (pins, layers, points) in layout["nets"].items() if set(layers) - allowed]
    checker.result("signal routing on Metal1 to Metal5", not bad_range and not high,
                   f"settings {' and '.join(ranges)}, {len(high)} nets above Metal5")

    # Scan flops and chains
    flops = {name: value[0] for name, value in components.items() if re.match(FLOP_NAMES, value[0])}
    plain = [name for name, master in flops.items() if not master.startswith("sg13g2_sdf")]
    checker.result("every flop a scan flop", not plain and bool(flops), f"{len(flops)} flops, {len(plain)} without scan")
    checker.result("scan chains", *scan_chains(layout, macros, settings, flops, args.chains))

    print(f"{checker.failures} failed")
    return 1 if checker.failures else 0


def scan_chains(layout, macros, settings, flops, expected):
    """Chains of flops, each linked from a flop's Q to the next flop's SCD
    through buffers or pairs of inverters, as repair leaves them."""
    components = layout["components"]
    pin_net, driver = connectivity(layout, macros)

    def tied(inst, pin):
        source, inversions = trace_back(pin_net.get((inst, pin)), layout, macros, pin_net, driver)
        return source is not None and source[0] in components and is_tie(components[source[0]][0], settings)

    spares = {name for name in flops if tied(name, "SCD") and tied(name, "D")}
    chained = [name for name in flops if name not in spares]
    predecessor = {}
    inverted = 0
    tie_fed = 0
    for inst in chained:
        source, inversions = trace_back(pin_net.get((inst, "SCD")), layout, macros, pin_net, driver)
        if source is None or source[0] not in flops or source[1] != "Q":
            tie_fed += source is not None and source[0] in components and is_tie(components[source[0]][0], settings)
            continue
        if inversions % 2:
            inverted += 1
            continue
        predecessor[inst] = source[0]
    if chained and tie_fed == len(chained):
        return True, "not stitched yet (every SCD tied)"

    successors = {}
    for inst, previous in predecessor.items():
        successors.setdefault(previous, []).append(inst)
    lengths = []
    for head in (inst for inst in chained if inst not in predecessor):
        length, inst, seen = 1, head, {head}
        while len(successors.get(inst, [])) == 1 and successors[inst][0] not in seen:
            inst = successors[inst][0]
            seen.add(inst)
            length += 1
        lengths.append(length)
    if not lengths:
        return False, f"no chain head among {len(chained)} flops"
    covered = sum(lengths)
    balanced = max(lengths) <= 1.1 * min(lengths)
    passed = len(lengths) == expected and covered == len(chained) and balanced and not inverted
    detail = f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {covered} of {len(chained)} flops"
    if spares:
        detail += f", {len(spares)} spare flops with tied inputs aside"
    if inverted:
        detail += f", {inverted} links through an odd number of inverters"
    return passed, detail


if __name__ == "__main__":
    sys.exit(main())
