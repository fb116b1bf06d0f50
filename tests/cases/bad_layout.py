#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_layout.py : broken copies of a routed DEF must fail the checks
# ---------------------------------------------------------------------------
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bad_floorplan
from bad_floorplan import SETTINGS, CHECK_FLOORPLAN, check_floorplan, detach_pin, edit_components

CHECK_LAYOUT = ["python3", "flow/check_layout.py", "--settings", SETTINGS, "--def"]
SPARE_NAMES = r"spare_(\d+)_"
USED = set()


def decap_bins(context):
    """Decap cells by bin of the decap step, from the core origin."""
    settings, layout = context["settings"], context["layout"]
    size = round(float(settings["decap_bin"]) * context["units"])
    bins = {}
    for name, value in layout["components"].items():
        if value[0] in settings["decap_cells"].split() and value[1] is not None:
            key = ((value[1] - context["core"][0]) // size, (value[2] - context["core"][1]) // size)
            bins.setdefault(key, []).append(name)
    return bins


def thin_decap(text, context):
    """One decap cell left in every bin that holds any."""
    dropped = {name for names in decap_bins(context).values() for name in sorted(names)[1:]}
    return edit_components(text, lambda name, master, line: None if name in dropped else line), len(dropped)


def empty_decap_bin(text, context):
    """Every decap cell removed from the bin with the most logic."""
    layout, macros, boxes = context["layout"], context["macros"], context["boxes"]
    size = round(float(context["settings"]["decap_bin"]) * context["units"])
    logic = {}
    for name, value in layout["components"].items():
        if value[1] is not None and check_floorplan.is_logic(value[0], macros):
            key = ((value[1] - context["core"][0]) // size, (value[2] - context["core"][1]) // size)
            box = boxes[name]
            logic[key] = logic.get(key, 0) + (box[2] - box[0]) * (box[3] - box[1])
    bins = decap_bins(context)
    busiest = max((key for key in logic if key in bins), key=lambda key: logic[key])
    dropped = set(bins[busiest])
    return edit_components(text, lambda name, master, line: None if name in dropped else line), len(dropped)


def remove_spares(text, context):
    """Every spare group within 250 um of the middle flop of the core removed."""
    layout, boxes, units = context["layout"], context["boxes"], context["units"]
    centres = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, box in boxes.items()}
    flops = sorted((centres[name] for name, value in layout["components"].items()
                    if value[0].startswith("sg13g2_sdf") and not re.match(SPARE_NAMES, name)))
    middle = flops[len(flops) // 2]
    groups = {}
    for name in centres:
        match = re.match(SPARE_NAMES, name)
        if match:
            groups.setdefault(match.group(1), []).append(centres[name])
    near = set()
    for group, points in groups.items():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        if math.hypot(x - middle[0], y - middle[1]) < 250 * units:
            near.add(group)
    def change(name, master, line):
        match = re.match(SPARE_NAMES, name)
        return None if match and match.group(1) in near else line
    return edit_components(text, change), len(near)


def open_spare_input(text, context):
    """One input of an unused spare gate taken off its tie cell."""
    macros = context["macros"]
    for name, value in sorted(context["layout"]["components"].items()):
        if name in USED:
            continue
        if re.match(SPARE_NAMES, name) and re.match(r"sg13g2_(nand|nor)", value[0]):
            pin = check_floorplan.input_pins(value[0], macros)[0]
            return detach_pin(text, name, pin)
    return text, 0


def tie_used_spare(text, context):
    """One input of a spare that the change uses put back on its group's tie cell."""
    components = context["layout"]["components"]
    for name in sorted(USED):
        match = re.match(SPARE_NAMES, name)
        if not match or not re.match(r"sg13g2_(nand|nor)", components.get(name, ("",))[0]):
            continue
        pin = check_floorplan.input_pins(components[name][0], context["macros"])[0]
        tie = f"spare_{match.group(1)}_low_0"
        net = next((net for net, (pins, layers, points) in context["layout"]["nets"].items()
                    if (tie, "L_LO") in pins), None)
        if net is None:
            continue
        text, count = detach_pin(text, name, pin)
        pattern = re.compile(r"^(\s*- " + re.escape(net) + r"\b.*?)( ;|$)", re.M)
        return pattern.sub(lambda line: f"{line.group(1)} ( {name} {pin} ){line.group(2)}", text, count=1), count
    return text, 0


def cut_chain_at_buffer(text, context):
    """One chain cut at a flop whose scan input passes repair buffers."""
    name = bad_floorplan.chain_link(context, through=True)
    return detach_pin(text, name, "SCD") if name else (text, 0)


CASES = {
    "decap_thinned": (thin_decap, "decap share of cell area"),
    "decap_bin_emptied": (empty_decap_bin, "decap in every bin with logic"),
    "spares_removed": (remove_spares, "spare group near every flop"),
    "spare_input_open": (open_spare_input, "spare inputs tied"),
    "chain_cut_at_buffer": (cut_chain_at_buffer, "scan chains"),
    "window_packed": (bad_floorplan.pack_window, "placement density by region"),
    "topmetal2_close": (bad_floorplan.close_topmetal2, "TopMetal2 wide-line spacing"),
}


def main():
    # An optional third argument lists the spares that a metal-only change uses
    check_layout = CHECK_LAYOUT
    cases = dict(CASES)
    if len(sys.argv) > 3:
        USED.update(open(sys.argv[3]).read().split())
        check_layout = CHECK_LAYOUT[:-1] + ["--used", sys.argv[3], "--def"]
        cases["used_spare_tied"] = (tie_used_spare, "used spares off their ties")
    return bad_floorplan.run_cases(sys.argv[1], sys.argv[2], cases, [CHECK_FLOORPLAN, check_layout])


if __name__ == "__main__":
    sys.exit(main())
