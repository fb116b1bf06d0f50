#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_core_drc.py : a GDS with faults planted in the core must fail the
# core part of the kit's DRC
# ---------------------------------------------------------------------------
# The copy gets, in the place free of Metal3 nearest the middle of the
# die, which lies in the core, two faults on Metal3: a lone square of
# 0.3 x 0.3 um, below the minimum area that only the kit's maximal rule set
# checks (M3.d), and two bars 0.15 um apart, closer than the space that the
# main rule set checks (M3.b). The core part of the check, run on a window
# around them in its own (deep) mode, must fail and name both rules inside
# the window.
import os
import sys

import klayout.db as db

from kit_drc_case import arguments, judge, write

METAL3 = (30, 0)
CLEAR, ROOM = 2.0, 6.0


def free_spot(layout, top, centre):
    """Lower-left corner of a ROOM x ROOM box with no Metal3 within CLEAR um,
    searched outwards from the centre"""
    dbu = layout.dbu
    layer = layout.layer(*METAL3)
    for reach in (50, 100, 200, 400):
        area = db.DBox(centre.x - reach, centre.y - reach, centre.x + reach, centre.y + reach)
        metal = db.Region(top.begin_shapes_rec_overlapping(layer, area)).merged()
        free = (db.Region(area.to_itype(dbu)) - metal.sized(int(CLEAR / dbu))).merged()
        room = int(ROOM / dbu)
        # Shrinking by half the room keeps the places where a whole room fits
        fits = free.sized(-room // 2)
        if not fits.is_empty():
            box = min(fits.each(), key=lambda poly: (poly.bbox().center().to_dtype(dbu) - centre).length()).bbox()
            middle = box.center().to_dtype(dbu)
            return db.DPoint(middle.x - ROOM / 2, middle.y - ROOM / 2)
    return None


def main():
    args, layout, top = arguments()
    die = top.dbbox()
    corner = free_spot(layout, top, die.center())
    if corner is None:
        print("bad_core_drc: no place free of Metal3 near the middle of the die")
        return 1
    layer = layout.layer(*METAL3)
    x, y = corner.x + 1.0, corner.y + 1.0
    # M3.d: a lone square of 0.09 um2
    top.shapes(layer).insert(db.DBox(x, y, x + 0.3, y + 0.3))
    # M3.b: two bars of 0.4 x 2.0 um, 0.15 um apart
    top.shapes(layer).insert(db.DBox(x + 1.5, y, x + 1.9, y + 2.0))
    top.shapes(layer).insert(db.DBox(x + 2.05, y, x + 2.45, y + 2.0))
    bad = os.path.join(args.out, "bad_core.gds")
    write(layout, bad)
    window = f"{x - 10:.3f},{y - 10:.3f},{x + 12.5:.3f},{y + 12:.3f}"
    print(f"bad_core_drc: Metal3 faults at ({x:.3f}, {y:.3f}); checking the window {window}")

    return judge("bad_core_drc", args, "core", bad, window, ("M3.d", "M3.b"))


if __name__ == "__main__":
    sys.exit(main())
