#!/usr/bin/env python3
import argparse
import sys

import odb

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
# Signal tracks per um of cut, as the global router derates them at the platform's layer
# adjustment of 0.2 with the power grid taken out (its resource table in route 3). A vertical cut
# is crossed on met1 (0.34 um pitch) and met3 (0.68 um), a horizontal cut on met2 (0.46 um) and
# met4 (0.92 um).
DERATED = {"met1": 1 - 0.2258, "met2": 1 - 0.2313, "met3": 1 - 0.2190, "met4": 1 - 0.2661}
HORIZONTAL = DERATED["met1"] / 0.34 + DERATED["met3"] / 0.68
VERTICAL = DERATED["met2"] / 0.46 + DERATED["met4"] / 0.92


def read(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"floorplan_cuts: cannot read {path}")
    return db.getChip().getBlock()


# Pin points of every signal net, in um.
def net_points(block):
    scale = block.getDbUnitsPerMicron()
    nets = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        points = []
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if not found:
                box = iterm.getInst().getBBox()
                x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            points.append((x / scale, y / scale))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                box = bpin.getBBox()
                points.append(((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale))
        if len(points) > 1:
            nets.append(points)
    return nets


# Nets with pins on both sides of a cut and at least one pin within the passage's span. A net
# through a gap must also have no way round the ends of its row.
def crossing(nets, axis, position, low, high, row=None):
    count = 0
    other = 1 - axis
    for points in nets:
        along = [point[axis] for point in points]
        across = [point[other] for point in points]
        if not min(along) < position < max(along):
            continue
        if row is None:
            if any(low - 1.0 <= value <= high + 1.0 for value in across):
                count += 1
        elif row[0] <= min(across) and max(across) <= row[1] and min(across) < high and max(across) > low:
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="nets across the floorplan's strips, gaps and channels")
    parser.add_argument("placed", help="database after global placement")
    args = parser.parse_args()

    block = read(args.placed)
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    west, south = core.xMin() / scale, core.yMin() / scale
    east, north = core.xMax() / scale, core.yMax() / scale

    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    boxes = sorted((box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)
                   for box in macros)
    bottoms = sorted({box[1] for box in boxes})
    if len(boxes) != 10 or len(bottoms) != 3:
        sys.exit(f"floorplan_cuts: {len(boxes)} SRAMs in {len(bottoms)} rows, 10 in 3 wanted")
    south_row, middle_row, north_row = ([box for box in boxes if box[1] == bottom] for bottom in bottoms)
    rows_west = min(box[0] for box in north_row + south_row)
    rows_east = max(box[2] for box in boxes)
    north_bottom, north_top = north_row[0][1], north_row[0][3]
    south_bottom, south_top = south_row[0][1], south_row[0][3]
    middle_bottom, middle_top = middle_row[0][1], middle_row[0][3]
    middle_west = min(box[0] for box in middle_row)

    # Cuts: name, axis of the coordinate that the cut fixes (0 for x, 1 for y), that coordinate,
    # the span of the passage along the cut, and for a gap the extent of its row
    cuts = [
        ("top read strip, east end", 0, rows_east, north_top, north),
        ("bottom read strip, east end", 0, rows_east, south, south_bottom),
        ("above the middle pair", 0, (middle_west + rows_east) / 2, middle_top, north_bottom),
        ("below the middle pair", 0, (middle_west + rows_east) / 2, south_top, middle_bottom),
        ("central region, west of the middle pair", 0, middle_west, south_top, north_bottom),
        ("west channel, beside the south row", 1, (south_bottom + south_top) / 2, west, rows_west),
        ("west channel, beside the north row", 1, (north_bottom + north_top) / 2, west, rows_west),
        ("east column, beside the north row", 1, (north_bottom + north_top) / 2, rows_east, east),
        ("east column, beside the middle pair", 1, (middle_bottom + middle_top) / 2, rows_east, east),
        ("east column, beside the south row", 1, (south_bottom + south_top) / 2, rows_east, east),
    ]
    for row, label in ((north_row, "north"), (middle_row, "middle"), (south_row, "south")):
        extent = (row[0][0], row[-1][2])
        for left, right in zip(row, row[1:]):
            cuts.append((f"gap {left[2]:.0f} to {right[0]:.0f} um, {label} row", 1,
                         (left[1] + left[3]) / 2, left[2], right[0], extent))

    nets = net_points(block)
    print(f"{'Passage':45} {'Width um':>9} {'Nets':>6} {'Tracks':>7} {'Use':>6} {'Minimum um':>11}")
    for name, axis, position, low, high, *row in cuts:
        count = crossing(nets, axis, position, low, high, *row)
        density = HORIZONTAL if axis == 0 else VERTICAL
        tracks = (high - low) * density
        print(f"{name:45} {high - low:9.1f} {count:6d} {tracks:7.0f} {100 * count / tracks:5.0f}% "
              f"{count / density:11.1f}")


if __name__ == "__main__":
    main()
