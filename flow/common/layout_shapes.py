"""Shapes for the layout picture: one line per cell, strap and pin, in um.

Run by openroad -python: IMAGE_ODB is read, and IMAGE_GROUPS (instance name prefixes) pick the
colour group of each cell; the lines go to IMAGE_SHAPES for layout_image.py.
"""
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IMAGE_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
groups = os.environ["IMAGE_GROUPS"].split()


def line(kind, box):
    return f"{kind} {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n"


with open(os.environ["IMAGE_SHAPES"], "w") as shapes:
    shapes.write(line("die", block.getDieArea()))
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        kind = next((f"group{index}" for index, prefix in enumerate(groups) if name.startswith(prefix)), "cell")
        if inst.getMaster().getType() == "CORE_WELLTAP":
            kind = "tap"
        shapes.write(line(kind, inst.getBBox()))
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "M5":
                    shapes.write(line("strap", shape))
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if bterm.getSigType() not in ("POWER", "GROUND"):
                    shapes.write(line("pin", box))
