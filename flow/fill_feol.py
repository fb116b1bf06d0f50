# ---------------------------------------------------------------------------
# fill_feol.py : Activ and GatPoly fill, SRAM keep-out for metal fill
# ---------------------------------------------------------------------------
# The kit's own Activ and GatPoly fill works on the flat front end of the
# whole die and does not finish at this size, so this script fills only the
# area that no cell covers, with one tile that carries both layers.
import sys

import pya

ACTIV = (1, 0)
POLY = (5, 0)
ACTIV_FILL = (1, 22)
POLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
SRAM_NOFILL = [(8, 23), (10, 23), (30, 23), (50, 23)]

# Tile of 11.0 x 5.8 um: an Activ square and a GatPoly square of 5.0 um
# (the largest fill width, AFil.a and GFil.a) side by side, 0.5 um apart.
# Squares of one layer stand 0.8 um apart or more (AFil.b asks 0.42 and
# GFil.c 0.8), and no square overlaps the other layer, so no device forms.
# A window of fill alone holds 39% of each, inside the 25 to 65% that
# AFil.g2 and AFil.g3 allow.
TILE = (11.0, 5.8)
ACTIV_BOX = (0.0, 0.0, 5.0, 5.0)
POLY_BOX = (5.5, 0.0, 10.5, 5.0)

# Room kept to every cell outline, above the 1.1 um that AFil.c, AFil.d,
# GFil.d and GFil.e ask to GatPoly, Cont and the wells inside cells
MARGIN = 1.2


def fail(message):
    print(f"FILL-FAIL: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(in_path)  # noqa: F821
top = layout.top_cell()
dbu = layout.dbu

# ---------------------------------------------------------------------------
# Area to fill
# ---------------------------------------------------------------------------
seal_layer = layout.find_layer(*EDGE_SEAL)
if seal_layer is None:
    fail("no seal ring (EdgeSeal) in the layout")
seal = pya.Region(top.begin_shapes_rec(seal_layer))
inside = seal.holes()
if inside.is_empty():
    fail("the seal ring encloses nothing")

# Only the kit's cells hold front-end layers. Vias, the seal ring and the
# metal fill of the DEF come in as cells of their own and are passed over.
outlines = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith(("sg13g2_", "RM_IHPSG13")):
        outlines.insert(instance.bbox())
outlines.merge()
free = inside - outlines.sized(round(MARGIN / dbu))

# The seal ring's own Activ reaches inside its EdgeSeal outline at the
# corners, so every drawn Activ and GatPoly shape is kept clear as well.
for layer in (ACTIV, POLY):
    index = layout.find_layer(*layer)
    if index is not None:
        free -= pya.Region(top.begin_shapes_rec(index)).sized(round(MARGIN / dbu))

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
tile = layout.create_cell("sqm_feol_fill")
activ = layout.layer(*ACTIV_FILL)
poly = layout.layer(*POLY_FILL)
tile.shapes(activ).insert(pya.DBox(*ACTIV_BOX))
tile.shapes(poly).insert(pya.DBox(*POLY_BOX))
footprint = pya.Box(0, 0, round(TILE[0] / dbu), round(TILE[1] / dbu))
top.fill_region(free, tile.cell_index(), footprint, pya.Vector(footprint.width(), 0),
                pya.Vector(0, footprint.height()), None, None, pya.Vector(), None)

tiles = sum(instance.size() for instance in top.each_inst() if instance.cell.cell_index() == tile.cell_index())
area = free.area() * dbu * dbu / 1e6
print(f"fill: {tiles} tiles over {area:.3f} mm2 of free area")
if tiles == 0:
    fail("no fill tile placed")

# ---------------------------------------------------------------------------
# SRAM keep-out for the metal fill
# ---------------------------------------------------------------------------
# The kit's SRAM layouts hold no bit cells, so the metal fill that follows
# would find room on Metal1 to Metal4 over the arrays, where the real macro
# has its own metal. No-fill markers over each SRAM keep it off those layers.
srams = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        srams.insert(instance.bbox())
if srams.is_empty():
    fail("no SRAM in the layout")
for marker in SRAM_NOFILL:
    top.shapes(layout.layer(*marker)).insert(srams)
print(f"fill: no-fill markers over {srams.count()} SRAMs")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_path, options)  # noqa: F821
