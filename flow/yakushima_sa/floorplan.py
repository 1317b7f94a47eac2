#!/usr/bin/env python3
"""Floorplan of yakushima_sa: the frozen outline, and the places of the partitions and pins.

  floorplan.py outline --partition-json PARTITION/floorplan.json [--grow]
  openroad -python -exit floorplan.py place --db DATABASE -o placement.tcl
"""

import argparse
import json
import math
import pathlib
import re
import sys

GRID_X = 0.432              # site (0.054) and M5 pitch (0.048) meet here
GRID_Y = 2.16               # 8 rows and 45 M4 tracks
MARGIN = 2.16               # die to core on every side
ASPECT = 1.6
COLUMNS = 8
CHANNEL_MIN = 2.16          # one palette drop a partition
CHANNEL_MAX = 12.0

# long bus runs get half the tracks of a layer; local logic and power take the rest
BUS_SHARE = 0.5
PITCH = {"M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
OFFSET = {"M4": 0.012, "M5": 0.012}

TOLERANCE = 1e-6

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from pin_order import depth_from_rtl


def up(value, grid):
    return math.ceil(value / grid - TOLERANCE) * grid


def nearest(value, grid):
    return round(value / grid) * grid


def lef_size(path, macro="pe_partition"):
    text = pathlib.Path(path).read_text()
    match = re.search(rf"MACRO\s+{macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"floorplan: no SIZE for {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def read_mk(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def south_runs(depth):
    # pins of one half of the south edge, and the scan chains, all run to the spine foot
    lanes_west = sum(1 for lane in range(2 * depth) if COLUMNS * lane // (2 * depth) < COLUMNS // 2)
    return 16 * lanes_west + (COLUMNS // 2) * (8 + 16 + 32) + 2 * (2 * COLUMNS + 1)


def spine_runs(depth):
    # rising from the foot: both banks' skewed lanes and controls, the staged block on its way
    # to the broadcast registers, the index buses, and the east sums coming down
    lanes = 2 * (16 * depth + 4)
    staged = 64 * depth + 256
    index = 2 * COLUMNS * 4 * depth
    sums = COLUMNS * 32
    scan = 2 * 2 * COLUMNS
    return lanes + staged + index + sums + scan


def partition_json(path):
    sizes = json.loads(pathlib.Path(path).read_text())
    return sizes["die_width_um"], sizes["die_height_um"], sizes["core_height_um"]


def solve(width, height, core_height, depth):
    # the partition's rows repeat on the pitch, and its own margins are part of the channel
    slot = up(width, GRID_X)
    pitch = up(max(core_height + CHANNEL_MIN, height), GRID_Y)
    channel = pitch - core_height
    if channel > CHANNEL_MAX:
        sys.exit(f"floorplan: channel of {channel:.3f} um is wider than {CHANNEL_MAX} um")

    horizontal = BUS_SHARE * (1 / PITCH["M4"] + 1 / PITCH["M6"])
    vertical = BUS_SHARE * (1 / PITCH["M3"] + 1 / PITCH["M5"] + 1 / PITCH["M7"])
    strip_least = south_runs(depth) / horizontal
    spine_least = spine_runs(depth) / vertical

    # the strip takes its runs, the spine takes what the aspect ratio leaves
    strip = up(strip_least, GRID_Y)
    while True:
        die_height = 2 * MARGIN + strip + COLUMNS * pitch
        spine = nearest(ASPECT * die_height - 2 * MARGIN - 2 * slot, 2 * GRID_X)
        if spine >= spine_least:
            break
        strip += GRID_Y
    die_width = 2 * MARGIN + 2 * slot + spine
    return {
        "slot": slot, "pitch": pitch, "channel": channel, "strip": strip, "spine": spine,
        "strip_least": strip_least, "spine_least": spine_least,
        "die_width": die_width, "die_height": die_height,
    }


def outline(args):
    if args.partition_json:
        width, height, core_height = partition_json(args.partition_json)
    else:
        width, height = args.partition_size or lef_size(args.partition_lef)
        core_height = height
    depth = args.depth if args.depth is not None else depth_from_rtl(args.rtl)
    result = solve(width, height, core_height, depth)
    path = pathlib.Path(args.output)
    if path.exists() and not args.grow:
        # frozen: the die and the strip stay, and the spine takes what the partitions leave
        old = read_mk(path)
        old_die = [float(value) for value in old["DIE_AREA"].split()]
        result["die_width"], result["die_height"] = old_die[2], old_die[3]
        result["strip"] = float(old["SOUTH_STRIP"])
        result["pitch"] = float(old["PARTITION_PITCH"])
        result["spine"] = old_die[2] - 2 * MARGIN - 2 * result["slot"]
        if height > result["pitch"] or result["spine"] < result["spine_least"]:
            sys.exit(f"floorplan: a pe_partition of {width} x {height} um leaves a spine of {result['spine']:.3f} um"
                     f" in the frozen outline of {old_die[2]} x {old_die[3]} um")

    w, h = result["die_width"], result["die_height"]
    lines = [
        f"# generated by flow/yakushima_sa/floorplan.py outline from a pe_partition of {width:.3f} x {height:.3f} um"
        f" (rows {core_height:.3f} um), PE_DEPTH {depth}",
        f"# strip at least {result['strip_least']:.2f} um, spine at least {result['spine_least']:.2f} um, aspect {w / h:.4f}",
        f"export DIE_AREA = 0 0 {w:.3f} {h:.3f}",
        f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {w - MARGIN:.3f} {h - MARGIN:.3f}",
        f"PARTITION_SLOT = {result['slot']:.3f}",
        f"PARTITION_HEIGHT = {height:.3f}",
        f"PARTITION_PITCH = {result['pitch']:.3f}",
        f"SOUTH_STRIP = {result['strip']:.3f}",
        f"SPINE_WIDTH = {result['spine']:.3f}",
    ]
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def place(args):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    frame = read_mk(args.outline)
    die = [float(value) for value in frame["DIE_AREA"].split()]
    core = [float(value) for value in frame["CORE_AREA"].split()]
    slot = float(frame["PARTITION_SLOT"])
    pitch = float(frame["PARTITION_PITCH"])
    strip = float(frame["SOUTH_STRIP"])

    box = block.getDieArea()
    if abs(box.xMax() / units - die[2]) > TOLERANCE or abs(box.yMax() / units - die[3]) > TOLERANCE:
        sys.exit(f"floorplan: the database's die is not the committed outline {die}")

    # partitions by master and generate name
    found = {}
    pattern = re.compile(r"g_column\[(\d+)\][./]u_(west|east)$")
    for inst in block.getInsts():
        if inst.getMaster().getName() != "pe_partition":
            continue
        match = pattern.search(inst.getName().replace("\\", ""))
        if not match:
            sys.exit(f"floorplan: pe_partition instance {inst.getName()} has no column and bank in its name")
        found[(int(match.group(1)), match.group(2))] = inst
    wanted = {(column, bank) for column in range(COLUMNS) for bank in ("west", "east")}
    if set(found) != wanted:
        sys.exit(f"floorplan: missing partitions {sorted(wanted - set(found))}, extra {sorted(set(found) - wanted)}")

    master = found[(0, "west")].getMaster()
    width, height = master.getWidth() / units, master.getHeight() / units
    if width > slot + TOLERANCE or height > float(frame["PARTITION_HEIGHT"]) + TOLERANCE:
        sys.exit(f"floorplan: a pe_partition of {width} x {height} um no longer fits the frozen outline")

    lines = ["# generated by flow/yakushima_sa/floorplan.py place", ""]

    # banks: west R0 against the west edge, east MY against the east edge, column 0 at the south
    lines.append("# partitions")
    # A mirrored copy has its M5 pins on the top's tracks only if its east edge lies half a pitch
    # off them, so the east bank moves west by that much.
    east_edge = round(core[2] * 1000)
    east_edge -= (east_edge - 2 * round(OFFSET["M5"] * 1000)) % round(PITCH["M5"] * 1000)
    east_x = east_edge / 1000 - width
    for column in range(COLUMNS):
        y = core[1] + strip + column * pitch
        for bank, x, orient in (("west", core[0], "R0"), ("east", east_x, "MY")):
            name = found[(column, bank)].getName()
            lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}")
    lines.append("")

    lines.append("# pins from the pin-order file")
    rows = [line.split() for line in pathlib.Path(args.pins).read_text().splitlines()
            if line.strip() and not line.startswith("#")]
    ports = {term.getName() for term in block.getBTerms()}
    listed = {pin for _, _, pin in rows}
    if ports != listed:
        sys.exit(f"floorplan: ports without a place {sorted(ports - listed)[:8]}, "
                 f"listed pins that are no ports {sorted(listed - ports)[:8]}")

    # south edge: each bank's groups under it, the spine pins at the spine's middle
    spine_west = core[0] + width
    spine_east = east_x
    center = (spine_west + spine_east) / 2
    south = [(group, pin) for edge, group, pin in rows if edge == "south"]
    west_half = [pin for group, pin in south if group[1:].isdigit() and int(group[1:]) < COLUMNS // 2]
    east_half = [pin for group, pin in south if group[1:].isdigit() and int(group[1:]) >= COLUMNS // 2]
    middle = [pin for group, pin in south if group == "spine"]

    south_places = []
    south_places += spread(west_half, core[0] + 1.0, spine_west, "M5")
    step = 4 * PITCH["M5"]
    start = center - step * (len(middle) - 1) / 2
    south_places += [(pin, track(start + index * step, "M5")) for index, pin in enumerate(middle)]
    south_places += spread(east_half, spine_east, core[2] - 1.0, "M5")
    for pin, x in south_places:
        lines.append(f"place_pin -pin_name {{{pin}}} -layer M5 -location {{{x:.3f} 0}} -pin_size {{0.024 0.288}} -force_to_die_boundary")

    # west edge: AHB-Lite and test pins beside the southwest corner
    west = [pin for edge, _, pin in rows if edge == "west"]
    for pin, y in spread(west, core[1] + 0.5, core[1] + strip - 0.5, "M4"):
        lines.append(f"place_pin -pin_name {{{pin}}} -layer M4 -location {{0 {y:.3f}}} -pin_size {{0.288 0.024}} -force_to_die_boundary")

    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"floorplan: 16 partitions and {len(rows)} pins written to {args.output}")


def track(position, layer):
    return OFFSET[layer] + round((position - OFFSET[layer]) / PITCH[layer]) * PITCH[layer]


def spread(pins, start, end, layer):
    if not pins:
        return []
    least = 2 * PITCH[layer]
    step = max(least, (end - start) / len(pins))
    if step * len(pins) > end - start + least:
        sys.exit(f"floorplan: {len(pins)} pins do not fit {end - start:.2f} um of {layer} edge")
    places = []
    last = -1.0
    for index, pin in enumerate(pins):
        position = track(start + (index + 0.5) * step, layer)
        if position < last + least - TOLERANCE:
            position = last + least
        places.append((pin, position))
        last = position
    return places


def main():
    parser = argparse.ArgumentParser(description="yakushima_sa floorplan")
    commands = parser.add_subparsers(dest="command", required=True)

    solve_parser = commands.add_parser("outline", help="solve the outline from the partition size")
    size = solve_parser.add_mutually_exclusive_group(required=True)
    size.add_argument("--partition-json", help="the partition flow's floorplan.json")
    size.add_argument("--partition-lef")
    size.add_argument("--partition-size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
    solve_parser.add_argument("--depth", type=int, help="PE_DEPTH; default: the RTL's")
    solve_parser.add_argument("--rtl", default="rtl", help="folder searched for the PE_DEPTH default")
    solve_parser.add_argument("--grow", action="store_true", help="allow a larger outline (before RTL freeze only)")
    solve_parser.add_argument("-o", "--output", default="flow/yakushima_sa/outline.mk")

    place_parser = commands.add_parser("place", help="write the partition and pin placement (openroad -python)")
    place_parser.add_argument("--db", required=True)
    place_parser.add_argument("--outline", default="flow/yakushima_sa/outline.mk")
    place_parser.add_argument("--pins", default="doc/pin_order.txt")
    place_parser.add_argument("-o", "--output", required=True)

    args = parser.parse_args()
    {"outline": outline, "place": place}[args.command](args)


if __name__ == "__main__":
    main()
