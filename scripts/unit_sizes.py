#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys

KIT_LIB = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TOP = "(top level)"


def flow_setting(name, out):
    command = ["make", "-s", "--no-print-directory", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
               "DESIGN_CONFIG=flow/config.mk", f"WORK_HOME={out}/orfs", f"print-{name}"]
    text = subprocess.run(command, check=True, capture_output=True, text=True).stdout
    match = re.search(rf"^{name}: (.*)$", text, flags=re.M)
    if not match:
        sys.exit(f"unit_sizes: the flow does not set {name}")
    return match.group(1).strip()


# Output pins, storage cells and areas of the library cells
def read_liberty(paths):
    outputs = collections.defaultdict(set)
    storage = set()
    area = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                if cell is None:
                    continue
                found = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$]+)', line)
                if found:
                    pin = found.group(2)
                elif re.match(r"\s*(ff|latch)\s*\(", line):
                    storage.add(cell)
                elif re.match(r"\s*direction\s*:\s*\"?output", line) and pin:
                    outputs[cell].add(pin)
                else:
                    found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                    if found and pin is None:
                        area[cell] = float(found.group(1))
    return outputs, storage, area


def unit_of(path):
    parts = path.split(".")
    return parts[0] if len(parts) > 1 else TOP


def synthesize(out, flat, settings):
    os.makedirs(out, exist_ok=True)
    environment = dict(os.environ, SDIGW_UNITS_OUT=out, SDIGW_UNITS_FLAT="1" if flat else "0", **settings)
    with open(os.path.join(out, "yosys.log"), "w") as log:
        subprocess.run(["yosys", "-c", "scripts/unit_sizes.tcl"], env=environment, stdout=log,
                       stderr=subprocess.STDOUT, check=True)


# Cells and flops of each unit instance in the run that kept the hierarchy. Slang names every
# module after the path of its instance.
def hierarchical_units(folder, storage, area):
    with open(os.path.join(folder, "stat.json")) as handle:
        modules = json.load(handle)["modules"]
    units = collections.defaultdict(collections.Counter)
    for name, body in modules.items():
        path = name.split("$", 1)[1] if "$" in name else "sdigw"
        unit = unit_of(path.split(".", 1)[1] + ".") if "." in path else TOP
        for kind, count in body["num_cells_by_type"].items():
            if kind.startswith("sdigw_"):
                continue
            if kind == SRAM:
                units[unit]["macros"] += count
                continue
            units[unit]["cells"] += count
            units[unit]["area"] += count * area[kind]
            if kind in storage:
                units[unit]["flops"] += count
    return units


def bits(expression):
    result = []
    for token in re.finditer(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[(\d+)(:(\d+))?\])?|\d+'[bhd][0-9a-fA-FxzXZ]+", expression):
        if token.group(1) is None:
            continue
        name = token.group(1)
        if token.group(4):
            high, low = int(token.group(3)), int(token.group(5))
            step = 1 if high >= low else -1
            result += [f"{name}[{index}]" for index in range(high, low - step, -step)]
        elif token.group(2):
            result.append(f"{name}[{token.group(3)}]")
        else:
            result.append(name)
    return result


def read_netlist(path, outputs):
    cells = []
    ports = set()
    with open(path) as handle:
        text = handle.read()
    body = text[text.index("module sdigw"):]
    for match in re.finditer(r"^\s*output\s+(\[\d+:\d+\]\s+)?(\S+);", body, flags=re.M):
        ports.update(bits(match.group(2) + (f" {match.group(1)}" if match.group(1) else "")))
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);", body, flags=re.M | re.S):
        kind, name = match.group(1), match.group(2).lstrip("\\")
        driven, read = [], []
        for pin in re.finditer(r"\.(\w+)\((.*?)\)\s*(,|$)", match.group(3), flags=re.S):
            (driven if pin.group(1) in outputs[kind] else read).extend(bits(pin.group(2)))
        cells.append((kind, name, driven, read))
    return cells, ports


