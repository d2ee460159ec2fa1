#!/usr/bin/env python3
import argparse
import math
import re
import sys

import odb

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
UTILIZATION = 46.0
DIE_AREA = 7.4e6                  # um2, the outline fixed at RTL freeze
ASPECT = 1.6
GAP = 40.0
HALO = 10.0
ROWS = [("north", 4, "R0"), ("middle", 2, "R0"), ("south", 4, "MX")]
PAIRS = [(0, 5), (1, 6), (2, 7), (3, 8), (4, 9)]
# Minimums of the west channel, east column and read strips, as in flow/macros.tcl
MINIMUMS = {"west channel": 90.0, "east column": 180.0, "read strip": 50.0, "middle space": 140.0}
CHAINS = 8
LOCKUP = "__dlxtn_"
FIRST_STAGE = r"\.(stage1(\\?\[\d+\\?\])?|chain(\\?\[0\\?\]|_0)?)\$"
BUFFERS = r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$"
INVERTERS = r"__(inv|clkinv)_\d+$"
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
PORT_REACH = 50.0
NEAR_PORTS = ["rx_*", "sdi*"]
SIDES = [
    ("rx_*", "west", "central region"),
    ("clk_net", "west", "central region"),
    ("rst_net_n", "west", "central region"),
    ("sdi*", "east", None),
    ("clk_vid", "east", None),
    ("rst_vid_n", "east", None),
    ("ref_*", "north", "east column"),
    ("st_*", "south", "west channel"),
    ("scan_*", "south", "west channel"),
]

results = []


def check(passed, what):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}: {what}")


