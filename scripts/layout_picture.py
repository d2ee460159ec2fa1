#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

import odb

BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
MACRO = (150, 160, 175)
MACRO_EDGE = (60, 70, 90)
BLOCKAGE = (250, 226, 180)
FLOP = (40, 90, 200)
LOGIC = (60, 160, 80)
BUFFER = (230, 140, 30)
PHYSICAL = (200, 200, 200)
PIN = (210, 30, 30)

# Signal tracks per um of a routing cell's edge, as the global router derates them at the
# platform's layer adjustment of 0.2 with the power grid taken out (its resource table in route 3).
TRACKS = {"met1": (1 - 0.2258) / 0.34, "met2": (1 - 0.2313) / 0.46, "met3": (1 - 0.2190) / 0.68,
          "met4": (1 - 0.2661) / 0.92}
HORIZONTAL = ("met1", "met3")
RAMP = [(0.0, (255, 255, 255)), (0.5, (250, 225, 110)), (0.8, (240, 140, 40)), (1.0, (200, 20, 20))]


class Picture:
    def __init__(self, block, width):
        self.die = block.getDieArea()
        self.scale = width / self.die.dx()
        self.width = width
        self.height = max(1, round(self.die.dy() * self.scale))
        self.pixels = bytearray(BACKGROUND * (self.width * self.height))

    def box(self, x1, y1, x2, y2, colour, fill=True):
        left = int((x1 - self.die.xMin()) * self.scale)
        right = max(left, int((x2 - self.die.xMin()) * self.scale) - 1)
        top = int((self.die.yMax() - y2) * self.scale)
        bottom = max(top, int((self.die.yMax() - y1) * self.scale) - 1)
        left, top = max(0, left), max(0, top)
        right, bottom = min(self.width - 1, right), min(self.height - 1, bottom)
        for row in range(top, bottom + 1):
            if fill or row in (top, bottom):
                start = 3 * (row * self.width + left)
                self.pixels[start:start + 3 * (right - left + 1)] = bytes(colour) * (right - left + 1)
            else:
                for column in (left, right):
                    start = 3 * (row * self.width + column)
                    self.pixels[start:start + 3] = bytes(colour)

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * self.width * row:3 * self.width * (row + 1)])
                        for row in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def colour(master):
    name = master.getName()
    if master.getType() != "CORE" or "tap" in name or "fill" in name or "decap" in name:
        return PHYSICAL
    if "__sdf" in name or "__df" in name or "__edf" in name or "__sedf" in name or "__dl" in name:
        return FLOP
    if "buf" in name or "__inv" in name or "clkinv" in name:
        return BUFFER
    return LOGIC


def ramp(ratio):
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return (120, 0, 0)


# Usage of each routing cell's edges from the route guides, on the fullest of met1 to met4, over
# its derated tracks. A guide that runs along its layer's direction uses the edge
# between each pair of cells it covers, and a net counts once on each edge.
def congestion(picture, block, guides):
    usage = {}
    cell = None
    with open(guides) as handle:
        seen = set()
        for line in handle:
            fields = line.split()
            if len(fields) == 1:
                if fields[0] == ")":
                    for key in seen:
                        usage[key] = usage.get(key, 0) + 1
                    seen = set()
                continue
            if len(fields) != 5 or fields[4] not in TRACKS:
                continue
            x1, y1, x2, y2 = (int(value) for value in fields[:4])
            if cell is None:
                cell = min(x2 - x1, y2 - y1)
            columns = range(x1 // cell, x2 // cell)
            rows = range(y1 // cell, y2 // cell)
            if fields[4] in HORIZONTAL:
                columns = columns[:-1]
            else:
                rows = rows[:-1]
            for column in columns:
                for row in rows:
                    seen.add((fields[4], column, row))
    if cell is None:
        sys.exit(f"layout_picture: no guides on met1 to met4 in {guides}")

    microns = cell / block.getDbUnitsPerMicron()
    capacity = {layer: tracks * microns for layer, tracks in TRACKS.items()}
    fullest = {}
    for (layer, column, row), count in usage.items():
        fullest[column, row] = max(fullest.get((column, row), 0.0), count / capacity[layer])
    for (column, row), ratio in fullest.items():
        picture.box(column * cell, row * cell, (column + 1) * cell, (row + 1) * cell, ramp(ratio))
    over = sum(1 for ratio in fullest.values() if ratio > 1.0)
    print(f"layout_picture: {len(fullest)} routing cells used, {over} above their derated tracks, "
          f"fullest {max(fullest.values()):.2f}")


def main():
    parser = argparse.ArgumentParser(description="placement picture of a database, as PNG")
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--guides", help="route guides: draw the congestion map instead of the cells")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None:
        sys.exit(f"layout_picture: cannot read {args.odb}")
    block = db.getChip().getBlock()
    picture = Picture(block, args.width)

    core = block.getCoreArea()
    picture.box(core.xMin(), core.yMin(), core.xMax(), core.yMax(), CORE)
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        picture.box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), BLOCKAGE)

    if args.guides:
        congestion(picture, block, args.guides)

    macros = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        if inst.getMaster().isBlock():
            macros.append(box)
        elif not args.guides and colour(inst.getMaster()) != PHYSICAL:
            picture.box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour(inst.getMaster()))
    for box in macros:
        picture.box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO)
        picture.box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO_EDGE, fill=False)

    reach = 4 / picture.scale
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                middle_x = (box.xMin() + box.xMax()) / 2
                middle_y = (box.yMin() + box.yMax()) / 2
                picture.box(middle_x - reach / 2, middle_y - reach / 2, middle_x + reach / 2, middle_y + reach / 2, PIN)

    picture.write(args.png)


if __name__ == "__main__":
    main()