# Each cell of the flat run goes to the unit that its name gives. A cell that ABC made goes to
# the units whose flops, macros or ports its outputs reach, shared equally among them.
def flat_units(folder, outputs, storage, area):
    cells, ports = read_netlist(os.path.join(folder, "netlist.v"), outputs)
    readers = collections.defaultdict(list)
    for index, (_, _, _, read) in enumerate(cells):
        for net in read:
            readers[net].append(index)

    def named(name):
        return "." in name and not name.startswith("$")

    reach = {}
    for start in range(len(cells)):
        stack = [(start, False)]
        while stack:
            index, done = stack.pop()
            if index in reach:
                continue
            kind, name, driven, _ = cells[index]
            sinks = [reader for net in driven for reader in readers[net]]
            if not done:
                stack.append((index, True))
                stack.extend((sink, False) for sink in sinks
                             if sink not in reach and not named(cells[sink][1]))
                continue
            found = set()
            for sink in sinks:
                sink_name = cells[sink][1]
                found |= {unit_of(sink_name)} if named(sink_name) else reach.get(sink, set())
            if any(net in ports for net in driven):
                found.add(TOP)
            reach[index] = frozenset(found or {TOP})

    units = collections.defaultdict(collections.Counter)
    for index, (kind, name, _, _) in enumerate(cells):
        owners = [unit_of(name)] if named(name) else sorted(reach[index])
        for unit in owners:
            if kind == SRAM:
                units[unit]["macros"] += 1 / len(owners)
                continue
            units[unit]["cells"] += 1 / len(owners)
            units[unit]["area"] += area[kind] / len(owners)
            if kind in storage:
                units[unit]["flops"] += 1 / len(owners)
    return units


def report(hierarchical, flat):
    total = sum(unit["cells"] for unit in flat.values())
    print(f"{'unit':<20} {'flops':>6} {'cells':>8} {'share':>6} {'area um2':>9} "
          f"{'hier flops':>10} {'hier cells':>10} {'hier area':>9}")
    for name in sorted(flat, key=lambda unit: -flat[unit]["cells"]):
        unit, kept = flat[name], hierarchical.get(name, collections.Counter())
        print(f"{name:<20} {unit['flops']:>6.0f} {unit['cells']:>8.0f} {100 * unit['cells'] / total:>5.1f}% "
              f"{unit['area']:>9.0f} {kept['flops']:>10} {kept['cells']:>10} {kept['area']:>9.0f}")
    for label, units in (("flat", flat), ("hierarchical", hierarchical)):
        cells = sum(unit["cells"] for unit in units.values())
        macros = sum(unit["macros"] for unit in units.values())
        flops = sum(unit["flops"] for unit in units.values())
        area = sum(unit["area"] for unit in units.values())
        print(f"{label}: {cells:.0f} standard cells, {flops:.0f} flops, {area:.0f} um2, "
              f"{macros:.0f} macros, {cells + macros:.0f} cells with macros")


def main():
    parser = argparse.ArgumentParser(description="standard cells and flops of each unit instance")
    parser.add_argument("--out", default="build/unit_sizes", help="build folder")
    parser.add_argument("--report-only", action="store_true", help="tabulate the last runs again")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    views = os.path.join(out, "views")
    libs = [os.path.join(os.environ["PDK_ROOT"], KIT_LIB), os.path.join(views, f"{SRAM}.lib")]

    if not args.report_only:
        subprocess.run([sys.executable, "scripts/sram_views.py", views], check=True)
        settings = {
            "SDIGW_UNITS_SRAM_LIB": libs[1],
            "SDIGW_UNITS_DONT_USE": flow_setting("DONT_USE_CELLS", out),
            "SDIGW_UNITS_PERIOD": flow_setting("ABC_CLOCK_PERIOD_IN_PS", out),
        }
        synthesize(os.path.join(out, "hierarchical"), False, settings)
        synthesize(os.path.join(out, "flat"), True, settings)

    outputs, storage, area = read_liberty(libs)
    report(hierarchical_units(os.path.join(out, "hierarchical"), storage, area),
           flat_units(os.path.join(out, "flat"), outputs, storage, area))


if __name__ == "__main__":
    main()
