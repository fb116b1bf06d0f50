#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_floorplan.py : broken copies of a placed DEF must fail the check
# ---------------------------------------------------------------------------
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import check_floorplan

SETTINGS = "flow/settings.tcl"
CHECK_FLOORPLAN = ["python3", "flow/check_floorplan.py", "--settings", SETTINGS, "--def"]
ITEM_LINE = r"(PASS|FAIL)  (.{34}) (.*)"


# ---------------------------------------------------------------------------
# DEF edits
# ---------------------------------------------------------------------------
def name_pattern(name):
    """A DEF name as the file spells it, with or without escapes."""
    return "".join(re.escape(char) if char.isalnum() or char == "_" else r"\\?" + re.escape(char) for char in name)


def edit_components(text, change):
    """Apply change(name, master, line) to every component line; None drops it."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    lines = text[start + 1:end].split("\n")
    kept = [lines[0]]
    for line in lines[1:]:
        words = line.split()
        if len(words) < 3 or words[0] != "-":
            kept.append(line)
            continue
        changed = change(words[1].replace("\\", ""), words[2], line)
        if changed is not None:
            kept.append(changed)
    count = sum(1 for line in kept[1:] if line.split()[:1] == ["-"])
    kept[0] = f"COMPONENTS {count} ;"
    return text[:start + 1] + "\n".join(kept) + text[end:]


def move_line(line, x, y):
    return re.sub(r"\+ (PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \)", rf"+ \1 ( {x} {y} )", line, count=1)


def detach_pin(text, inst, pin):
    return re.subn(r" \( " + name_pattern(inst) + " " + re.escape(pin) + r" \)", "", text, count=1)


def logic_cells(context):
    """Placed gates off the scan and clock paths, spare cells aside."""
    components, macros = context["layout"]["components"], context["macros"]
    return [name for name, value in components.items()
            if value[1] is not None and check_floorplan.is_logic(value[0], macros)
            and not re.match(r"sg13g2_(s?df|buf|inv|dly|tie|slgcp|lgcp|mux)", value[0])
            and not name.startswith("spare_")]


# ---------------------------------------------------------------------------
# Context of the source DEF
# ---------------------------------------------------------------------------
def read_context(source):
    settings = check_floorplan.read_settings(SETTINGS)
    macros = check_floorplan.read_lef_macros([settings["cell_lef"], settings["pad_lef"], settings["sram_lef"]])
    layout = check_floorplan.read_def(source)
    units = layout["units"]
    row_height = round(float(settings["row_height"]) * units)
    sizes = {name: macro["size"] for name, macro in macros.items()}
    boxes = {name: check_floorplan.component_box(value, sizes, units)
             for name, value in layout["components"].items() if value[1] is not None}
    corners = [(row[0], row[1]) for row in layout["rows"]]
    corners += [(boxes[name][0], boxes[name][1]) for name, value in layout["components"].items()
                if value[0] == settings["sram_cell"]]
    return {"settings": settings, "macros": macros, "layout": layout, "units": units,
            "row_height": row_height, "boxes": boxes,
            "core": (min(x for x, y in corners), min(y for x, y in corners))}


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
def flip_macro(text, context):
    """The lower SRAM of lane 0 placed upright, its pins facing the core edge."""
    pattern = r"(- \S*u_lane0\S*u_ram_i\S*u_mem\S* RM_IHPSG13\S+ .*?\) )FS"
    return re.subn(pattern, r"\1N", text, count=1)


def cell_into_notch(text, context):
    """One placed standard cell moved into the middle of the notch."""
    boxes = [[int(value) for value in found] for found in
             re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]
    notch = max(boxes, key=lambda box: (box[2], box[3]))
    x = (notch[0] + notch[2]) // 2
    y = (notch[1] + notch[3]) // 2
    pattern = r"(- \S+ sg13g2_(?!IOPad|Filler|Corner|fill|decap|sdf)\w+ \+ (?:SOURCE \w+ \+ )?PLACED \( )\d+ \d+( \))"
    return re.subn(pattern, rf"\g<1>{x} {y}\g<2>", text, count=1)


def remove_logic(text, context):
    """Every other gate removed until a tenth of the logic area is gone."""
    boxes, units = context["boxes"], context["units"]
    total = sum((box[2] - box[0]) * (box[3] - box[1]) for name, box in boxes.items()
                if check_floorplan.is_logic(context["layout"]["components"][name][0], context["macros"]))
    removed, chosen = 0, set()
    for name in logic_cells(context)[::2]:
        if removed > 0.10 * total:
            break
        box = boxes[name]
        removed += (box[2] - box[0]) * (box[3] - box[1])
        chosen.add(name)
    changed = edit_components(text, lambda name, master, line: None if name in chosen else line)
    return changed, len(chosen)


def swap_pads(text, context):
    """The two lowest signal pads of the west side change places."""
    pads = [name for name in context["settings"]["pads(west)"].split() if re.search(r"adc_[iq]", name)][:2]
    places = {name: context["layout"]["components"][name] for name in pads}
    first, second = pads
    def change(name, master, line):
        if name == first:
            return move_line(line, places[second][1], places[second][2])
        if name == second:
            return move_line(line, places[first][1], places[first][2])
        return line
    return edit_components(text, change), 1


def close_topmetal2(text, context):
    """A 10 um TopMetal2 line 3 um above the top of the core ring, over 200 um."""
    rings = list(re.finditer(r"\n(\s+)NEW TopMetal2 (\d+) \+ SHAPE RING \( (\d+) (\d+) \) \( (\d+) \4 \)", text))
    if not rings:
        return text, 0
    match = max(rings, key=lambda ring: int(ring.group(4)))
    indent, width, x0, y = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
    units = context["units"]
    centre = y + width // 2 + 3 * units + 5 * units
    start = x0 + 600 * units
    line = f"\n{indent}NEW TopMetal2 {10 * units} + SHAPE STRIPE ( {start} {centre} ) ( {start + 200 * units} {centre} )"
    return text[:match.start()] + line + text[match.start():], 1


def chain_link(context, through):
    """A chained flop whose scan input comes from the previous flop's Q,
    directly or through repair buffers."""
    layout, macros = context["layout"], context["macros"]
    pin_net, driver = check_floorplan.connectivity(layout, macros)
    components = layout["components"]
    for name, value in sorted(components.items()):
        if not value[0].startswith("sg13g2_sdf") or name.startswith("spare_"):
            continue
        net = pin_net.get((name, "SCD"))
        source, inversions = check_floorplan.trace_back(net, layout, macros, pin_net, driver)
        if source is None or source[1] != "Q" or inversions:
            continue
        direct = driver.get(net) == source
        if direct != through:
            return name
    return None


def cut_chain(text, context):
    """One chain cut in two at a flop's scan input."""
    name = chain_link(context, through=False)
    return detach_pin(text, name, "SCD") if name else (text, 0)


