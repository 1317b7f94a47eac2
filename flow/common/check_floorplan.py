"""Floorplan and scan targets of a placed level and its flow settings (openroad -python)."""
import json
import os
import re
import sys
import tomllib
from pathlib import Path

import odb

design = os.environ["DESIGN_NAME"]
results = Path(os.environ["RESULTS_DIR"])
limits = tomllib.loads(Path(f"signoff/{design}.limits.toml").read_text())
outline = json.loads((results / "floorplan.json").read_text())
failures = []


def check(name, passed, value):
    print(f"{'pass' if passed else 'FAIL'}  {name}: {value}")
    if not passed:
        failures.append(name)


def layer_number(name):
    return int(re.fullmatch(r"M(\d+)", name).group(1))


db = odb.dbDatabase.create()
odb.read_db(db, str(results / "3_place.odb"))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# Outline and utilization
rows = len(block.getRows())
check("rows", rows == int(os.environ["FLOORPLAN_ROWS"]), f"{rows} rows, {core.dy() / dbu:.2f} um core height")
start = outline["scan_cell_area_um2"] / (outline["core_width_um"] * outline["core_height_um"])
target = float(os.environ["FLOORPLAN_UTILIZATION"])
check("starting utilization", abs(start - target) <= 0.01, f"{start:.3f} against {target}")
grid = round(float(os.environ["FLOORPLAN_GRID_UM"]) * dbu)
check("width on the x grid", die.dx() % grid == 0 and core.xMin() % grid == 0, f"{die.dx() / dbu} um")
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if inst.getMaster().getType() != "CORE_WELLTAP")
placed = cell_area / (core.dx() * core.dy())
# Repair and the clock tree add up to about ten points to the starting utilization.
check("placed utilization", placed <= target + 0.12, f"{placed:.3f}, at most {target + 0.12:.2f} after repair")

# Taps
taps = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_WELLTAP"]
tapped_rows = {inst.getLocation()[1] for inst in taps}
check("taps", len(tapped_rows) == rows, f"{len(taps)} taps on {len(tapped_rows)} of {rows} rows")
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
check("placed cells", not unplaced, f"{len(unplaced)} unplaced")

# Pin sides
spine_layer = os.environ["IO_PLACER_H"]
palette_layer = os.environ["IO_PLACER_V"]
palette_start = die.xMax() - round(float(os.environ["PALETTE_PIN_SPAN_UM"]) * dbu)
misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    pins = bterm.getBPins()
    if not pins:
        misplaced.append(f"{name} has no pin")
        continue
    box = pins[0].getBoxes()[0]
    layer = box.getTechLayer().getName()
    if name.startswith("pal_data["):
        good = box.yMax() == die.yMax() and box.xMin() >= palette_start and layer == palette_layer
    else:
        good = box.xMax() == die.xMax() and layer == spine_layer
    if not good:
        misplaced.append(f"{name} at ({box.xMin() / dbu}, {box.yMin() / dbu}) on {layer}")
check("pin sides", not misplaced,
      f"palette on the north edge on {palette_layer}, the rest on the east edge on {spine_layer}"
      + (f"; {len(misplaced)} off, first {misplaced[0]}" if misplaced else ""))

# Routing layers
top_layer = limits["routing"]["top_layer"]
supply_layer = limits["routing"]["top_supply_layer"]
flow_layer = os.environ["MAX_ROUTING_LAYER"]
check("signal routing layers", layer_number(flow_layer) <= layer_number(top_layer),
      f"flow routes to {flow_layer}, the limit is {top_layer}")
high = set()
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            name = box.getTechLayer().getName()
            if bterm.getSigType() not in ("POWER", "GROUND") and layer_number(name) > layer_number(top_layer):
                high.add(f"{bterm.getName()} on {name}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layer = via.getTopLayer()
                else:
                    layer = shape.getTechLayer()
                if layer_number(layer.getName()) > layer_number(supply_layer):
                    high.add(f"{net.getName()} on {layer.getName()}")
supply_pins = {box.getTechLayer().getName() for bterm in block.getBTerms()
               if bterm.getSigType() in ("POWER", "GROUND") for pin in bterm.getBPins() for box in pin.getBoxes()}
check("supply pins", bool(supply_pins) and all(layer_number(name) <= layer_number(supply_layer) for name in supply_pins),
      f"on {', '.join(sorted(supply_pins)) or 'no layer'}")
check("nothing above the layer limits", not high,
      f"signals to {top_layer}, supply to {supply_layer}" + (f"; {sorted(high)[:3]}" if high else ""))

# Scan chains
chains = int(os.environ["SCAN_CHAINS"])
scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
plain = [inst.getName() for inst in block.getInsts()
         if re.match(r"DFF", inst.getMaster().getName())]
check("plain flops", not plain, f"{len(plain)} flops without scan" + (f", first {plain[0]}" if plain else ""))
found = 0
seen = set()


def repeated(net):
    """The net and every net that buffers or inverters put in by repair drive from it."""
    nets = [net]
    for current in nets:
        for iterm in current.getITerms():
            if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", iterm.getInst().getMaster().getName()):
                output = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()][0].getNet()
                if output is not None and output not in nets:
                    nets.append(output)
    return nets


def next_stage(net):
    """The one scan flop that a net feeds, through any repeaters."""
    if net is None:
        return None
    scan = [iterm.getInst() for each in repeated(net) for iterm in each.getITerms()
            if iterm.getMTerm().getName() == "SI"]
    return scan[0] if len(scan) == 1 else None


def reaches(net, port):
    """Whether a net reaches an output port, through any repeaters."""
    return net is not None and any(port in each.getBTerms() for each in repeated(net))


for chain in range(chains):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    if scan_in is None or scan_out is None:
        continue
    net = scan_in.getNet()
    length = 0
    inst = next_stage(net)
    while inst is not None and inst.getName() not in seen:
        seen.add(inst.getName())
        length += 1
        net = inst.findITerm("QN").getNet()
        inst = next_stage(net)
    if length and reaches(net, scan_out):
        found += 1
        print(f"      chain {chain}: {length} flops")
check("scan chains", found == chains and seen == scan_flops,
      f"{found} of {chains} chains from scan_in to scan_out, {len(seen)} of {len(scan_flops)} scan flops on them")

if failures:
    print(f"floorplan check failed: {', '.join(failures)}")
    sys.exit(1)
print("floorplan check passed")
