#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_sources.py : supply feed points at the core supply pads
# ---------------------------------------------------------------------------
"""Prints the [power] sources of the sign-off configuration: for every core
supply pad, the point of its net's TopMetal wires nearest to the pad."""

import re
import sys

PAD_NETS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}
PAD_SIZE = (80.0, 180.0)


def special_wires(text):
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    wires = {}
    for block in re.split(r"\n    - ", section)[1:]:
        name = block.split()[0]
        pattern = r"(?:ROUTED|NEW) (TopMetal\d) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*)"
        for match in re.finditer(pattern, block):
            layer, width, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if int(width) > 0:
                wires.setdefault(name, []).append((layer, int(x0), int(y0), int(x1), int(y1)))
    return wires


def main(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    wires = special_wires(text)
    pads = re.findall(r"- (u_pad_\w+) (sg13g2_IOPadV\w+) \+ FIXED \( (\d+) (\d+) \) (\w+)", text)
    sources = {"VDD": [], "VSS": []}

    for name, master, x, y, orient in pads:
        net = PAD_NETS[master]
        width, height = PAD_SIZE if orient in ("N", "S", "FN", "FS") else PAD_SIZE[::-1]
        # Nearest point of the net's TopMetal wires to the pad's centre
        centre_x = int(x) + width * units / 2
        centre_y = int(y) + height * units / 2
        point, nearest = None, None
        for layer, wx0, wy0, wx1, wy1 in wires.get(net, []):
            px = min(max(centre_x, min(wx0, wx1)), max(wx0, wx1))
            py = min(max(centre_y, min(wy0, wy1)), max(wy0, wy1))
            distance = abs(px - centre_x) + abs(py - centre_y)
            if nearest is None or distance < nearest:
                point, nearest = (layer, px / units, py / units), distance
        if point is None or nearest > 200 * units:
            sys.exit(f"power_sources: no {net} wire near {name}")
        sources[net].append(point)

    print("# Written by flow/power_sources.py from the routed DEF")
    for net, points in sources.items():
        items = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points)
        print(f"sources.{net} = [{items}]")


if __name__ == "__main__":
    main(sys.argv[1])
