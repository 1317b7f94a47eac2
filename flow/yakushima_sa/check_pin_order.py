#!/usr/bin/env python3
"""Read the pin order back from a placed yakushima_sa and compare it with the pin-order file.

  openroad -python -exit check_pin_order.py DATABASE.odb doc/pin_order.txt
"""

import sys

import odb


def edge_of(box, die):
    center_x = (box.xMin() + box.xMax()) // 2
    center_y = (box.yMin() + box.yMax()) // 2
    distances = {
        "west": center_x - die.xMin(),
        "east": die.xMax() - center_x,
        "south": center_y - die.yMin(),
        "north": die.yMax() - center_y,
    }
    return min(distances, key=distances.get), center_x, center_y


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    database, order_file = sys.argv[1:]

    written = {}
    for line in open(order_file):
        if line.strip() and not line.startswith("#"):
            edge, _, pin = line.split()
            written.setdefault(edge, []).append(pin)

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()

    # along the south and north edges west to east, along the west and east edges south to north
    placed = {}
    unplaced = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [bpin.getBBox() for bpin in term.getBPins()]
        if not boxes or term.getFirstPinPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced.append(term.getName())
            continue
        edge, x, y = edge_of(boxes[0], die)
        placed.setdefault(edge, []).append((x if edge in ("south", "north") else y, term.getName()))
    read_back = {edge: [name for _, name in sorted(pins)] for edge, pins in placed.items()}

    failures = 0
    if unplaced:
        print(f"unplaced pins: {' '.join(sorted(unplaced)[:10])}")
        failures += 1
    for edge in sorted(set(written) | set(read_back)):
        expected = written.get(edge, [])
        found = read_back.get(edge, [])
        if expected == found:
            print(f"{edge}: {len(found)} pins in the written order")
            continue
        failures += 1
        print(f"{edge}: {len(found)} pins placed, {len(expected)} written")
        for index in range(max(len(expected), len(found))):
            want = expected[index] if index < len(expected) else "-"
            got = found[index] if index < len(found) else "-"
            if want != got:
                print(f"  first difference at position {index}: written {want}, placed {got}")
                break

    print("PIN ORDER MATCH" if not failures else "PIN ORDER MISMATCH")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
