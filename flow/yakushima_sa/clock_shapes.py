"""Shapes for the clock-tree picture of the top: one line per shape, in um.

Run by openroad -python: IMAGE_ODB is read, and the core clock's network is followed from the clk
port through buffers and clock gates. Each net gets a flight line from its driver to every load,
by kind: the trunk of the clock plan (nets of clk_* buffers and their delay buffers), the tree
builder's nets, and the gates' outputs. The partitions are drawn as outlines, the trunk buffers,
gates and tree buffers as boxes. The lines go to IMAGE_SHAPES for flow/common/layout_image.py.
"""
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IMAGE_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def box_line(kind, box):
    return f"{kind} {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n"


def is_trunk(name):
    return name.startswith("clk_") or name.startswith("clock_balance") or "/clock_balance" in name


port = block.findBTerm("clk")
pin_box = port.getBPins()[0].getBBox()
start = ((pin_box.xMin() + pin_box.xMax()) / 2 / dbu, (pin_box.yMin() + pin_box.yMax()) / 2 / dbu)
work = [(port.getNet(), start, "trunk")]
seen = set()
with open(os.environ["IMAGE_SHAPES"], "w") as shapes:
    shapes.write(box_line("die", block.getDieArea()))
    for inst in block.getInsts():
        if inst.getMaster().getName() == "pe_partition":
            shapes.write(box_line("partition", inst.getBBox()))
    while work:
        net, origin, kind = work.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            x, y = centre(inst)
            if inst.getMaster().isBlock():
                pin = iterm.getBBox()
                x, y = (pin.xMin() + pin.xMax()) / 2 / dbu, (pin.yMin() + pin.yMax()) / 2 / dbu
            shapes.write(f"flight_{kind} {origin[0]} {origin[1]} {x} {y}\n")
            if master.startswith("BUF") or master.startswith("ICG"):
                name = inst.getName()
                if master.startswith("ICG"):
                    box_kind, next_kind = "gate", "gated"
                elif is_trunk(name):
                    box_kind, next_kind = "trunk", "trunk"
                else:
                    box_kind, next_kind = "buffer", "gated" if kind == "gated" else "tree"
                shapes.write(box_line(box_kind, inst.getBBox()))
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                work.append((output.getNet(), (x, y), next_kind))
