#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_ring_drc.py : a GDS with TopVia2 faults in a supply pad must fail the
# pad-ring part of the kit's DRC
# ---------------------------------------------------------------------------
# The copy gets, over the pin of the lowest supply pad in the west quarter
# of the die, a 6 x 6 array of TopVia2 cuts of the grid's pitch (1.96 um)
# laid half a cut off the pad's own cuts: its cuts merge with the pad's into
# cuts of another width (TV2.a) and stand too close to them (TV2.b). The
# ring part of the check, run on a window around the array, must fail and
# name both rules inside the window.
import os
import re
import sys

import klayout.db as db

from kit_drc_case import arguments, judge, write

TOPVIA2 = (133, 0)
CUT, PITCH, COUNT = 0.9, 1.96, 6


def main():
    args, layout, top = arguments()
    die = top.dbbox()
    pads = sorted((inst.dbbox() for inst in top.each_inst()
                   if re.match(r"sg13g2_IOPadV(dd|ss)$", inst.cell.name)
                   and inst.dbbox().left < die.left + die.width() / 4), key=lambda box: box.bottom)
    if not pads:
        print("bad_ring_drc: no supply pad in the west quarter of the die")
        return 1
    pad = pads[0]
    layer = layout.layer(*TOPVIA2)
    pad_cuts = db.Region(top.begin_shapes_rec(layer)) & db.Region(pad.to_itype(layout.dbu))
    if pad_cuts.is_empty():
        print(f"bad_ring_drc: the pad at ({pad.left:.2f}, {pad.bottom:.2f}) has no TopVia2 of its own")
        return 1
    # The array starts half a cut off the pad's lowest-left cut
    first = pad_cuts.bbox().to_dtype(layout.dbu)
    x0, y0 = first.left + CUT / 2, first.bottom + CUT / 2
    for row in range(COUNT):
        for column in range(COUNT):
            x, y = x0 + column * PITCH, y0 + row * PITCH
            top.shapes(layer).insert(db.DBox(x, y, x + CUT, y + CUT))
    bad = os.path.join(args.out, "bad_ring.gds")
    write(layout, bad)
    span = COUNT * PITCH
    window = f"{x0 - 5:.3f},{y0 - 5:.3f},{x0 + span + 5:.3f},{y0 + span + 5:.3f}"
    print(f"bad_ring_drc: {COUNT} x {COUNT} TopVia2 cuts at ({x0:.3f}, {y0:.3f}) over the pad at "
          f"({pad.left:.2f}, {pad.bottom:.2f}); checking the window {window}")

    return judge("bad_ring_drc", args, "ring", bad, window, ("TV2.a", "TV2.b"))


if __name__ == "__main__":
    sys.exit(main())
