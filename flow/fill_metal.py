# ---------------------------------------------------------------------------
# fill_metal.py : Metal1 to Metal5 fill in the gaps of the routing
# ---------------------------------------------------------------------------
# klayout -b -r flow/fill_metal.py -rd in_path=IN.gds -rd out_path=OUT.gds
import sys

import pya

# Layer, GDS number and routing direction
LAYERS = [("Metal1", 8, "horizontal"), ("Metal2", 10, "vertical"), ("Metal3", 30, "horizontal"),
          ("Metal4", 50, "vertical"), ("Metal5", 67, "horizontal")]
DRAWING, PIN, FILL, NOFILL, SLIT = 0, 2, 22, 23, 24
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# Fill rules of the kit: shapes 1.0 to 5.0 um (MnFil.a1, MFil.a2), 0.42 um
# apart and from metal (MnFil.b, MFil.c), 1.0 um from TRANS (MnFil.d).
# Spacing carries 0.02 um of margin against rounding to the 5 nm grid
# (GRID, in database units of 1 nm).
GRID = 5
SPACE = 0.44
TRANS_SPACE = 1.02
MIN_WIDTH = 1.0
MAX_WIDTH = 5.0

# Passes from large to small, each in the parts the last one left, given
# as width across and length along the routing direction and the spacing.
# Open areas take squares of 2.0 um, 1.5 um apart (33%), which keeps every
# layer under the 60% that the whole die allows. Metal2 carries few wires
# over the logic, so its squares stand closer (50%). The gaps between wires
# then take strips 1.0 um wide along the routing direction, then squares.
OPEN_SPACE = {"Metal2": 0.84}
OPEN_SPACE_DEFAULT = 1.5
GAP_PASSES = [(1.0, 4.0), (1.0, 2.0), (1.0, 1.0)]


def fail(message):
    print(f"FILL-FAIL: {message}")
    sys.exit(1)


def um(value):
    return round(value / dbu)


layout = pya.Layout()
layout.read(in_path)  # noqa: F821
top = layout.top_cell()
dbu = layout.dbu
if round(dbu * 1000) != 1:
    fail(f"database unit {dbu} um, the grid assumes 0.001 um")


def region(number, datatype):
    index = layout.find_layer(number, datatype)
    return pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))


seal = region(*EDGE_SEAL)
if seal.is_empty():
    fail("no seal ring (EdgeSeal) in the layout")
inside = seal.holes()
if inside.is_empty():
    fail("the seal ring encloses nothing")
if "window" in globals():
    inside &= pya.Region(pya.DBox(*[float(value) for value in window.split(",")]).to_itype(dbu))  # noqa: F821
keep_out = region(*TRANS).sized(um(TRANS_SPACE)) + region(*NO_METAL_FILL)

# ---------------------------------------------------------------------------
# Fill by layer
# ---------------------------------------------------------------------------
total = 0
for name, number, direction in LAYERS:
    metal = region(number, DRAWING) + region(number, PIN)
    old_fill = region(number, FILL)
    blocked = (metal.sized(um(SPACE)) + old_fill.sized(um(SPACE)) + keep_out
               + region(number, NOFILL) + region(number, SLIT)).merged()
    free = inside - blocked

    layer = layout.layer(number, FILL)
    passes = [(2.0, 2.0, OPEN_SPACE.get(name, OPEN_SPACE_DEFAULT))]
    passes += [(across, along, SPACE) for across, along in GAP_PASSES]
    for across, along, space in passes:
        width, height = (along, across) if direction == "horizontal" else (across, along)
        cell = layout.create_cell(f"sqm_fill_{name}_{width:g}x{height:g}".replace(".", "p"))
        cell.shapes(layer).insert(pya.DBox(0, 0, width, height))
        footprint = pya.Box(0, 0, um(width), um(height))
        step_x = pya.Vector(um(width + space), 0)
        step_y = pya.Vector(0, um(height + space))
        top.fill_region(free, cell.cell_index(), footprint, step_x, step_y, None,
                        None, pya.Vector(), None)
        if cell.parent_cells() == 0:
            cell.delete()
            continue
        placed = pya.Region(top.begin_shapes_rec(layer)).merged()
        free -= placed.sized(um(SPACE))
    placed = region(number, FILL).area() * dbu * dbu
    total += placed
    print(f"fill: {name:<7} {placed / 1e6:8.4f} mm2 of fill")

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------
# The fill takes each polygon's origin as it finds best, often off the kit's
# 5 nm drawing grid. Every fill instance is moved to the nearest grid point,
# which the 0.02 um of spacing margin absorbs.
for instance in list(top.each_inst()):
    if instance.cell.name.startswith("sqm_fill_"):
        offset = instance.trans.disp
        snapped = pya.Vector(round(offset.x / GRID) * GRID, round(offset.y / GRID) * GRID)
        if snapped != offset:
            instance.transform(pya.Trans(snapped - offset))

# ---------------------------------------------------------------------------
# Spacing repair
# ---------------------------------------------------------------------------
# The fill places each free polygon on a grid of its own, so shapes of two
# neighbouring polygons can come closer than the spacing. Every fill shape
# at such a place is removed.
for name, number, _ in LAYERS:
    layer = layout.layer(number, FILL)
    fill = region(number, FILL).merged()
    markers = fill.space_check(um(SPACE - 0.02)).polygons().sized(1)
    removed = 0
    for marker in markers.each():
        for instance in list(top.each_overlapping_inst(marker.bbox())):
            if instance.cell.name.startswith(f"sqm_fill_{name}_"):
                instance.delete()
                removed += 1
    if removed:
        print(f"fill: {name:<7} {removed} shapes removed for spacing")

# ---------------------------------------------------------------------------
# Rule check of the new fill
# ---------------------------------------------------------------------------
# Width, spacing and distance to metal of every fill shape, so that a fault
# shows here and not after the long deck run.
faults = []
for name, number, _ in LAYERS:
    fill = region(number, FILL).merged()
    metal = region(number, DRAWING) + region(number, PIN)
    narrow = fill.width_check(um(MIN_WIDTH)).count()
    off_grid = fill.grid_check(GRID, GRID).count()
    close = fill.space_check(um(SPACE - 0.02)).count()
    near = fill.separation_check(metal, um(SPACE - 0.02)).count()
    large = sum(1 for polygon in fill.each()
                if max(polygon.bbox().width(), polygon.bbox().height()) > um(MAX_WIDTH))
    if narrow or close or near or large or off_grid:
        faults.append(f"{name}: {narrow} narrow, {close} close, {near} near metal, {large} too large, "
                      f"{off_grid} off the grid")
options = pya.SaveLayoutOptions()
options.write_context_info = False
if faults:
    layout.write(out_path + ".failed.gds", options)  # noqa: F821
    fail("; ".join(faults))
print(f"fill: {total / 1e6:.3f} mm2 of metal fill, widths, spacing, size and grid checked")
layout.write(out_path, options)  # noqa: F821