def dense_window(context):
    """The densest window that rows cover whole, and its density."""
    layout, units = context["layout"], context["units"]
    window = round(check_floorplan.DENSITY_WINDOW * units)
    free = check_floorplan.free_boxes(layout, context["row_height"])
    cells = [box for name, box in context["boxes"].items()
             if check_floorplan.is_logic(layout["components"][name][0], context["macros"])]
    density = check_floorplan.window_density(free, cells, context["core"], window)
    full = [key for key, (value, share) in density.items() if share > 0.999]
    key = max(full, key=lambda key: (density[key][0], key))
    return [context["core"][0] + key[0] * window, context["core"][1] + key[1] * window], window, density[key][0]


def pack_window(text, context):
    """Gates from all over the core packed into the densest full window
    until it holds 90% of its area."""
    corner, window, density = dense_window(context)
    boxes = context["boxes"]
    row = context["row_height"]
    wanted = (0.90 - density) * window * window
    moved, chosen = 0, {}
    x, y = corner[0], corner[1]
    for name in logic_cells(context)[::7]:
        box = boxes[name]
        if corner[0] <= box[0] < corner[0] + window and corner[1] <= box[1] < corner[1] + window:
            continue
        width = box[2] - box[0]
        if x + width > corner[0] + window:
            x, y = corner[0], y + row
        if y + row > corner[1] + window or moved > wanted:
            break
        chosen[name] = (x, y)
        x += width
        moved += width * row
    changed = edit_components(text, lambda name, master, line:
                              move_line(line, *chosen[name]) if name in chosen else line)
    return changed, len(chosen)


CASES = {
    "flipped_macro": (flip_macro, "SRAM orientations as set"),
    "cell_in_notch": (cell_into_notch, "notch free of cells"),
    "logic_removed": (remove_logic, "utilization of the free area"),
    "pads_swapped": (swap_pads, "pads on their sides"),
    "topmetal2_close": (close_topmetal2, "TopMetal2 wide-line spacing"),
    "chain_cut": (cut_chain, "scan chains"),
    "window_packed": (pack_window, "placement density by region"),
}


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
def run_checks(checks, path):
    """Items of every check on a DEF; a check that stops early fails."""
    items = {}
    for check in checks:
        result = subprocess.run(check + [path], capture_output=True, text=True)
        for line in result.stdout.splitlines():
            match = re.match(ITEM_LINE, line)
            if match:
                items[match.group(2).strip()] = (match.group(1), match.group(3))
        if not re.search(r"^\d+ failed$", result.stdout, re.M):
            items[f"{check[1]} ran"] = ("FAIL", (result.stderr.strip().splitlines() or ["no output"])[-1])
    return items


def run_cases(source, folder, cases, checks):
    """Every case must fail its own item, and no item that the source passes."""
    os.makedirs(folder, exist_ok=True)
    text = open(source).read()
    context = read_context(source)
    baseline = run_checks(checks, source)
    for item, (status, detail) in baseline.items():
        if status == "FAIL":
            print(f"source: fails '{item}' already, {detail}")
    failures = 0
    for name, (edit, item) in cases.items():
        changed, count = edit(text, context)
        if count == 0:
            print(f"{name}: the edit found nothing to change")
            failures += 1
            continue
        path = os.path.join(folder, f"{name}.def")
        with open(path, "w") as bad:
            bad.write(changed)
        items = run_checks(checks, path)
        os.remove(path)
        with open(os.path.join(folder, f"{name}.txt"), "w") as report:
            report.write("".join(f"{status}  {key:<34} {detail}\n" for key, (status, detail) in items.items()))
        status, detail = items.get(item, ("missing", ""))
        before = baseline.get(item, ("missing", ""))
        others = [key for key, (other, _) in items.items()
                  if other == "FAIL" and key != item and baseline.get(key, ("PASS",))[0] != "FAIL"]
        if status != "FAIL":
            print(f"{name}: check did not fail on '{item}' ({status})")
        elif before[0] == "FAIL" and before[1] == detail:
            print(f"{name}: '{item}' fails on the source already, and the edit did not change it")
        elif others:
            print(f"{name}: check failed on '{item}' and also on '{', '.join(others)}'")
        else:
            print(f"{name}: check failed as it must on '{item}'")
            print(f"    FAIL  {item:<34} {detail}")
            continue
        failures += 1
    return 1 if failures else 0


def main():
    return run_cases(sys.argv[1], sys.argv[2], CASES, [CHECK_FLOORPLAN])


if __name__ == "__main__":
    sys.exit(main())
