#!/usr/bin/env python3
# ============================================================================
# gds.py -- stream the final DEF to GDS with the kit's cells
# ============================================================================

import os
import pathlib
import sys

import klayout.db as db

FLOW_HOME = pathlib.Path(os.environ["FLOW_HOME"])
KIT = FLOW_HOME / "platforms" / "asap7"
TECH_LEF = KIT / "lef" / "asap7_tech_1x_201209.lef"
FLAVOURS = ["L", "SL"]
TILE = "channel_tile"

design = os.environ["DESIGN"]
build = pathlib.Path(os.environ["BUILD_DIR"])

# ----------------------------------------------------------------------------
# Technology and views
# ----------------------------------------------------------------------------

lefs = [TECH_LEF] + [KIT / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in FLAVOURS]
gds_files = [KIT / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds" for tag in FLAVOURS]
if design != TILE:
    lefs.append(pathlib.Path("build") / TILE / "views" / f"{TILE}.lef")
    gds_files.append(pathlib.Path("build") / TILE / "6_final.gds")

for path in lefs + gds_files:
    if not path.exists():
        sys.exit(f"GDS FAIL: missing {path}")

technology = db.Technology()
technology.load(str(KIT / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [str(path.resolve()) for path in lefs]
options.lefdef_config.read_lef_with_def = False

# ----------------------------------------------------------------------------
# DEF, then every cell from its GDS
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(str(build / "6_final.def"), options)
top = layout.cell(design)
if top is None:
    sys.exit(f"GDS FAIL: no cell {design} in the DEF")

# LEF views are replaced by the cells' layouts; KLayout names the DEF's own
# vias VIA_*, and those stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(str(path), merge)

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"GDS FAIL: {errors} cell faults")

streamed.write(str(build / "6_final.gds"))
print(f"GDS {build / '6_final.gds'}: {streamed.cells()} cells")
