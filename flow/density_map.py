# ---------------------------------------------------------------------------
# density_map.py : metal density in the kit's 800 um windows
# ---------------------------------------------------------------------------
# A map for finding where a layer runs short, not a rule check: the limits
# are judged by the sign-off DRC.
# klayout -b -r flow/density_map.py -rd gds=FILE [-rd report=FILE]
#   [-rd narrow=1]   also list fill shapes narrower than the 1 um fill width
import pya

LAYERS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
          ("TopMetal1", 126), ("TopMetal2", 134)]
DRAWING, FILL = 0, 22
WINDOW, STEP = 800.0, 400.0
FILL_WIDTH = 1.0

layout = pya.Layout()
layout.read(gds)  # noqa: F821
top = layout.top_cell()
dbu = layout.dbu
chip = top.bbox()
width, height = chip.width() * dbu, chip.height() * dbu


def region(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


def origins(size):
    values, start = [], 0.0
    while True:
        values.append(start)
        if start + WINDOW >= size:
            return values
        start += STEP


lines = [f"density: {gds}", f"density: chip {width:.1f} x {height:.1f} um, windows {WINDOW:.0f} um at {STEP:.0f} um"]  # noqa: F821
for name, number in LAYERS:
    drawn = region(number, DRAWING)
    filled = region(number, FILL)
    metal = (drawn + filled).merged()
    total = metal.area() * dbu * dbu / (width * height) * 100.0
    row = f"density: {name:<9} global {total:5.1f}%"
    if not name.startswith("Top"):
        grid = []
        for y in reversed(origins(height)):
            cells = []
            for x in origins(width):
                box = pya.Box(int(x / dbu), int(y / dbu), int(min(x + WINDOW, width) / dbu),
                              int(min(y + WINDOW, height) / dbu))
                share = metal.area(box) / box.area() * 100.0
                drawn_share = drawn.area(box) / box.area() * 100.0
                cells.append((share, drawn_share, x, y))
            grid.append(cells)
        low = min(cell for cells in grid for cell in cells)
        row += f", windows {low[0]:5.1f}% to {max(c for cs in grid for c in cs)[0]:5.1f}%" \
               f" (lowest at {low[2]:.0f}, {low[3]:.0f}; wires alone {low[1]:.1f}%)"
        lines.append(row)
        for cells in grid:
            lines.append(f"density:   {name:<9} y {cells[0][3]:6.0f}  " +
                         "  ".join(f"{share:5.1f}/{drawn_share:4.1f}" for share, drawn_share, _, _ in cells))
    else:
        lines.append(row)
    if "narrow" in globals():
        narrow = filled.merged().width_check(int(FILL_WIDTH / dbu)).count()
        lines.append(f"density:   {name:<9} fill shapes narrower than {FILL_WIDTH} um: {narrow} edge pairs")

lines.append("density: each window gives metal and fill / wires alone, in percent, top row north")
text = "\n".join(lines) + "\n"
print(text, end="")
if "report" in globals():
    with open(report, "w") as handle:  # noqa: F821
        handle.write(text)
