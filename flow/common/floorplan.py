"""Outline of a hardened level, solved from its synthesized cell area (openroad -python)."""
import json
import math
import os
import re
from pathlib import Path

import odb

results = Path(os.environ["RESULTS_DIR"])
rows = int(os.environ["FLOORPLAN_ROWS"])
utilization = float(os.environ["FLOORPLAN_UTILIZATION"])
grid = float(os.environ["FLOORPLAN_GRID_UM"])
margin_x, margin_y = (float(value) for value in os.environ["FLOORPLAN_MARGIN_UM"].split())

db = odb.dbDatabase.create()
odb.read_db(db, str(results / "1_synth.odb"))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Cell area, counting each flop as the scan twin that scan_swap.tcl puts in
plain_area = 0.0
scan_area = 0.0
flops = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu**2
    plain_area += area
    match = re.fullmatch(r"DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)", master.getName())
    if match:
        twin = db.findMaster("SDF{}x{}_ASAP7_75t_{}".format(*match.groups()))
        area = twin.getWidth() * twin.getHeight() / dbu**2
        flops += 1
    scan_area += area

# Outline
# The core is the narrowest on the x grid that holds the area at the starting utilization. The
# die adds a margin, because followpin rails on the die edge lose their vias to the straps.
row_height = None
for lib in db.getLibs():
    for lib_site in lib.getSites():
        if lib_site.getName() == os.environ["PLACE_SITE"]:
            row_height = lib_site.getHeight() / dbu
height = round(rows * row_height, 4)
solved_width = round(math.ceil(scan_area / utilization / height / grid - 1e-9) * grid, 4)

# A frozen outline (CORE_AREA from the level's outline.mk) stands instead of the solved one.
width = solved_width
if os.environ.get("CORE_AREA"):
    core_x0, core_y0, core_x1, core_y1 = (float(value) for value in os.environ["CORE_AREA"].split())
    width = round(core_x1 - core_x0, 4)
    if abs(core_y1 - core_y0 - height) > 1e-6:
        raise SystemExit(f"floorplan: the frozen core is {core_y1 - core_y0} um high, and {rows} rows take {height}")
die_width = round(width + 2 * margin_x, 4)
die_height = round(height + 2 * margin_y, 4)

(results / "floorplan.json").write_text(json.dumps({
    "design": os.environ["DESIGN_NAME"],
    "die_width_um": die_width,
    "die_height_um": die_height,
    "core_width_um": width,
    "core_height_um": height,
    "solved_core_width_um": solved_width,
    "margin_um": [margin_x, margin_y],
    "rows": rows,
    "grid_um": grid,
    "utilization": utilization,
    "cells": len(block.getInsts()),
    "flops": flops,
    "cell_area_um2": round(plain_area, 3),
    "scan_cell_area_um2": round(scan_area, 3),
}, indent=2) + "\n")
print(f"floorplan: {len(block.getInsts())} cells, {flops} flops, {scan_area:.1f} um2 with scan, "
      f"core {width} x {height} um at {scan_area / width / height:.3f}")
