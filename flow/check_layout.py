#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_layout.py : decap and spare-cell checks on a routed DEF
# ---------------------------------------------------------------------------
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (Checker, component_box, connectivity, input_pins, is_logic,
                             is_tie, read_def, read_lef_macros, read_settings)

SPARE_NAMES = r"spare_(\d+)_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--used", help="spare cells that a metal-only change has taken, one a line")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros = read_lef_macros([settings["cell_lef"], settings["pad_lef"], settings["sram_lef"]])
    sizes = {name: macro["size"] for name, macro in macros.items()}
    layout = read_def(args.def_file)
    units = layout["units"]
    components = layout["components"]
    checker = Checker()

    placed = {name: value for name, value in components.items() if value[1] is not None}
    boxes = {name: component_box(value, sizes, units) for name, value in placed.items()}
    centres = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, box in boxes.items()}
    area = {name: (box[2] - box[0]) * (box[3] - box[1]) / units**2 for name, box in boxes.items()}
    logic = [name for name, value in placed.items() if is_logic(value[0], macros)]
    logic_area = sum(area[name] for name in logic)
    # Core origin as the floorplan set it: rows and SRAMs share its corner
    corners = [(row[0], row[1]) for row in layout["rows"]]
    corners += [(boxes[name][0], boxes[name][1]) for name, value in placed.items() if value[0] == settings["sram_cell"]]
    core = (min(x for x, y in corners), min(y for x, y in corners))

    # ---------------------------------------------------------------------------
    # Decap
    # ---------------------------------------------------------------------------
    decap_cells = settings["decap_cells"].split()
    decaps = [name for name, value in placed.items() if value[0] in decap_cells]
    decap_area = sum(area[name] for name in decaps)
    minimum = float(settings["decap_minimum"])
    share = decap_area / logic_area if logic_area else 0.0
    checker.result("decap share of cell area", share >= minimum,
                   f"{100 * share:.2f}% ({decap_area:.0f} um2 of {' '.join(decap_cells)} "
                   f"over {logic_area:.0f} um2 of logic), at least {100 * minimum:.0f}%")

    # Bins as the decap step counts them, by the lower-left corner of each
    # cell from the core origin
    bin_size = round(float(settings["decap_bin"]) * units)
    logic_bins, decap_bins = {}, {}
    for names, bins in ((logic, logic_bins), (decaps, decap_bins)):
        for name in names:
            key = ((placed[name][1] - core[0]) // bin_size, (placed[name][2] - core[1]) // bin_size)
            bins[key] = bins.get(key, 0.0) + area[name]
    empty = sorted(key for key in logic_bins if key not in decap_bins)
    least = min(logic_bins, key=lambda key: decap_bins.get(key, 0.0) / logic_bins[key]) if logic_bins else None
    detail = f"{len(empty)} of {len(logic_bins)} bins of {bin_size / units:.0f} um with logic have no decap"
    if empty:
        detail += ", at " + ", ".join(f"({(core[0] + key[0] * bin_size) / units:.0f} {(core[1] + key[1] * bin_size) / units:.0f}) "
                                      f"with {logic_bins[key]:.0f} um2 of logic" for key in empty[:3])
    elif least is not None:
        detail += (f", least {100 * decap_bins[least] / logic_bins[least]:.1f}% of the logic at "
                   f"({(core[0] + least[0] * bin_size) / units:.0f} {(core[1] + least[1] * bin_size) / units:.0f})")
    checker.result("decap in every bin with logic", bool(logic_bins) and bool(decaps) and not empty, detail)

    # ---------------------------------------------------------------------------
    # Spare cells
    # ---------------------------------------------------------------------------
    groups = {}
    for name in placed:
        match = re.match(SPARE_NAMES, name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
    spare_cells = [name for members in groups.values() for name in members]
    group_centres = [(sum(centres[name][0] for name in members) / len(members),
                      sum(centres[name][1] for name in members) / len(members)) for members in groups.values()]
    flops = [name for name, value in placed.items()
             if value[0].startswith("sg13g2_sdf") and not re.match(SPARE_NAMES, name)]
    farthest, far_flop = 0.0, None
    for name in flops:
        x, y = centres[name]
        nearest = min((math.hypot(gx - x, gy - y) for gx, gy in group_centres), default=math.inf)
        if nearest > farthest:
            farthest, far_flop = nearest, name
    limit = float(settings["spare_limit"])
    spare_area = sum(area[name] for name in spare_cells)
    detail = (f"farthest flop {farthest / units:.1f} um from a group, limit {limit:.0f} um; "
              f"{len(groups)} groups, {len(spare_cells)} cells, {100 * spare_area / logic_area:.2f}% of cell area")
    if farthest / units > limit:
        detail += f", such as {far_flop}"
    checker.result("spare group near every flop", bool(groups) and bool(flops) and farthest / units <= limit, detail)

    # Groups that a change has left whole, for the next change
    used = set(open(args.used).read().split()) if args.used else set()
    unknown = sorted(used - set(spare_cells))
    whole = [centre for centre, members in zip(group_centres, groups.values()) if not used & set(members)]
    farthest_whole = max((min((math.hypot(gx - centres[name][0], gy - centres[name][1]) for gx, gy in whole),
                              default=math.inf) for name in flops), default=math.inf)
    print(f"NOTE  {'unused spare group near every flop':<34} farthest flop {farthest_whole / units:.1f} um "
          f"from a group that no change has used, {len(whole)} of {len(groups)} groups unused")

    # Every signal input of an unused spare on a tie cell, and none of a
    # used one
    pin_net, driver = connectivity(layout, macros)
    inputs, open_inputs, used_inputs, tied_used = 0, [], 0, []
    for name in spare_cells:
        master = placed[name][0]
        if is_tie(master, settings):
            continue
        for pin in input_pins(master, macros):
            source = driver.get(pin_net.get((name, pin)))
            tied = source is not None and source[0] in components and is_tie(components[source[0]][0], settings)
            if name in used:
                used_inputs += 1
                if tied or source is None:
                    tied_used.append(f"{name}/{pin}")
                continue
            inputs += 1
            if not tied:
                open_inputs.append(f"{name}/{pin}")
    checker.result("spare inputs tied", inputs > 0 and not open_inputs,
                   f"{inputs - len(open_inputs)} of {inputs} inputs on tie cells"
                   + (f", not {open_inputs[0]}" if open_inputs else ""))
    checker.result("used spares off their ties", not tied_used and not unknown,
                   f"{len(used)} used spares, {used_inputs - len(tied_used)} of {used_inputs} inputs on logic"
                   + (f", not {tied_used[0]}" if tied_used else "")
                   + (f", {unknown[0]} is no spare" if unknown else ""))

    print(f"{checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
