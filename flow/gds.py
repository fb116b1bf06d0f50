# ---------------------------------------------------------------------------
# gds.py : stream the routed DEF with the kit's cell layouts
# ---------------------------------------------------------------------------
import os
import sys

import pya

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
REF = os.path.join(KIT, "libs.ref")
TECH = os.path.join(KIT, "libs.tech", "klayout", "tech")
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"

LEFS = [
    os.path.join(REF, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(REF, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(REF, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(REF, "sg13g2_sram", "lef", SRAM + ".lef"),
]
LAYOUTS = [
    os.path.join(REF, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(REF, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(REF, "sg13g2_sram", "gds", SRAM + ".gds"),
]


def fail(message):
    print(f"GDS-FAIL: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Reader
# ---------------------------------------------------------------------------
# Every LEF path is absolute, so nothing depends on the DEF's folder. Cells
# come from the kit's layouts alone, never from their LEF abstracts.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(TECH, "sg13g2.map")
config.lef_files = LEFS
config.read_lef_with_def = False
config.macro_layout_files = LAYOUTS
config.macro_resolution_mode = 2
config.dbu = 0.001
config.via_cellname_prefix = "VIA_"
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.produce_pins = True
config.produce_labels = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_cell_outlines = False
config.produce_regions = False
config.produce_fills = True

layout = pya.Layout()
layout.read(def_path, options)  # noqa: F821
top = layout.top_cell()
print(f"gds: top cell {top.name}, {layout.cells()} cells")

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# A master without a layout comes in as an empty placeholder, which would
# pass every later check unseen.
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
         and cell.is_empty() and not cell.is_proxy()]
used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
missing = sorted(name for name in empty if name in used)
if missing:
    fail(f"{len(missing)} masters have no layout: {' '.join(missing[:10])}")
for name in [SRAM, "sg13g2_IOPadIn", "sg13g2_IOPadOut16mA", "sg13g2_Corner"]:
    if layout.cell(name) is None or layout.cell(name).is_empty():
        fail(f"no layout for {name}")

# Ports carry their names as labels on the pin's text datatype
labels = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype == 25:
        labels += top.shapes(layer_index).size()
if labels == 0:
    fail("no port labels in the top cell")
print(f"gds: {len(used)} masters placed, {labels} port labels")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_path, options)  # noqa: F821
print(f"gds: wrote {out_path}")  # noqa: F821