def read(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return db.getChip().getBlock()


def settings(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    return found


def glob(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# Whether two boxes overlap, the second one grown by a margin; an instance counts as its box.
def overlap(one, other, margin=0):
    if isinstance(other, odb.dbInst):
        other = other.getBBox()
    return (one.xMin() < other.xMax() + margin and other.xMin() - margin < one.xMax()
            and one.yMin() < other.yMax() + margin and other.yMin() - margin < one.yMax())


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def floorplan(config, synth, block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    start = sum(area(synth, inst) for inst in synth.getInsts())
    utilization = 100.0 * start / core_area
    check(abs(utilization - UTILIZATION) <= 1.0,
          f"starting utilization {utilization:.1f}% (synthesized cells and macros over the core), {UTILIZATION:.0f}% +-1")
    die = block.getDieArea()
    die_area = microns(block, die.dx()) * microns(block, die.dy())
    check(die_area <= DIE_AREA, f"die {die_area:,.0f} um2, at most {DIE_AREA:,.0f}")

    aspect = core.dx() / core.dy()
    check(abs(aspect - ASPECT) <= 0.05, f"core aspect {aspect:.3f} (west to east over south to north), {ASPECT} +-0.05")

    for name, layer in [("MIN_ROUTING_LAYER", SIGNAL_LAYERS[0]), ("MAX_ROUTING_LAYER", SIGNAL_LAYERS[-1])]:
        check(config.get(name) == layer, f"{name} is {config.get(name)}, {layer} wanted")


def macros(block):
    core = block.getCoreArea()
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM),
                   key=lambda inst: inst.getName())
    check(len(srams) == 10, f"{len(srams)} SRAMs, 10 wanted")
    if not srams:
        return []

    grid = block.getDataBase().getTech().getManufacturingGrid()
    loose, turned, outside, off_grid, overlaps = [], [], [], [], []
    boxes = []
    for inst in srams:
        box = inst.getBBox()
        name = inst.getName()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            loose.append(name)
        if inst.getOrient() not in ("R0", "MX"):
            turned.append(f"{name} {inst.getOrient()}")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            outside.append(name)
        if box.xMin() % grid or box.yMin() % grid:
            off_grid.append(name)
        overlaps += [f"{name} and {other}" for other, other_box in boxes if overlap(box, other_box)]
        boxes.append((name, box))
    check(not loose, f"{len(loose)} SRAMs not fixed in place {loose}")
    check(not turned, f"{len(turned)} SRAMs in an orientation other than R0 or MX {turned}")
    check(not outside, f"{len(outside)} SRAMs outside the core {outside}")
    check(not off_grid, f"{len(off_grid)} SRAMs off the manufacturing grid {off_grid}")
    check(not overlaps, f"{len(overlaps)} overlapping SRAM pairs {overlaps}")

    # Rows from north to south, by the macros' lower edges
    rows = {}
    for inst in srams:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    rows = [sorted(rows[y], key=lambda inst: inst.getBBox().xMin()) for y in sorted(rows, reverse=True)]
    check([len(row) for row in rows] == [count for _, count, _ in ROWS],
          f"rows of {[len(row) for row in rows]} macros from north to south, {[count for _, count, _ in ROWS]} wanted")
    for row, (label, _, orientation) in zip(rows, ROWS):
        orientations = sorted({inst.getOrient() for inst in row})
        check(orientations == [orientation], f"{label} row in {orientations}, {orientation} wanted")

    # Four columns a gap apart, both outer rows on all four and the middle pair on the east two
    columns = sorted({inst.getBBox().xMin() for inst in srams})
    width = microns(block, srams[0].getBBox().getDX())
    gaps = [microns(block, b - a) - width for a, b in zip(columns, columns[1:])]
    check(len(columns) == 4 and all(abs(gap - GAP) <= 1.0 for gap in gaps),
          f"{len(columns)} columns with gaps of {[round(gap, 2) for gap in gaps]} um, 4 with {GAP:.0f} um wanted")
    if len(rows) != 3 or len(columns) != 4:
        return srams
    for row, (label, count, _) in zip(rows, ROWS):
        used = [inst.getBBox().xMin() for inst in row]
        check(used == columns[4 - count:], f"{label} row on the east {count} columns")

    # The central region between the rows, with the middle pair centred in it
    north, middle, south = (row[0].getBBox() for row in rows)
    space_above = microns(block, north.yMin() - middle.yMax())
    space_below = microns(block, middle.yMin() - south.yMax())
    check(abs(space_above - space_below) <= 6.9,
          f"middle pair {space_above:.1f} um below the north row and {space_below:.1f} um above the south row, "
          f"equal within 6.9 um wanted")
    sizes = {
        "west channel": microns(block, columns[0] - core.xMin()),
        "east column": microns(block, core.xMax() - columns[-1]) - width,
        "read strip": min(microns(block, core.yMax() - north.yMax()), microns(block, south.yMin() - core.yMin())),
        "middle space": min(space_above, space_below),
    }
    for name, size in sizes.items():
        check(size >= MINIMUMS[name], f"{name} {size:.1f} um, at least {MINIMUMS[name]:.0f} um wanted")

    # Both banks of a pair side by side in one row, so that their read data meet in one strip
    places = {}
    for number, row in enumerate(rows):
        for column, inst in enumerate(row):
            bank = re.match(r"u_bank(\d+)\.", inst.getName())
            if bank:
                places[int(bank.group(1))] = (number, column)
    apart = [f"{first}/{second}" for first, second in PAIRS
             if first not in places or second not in places or places[first][0] != places[second][0]
             or abs(places[first][1] - places[second][1]) != 1]
    check(not apart, f"{len(apart)} bank pairs not side by side in one row {apart}")
    return srams


def legalized(block):
    row_heights = {row.getOrigin()[1] for row in block.getRows()}
    return all(inst.getLocation()[1] in row_heights for inst in block.getInsts()
               if not inst.getMaster().isBlock() and inst.isPlaced())


def keepouts(block, srams):
    halo = HALO * block.getDbUnitsPerMicron()

    rows = [row.getName() for row in block.getRows() if any(overlap(row.getBBox(), sram, halo) for sram in srams)]
    check(not rows, f"{len(rows)} rows within {HALO:.0f} um of an SRAM {rows[:5]}")

    # Cells are judged once they stand on rows. Global placement leaves some, such as the ties
    # that the floorplan puts at the SRAM pins, where legalization moves them out.
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    if not legalized(block):
        print("NOTE: the cells are not legalized yet, so only the rows are held to the keep-outs")
    else:
        intruders = [inst.getName() for inst in cells if any(overlap(inst.getBBox(), sram, halo) for sram in srams)]
        check(not intruders, f"{len(intruders)} cells within {HALO:.0f} um of an SRAM {intruders[:5]}")

    soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    gaps = sum(count - 1 for _, count, _ in ROWS)
    check(len(soft) >= gaps, f"{len(soft)} soft blockages, one in each of the {gaps} gaps wanted")


def supplies(block, srams):
    unconnected = []
    for sram in srams:
        for pin, net_name in [("vccd1", "VDD"), ("vssd1", "VSS")]:
            iterm = sram.findITerm(pin)
            net = iterm.getNet() if iterm else None
            vias = 0
            if net is not None and net.getName() == net_name:
                bars = [rect for layer, rect in iterm.getGeometries() if layer.getName() == "met4"]
                for swire in net.getSWires():
                    for shape in swire.getWires():
                        if shape.isVia() and any(overlap(bar, shape) for bar in bars):
                            vias += 1
            if not vias:
                unconnected.append(f"{sram.getName()}/{pin}")
    check(not unconnected, f"{len(unconnected)} SRAM supply pins without a via from the grid {unconnected}")


# Spans of the central region (in y), the west channel and the east column (in x), from the macros
def regions(srams):
    if not srams:
        return {}
    boxes = [inst.getBBox() for inst in srams]
    bottoms = sorted({box.yMin() for box in boxes})
    north = [box for box in boxes if box.yMin() == bottoms[-1]]
    south = [box for box in boxes if box.yMin() == bottoms[0]]
    return {
        "central region": ("y", south[0].yMax(), north[0].yMin()),
        "west channel": ("x", float("-inf"), min(box.xMin() for box in boxes)),
        "east column": ("x", max(box.xMax() for box in boxes), float("inf")),
    }


def pins(block, srams):
    die = block.getDieArea()
    spans = regions(srams)
    signals = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
            check(layers == {"met5"}, f"supply pins of {name} on {sorted(layers)}, met5 wanted")
            continue
        signals += 1
        wanted = next(((side, span) for pattern, side, span in SIDES if glob(pattern, name)), None)
        bpins = bterm.getBPins()
        if not bpins or not bpins[0].getBoxes():
            check(False, f"port {name} has no pin")
            continue
        box = bpins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        if box.xMin() <= die.xMin():
            side = "west"
        elif box.xMax() >= die.xMax():
            side = "east"
        elif box.yMin() <= die.yMin():
            side = "south"
        else:
            side = "north"
        inside = True
        if wanted is not None and wanted[1] is not None:
            axis, low, high = spans.get(wanted[1], ("x", 0, -1))
            where = (box.xMin() + box.xMax()) / 2 if axis == "x" else (box.yMin() + box.yMax()) / 2
            inside = low <= where <= high
        passed = wanted is not None and side == wanted[0] and layer in SIGNAL_LAYERS and inside
        if not passed:
            check(False, f"port {name} on the {side} edge on {layer}, {wanted} wanted")
    check(signals > 0, f"{signals} signal ports checked for side and layer")


# The registers that a port reaches through buffers and inverters: the loads of an input, the
# driver of an output.
def port_registers(bterm):
    found = []
    nets = [bterm.getNet()]
    incoming = bterm.getIoType() == "INPUT"
    for _ in range(8):
        following = []
        for net in nets:
            for iterm in net.getITerms():
                if not (iterm.isInputSignal() if incoming else iterm.isOutputSignal()):
                    continue
                inst = iterm.getInst()
                if inst.findITerm("CLK") is not None:
                    found.append(inst)
                elif re.search(r"__(clk)?(buf|bufbuf|inv)_", inst.getMaster().getName()):
                    pin = (inst.findITerm("X") or inst.findITerm("Y")) if incoming else inst.findITerm("A")
                    following.append(pin.getNet())
        nets = [net for net in following if net is not None]
    return found


def port_reach(block):
    if not legalized(block):
        print("NOTE: the cells are not legalized yet, so the port registers' distances are not judged")
        return
    far = []
    for bterm in block.getBTerms():
        if not any(glob(pattern, bterm.getName()) for pattern in NEAR_PORTS):
            continue
        pin = bterm.getBPins()[0].getBBox()
        for inst in port_registers(bterm):
            box = inst.getBBox()
            distance = math.hypot((box.xMin() + box.xMax() - pin.xMin() - pin.xMax()) / 2,
                                  (box.yMin() + box.yMax() - pin.yMin() - pin.yMax()) / 2)
            distance = microns(block, distance)
            if distance > PORT_REACH:
                far.append(f"{inst.getName()} {distance:.0f} um")
    check(not far, f"{len(far)} registers of {NEAR_PORTS} more than {PORT_REACH:.0f} um from their pins {far[:4]}")


# Wires start on li1 at the cells' pins, so only layers above the top signal layer count.
def signal_layers(block):
    top = block.getTech().findLayer(SIGNAL_LAYERS[-1]).getRoutingLevel()
    above = set()
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    above.add(net.getName())
            opcode = decoder.next()
    check(not above, f"{len(above)} signal nets routed above {SIGNAL_LAYERS[-1]}")


# The net that a net is buffered from, through any number of buffers.
def buffered_from(net):
    for _ in range(32):
        if net is None:
            return None
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not re.search(BUFFERS, drivers[0].getMaster().getName()):
            return net.getName()
        net = drivers[0].findITerm("A").getNet()
    return None


# The scan mux that a clock net comes from, through buffers and an even number of inverters, or
# None. The trees of flow/clock_trunks.tcl have levels of inverters.
def clock_tree(net, trees):
    inversions = 0
    for _ in range(32):
        if net is None:
            return None
        if net.getName() in trees:
            return trees[net.getName()] if inversions % 2 == 0 else None
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        master = drivers[0].getMaster().getName()
        if re.search(INVERTERS, master):
            inversions += 1
        elif not re.search(BUFFERS, master):
            return None
        net = drivers[0].findITerm("A").getNet()
    return None


# The scan inputs and lockup latches that a net reaches, through buffers.
def scan_loads(net):
    found = []
    nets = [net]
    for _ in range(32):
        onward = []
        for net in nets:
            if net is None:
                continue
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if pin == "SCD" or (pin == "D" and LOCKUP in inst.getMaster().getName()):
                    found.append(inst)
                elif re.search(BUFFERS, inst.getMaster().getName()):
                    onward.append(inst.findITerm("X").getNet())
        if not onward:
            break
        nets = onward
    return found


# The scan_out port that a net reaches, through buffers, or None.
def scan_port(net):
    nets = [net]
    for _ in range(32):
        onward = []
        for net in nets:
            if net is None:
                continue
            ports = [bterm.getName() for bterm in net.getBTerms() if glob("scan_out*", bterm.getName())]
            if ports:
                return ports[0]
            onward += [iterm.getInst().findITerm("X").getNet() for iterm in net.getITerms()
                       if iterm.isInputSignal() and re.search(BUFFERS, iterm.getInst().getMaster().getName())]
        nets = onward
    return None


def scan(block):
    flops = [inst for inst in block.getInsts() if re.search(r"__s?e?df[a-z]+_\d+$", inst.getMaster().getName())]
    scan_flops = [inst for inst in flops if inst.findITerm("SCD") is not None]
    plain = [inst.getName() for inst in flops if inst.findITerm("SCD") is None]
    check(len(plain) <= 2, f"{len(scan_flops)} scan flops, {len(plain)} plain flops {plain[:4]} (the divider's two at most)")

    enable = block.findBTerm("scan_en").getNet().getName()
    loose = [inst.getName() for inst in scan_flops if buffered_from(inst.findITerm("SCE").getNet()) != enable]
    check(not loose, f"{len(loose)} scan flops without scan_en on SCE {loose[:4]}")

    trees = {}
    for name in ("net", "vid", "vid2", "vid4"):
        mux = block.findInst(f"u_clocking.u_{name}_mux.u_cell")
        if mux is None:
            check(False, f"scan clock mux u_clocking.u_{name}_mux.u_cell")
            return
        trees[mux.findITerm("X").getNet().getName()] = f"clk_{name}"

    # Each chain runs from scan_in[i] through SCD and Q, and through lockup latches, to scan_out[i]
    lengths = []
    chained = set()
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm is not None else None
        flops_in_chain, latches, changes, previous, end = [], 0, 0, None, None
        for _ in range(len(scan_flops) + 2 * CHAINS):
            loads = scan_loads(net)
            if len(loads) != 1:
                end = scan_port(net)
                break
            inst = loads[0]
            if LOCKUP in inst.getMaster().getName():
                latches += 1
                net = inst.findITerm("Q").getNet()
                continue
            tree = clock_tree(inst.findITerm("CLK").getNet(), trees)
            if previous is not None and tree != previous:
                changes += 1
            previous = tree
            flops_in_chain.append((inst, tree))
            chained.add(inst.getName())
            net = inst.findITerm("Q").getNet()
        wanted = {"clk_net"} if index < 6 else {"clk_vid", "clk_vid2", "clk_vid4"}
        stray = [inst.getName() for inst, tree in flops_in_chain if tree not in wanted]
        last = flops_in_chain[-1][0].getName() if flops_in_chain else ""
        check(end == f"scan_out[{index}]" and flops_in_chain and not stray
              and latches >= changes and not re.search(FIRST_STAGE, last),
              f"chain {index}: {len(flops_in_chain)} flops from scan_in[{index}] to {end}, {len(stray)} off its trees, "
              f"{changes} tree changes, {latches} lockup latches, last flop {last}")
        lengths.append(len(flops_in_chain))
    check(not set(inst.getName() for inst in scan_flops) - chained,
          f"{len(set(inst.getName() for inst in scan_flops) - chained)} scan flops on no chain")
    for group in (lengths[:6], lengths[6:]):
        check(max(group) - min(group) <= 1, f"chain lengths {group} balanced within one flop")


def main():
    parser = argparse.ArgumentParser(description="hold a placed design to the floorplan and scan targets")
    parser.add_argument("--synth", required=True, help="database after synthesis")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("placed", help="database after placement")
    args = parser.parse_args()

    config = settings(args.config)
    synth = read(args.synth)
    block = read(args.placed)

    floorplan(config, synth, block)
    srams = macros(block)
    keepouts(block, srams)
    supplies(block, srams)
    pins(block, srams)
    port_reach(block)
    signal_layers(block)
    scan(block)

    failed = results.count(False)
    print(f"check_floorplan: {results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
