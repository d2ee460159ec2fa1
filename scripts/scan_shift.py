#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FINAL_NETLIST = "build/flow/results/sky130hd/sdigw/base/6_final.v"
TESTBENCH = "tb/scan_shift_tb.sv"
SRAM_MODEL = "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
KIT_MODELS = "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_CELL = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_SELECTS = ("csb0", "csb1")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.VERBOSE | re.DOTALL)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")

BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|dlybuf\w*)_[0-9]+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$")
LATCH = re.compile(r"__dlx\w*_[0-9]+$")


class NetlistError(Exception):
    pass


# NETLIST
def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            kind = "name"
            if PLAIN_NAME.fullmatch(value[1:]):
                value = value[1:]
        if kind not in ("space", "comment"):
            yield kind, value, line, match.start(), match.end()
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()


def statements(text):
    statement = []
    for token in tokens(text):
        if token[1] == "endmodule" and token[0] == "name":
            if statement:
                raise NetlistError(f"line {token[2]}: statement without ';' before endmodule")
            yield [token]
        elif token[1] == ";" and token[0] == "symbol":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise NetlistError("netlist ends inside a statement")


def expect(statement, index, value):
    if index >= len(statement) or statement[index][1] != value:
        line = statement[min(index, len(statement) - 1)][2]
        raise NetlistError(f"line {line}: expected {value!r}")
    return index + 1


def expression(statement, index):
    """Returns the bits of one connection and the index after it."""
    kind, value, line = statement[index][:3]
    if value == "{":
        bits = []
        index += 1
        while True:
            part, index = expression(statement, index)
            bits += part
            if statement[index][1] == "}":
                return bits, index + 1
            index = expect(statement, index, ",")
    if kind == "number":
        return [None], index + 1
    if kind != "name":
        raise NetlistError(f"line {line}: unexpected {value!r} in a connection")
    index += 1
    if index < len(statement) and statement[index][1] == "[":
        high = int(statement[index + 1][1])
        if statement[index + 2][1] == ":":
            low = int(statement[index + 3][1])
            index = expect(statement, index + 4, "]")
            step = 1 if low >= high else -1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)], index
        index = expect(statement, index + 2, "]")
        return [f"{value}[{high}]"], index
    return [value], index


def read_netlist(path):
    """Reads a flat structural netlist into instances {name: (cell, {pin: (net, span)})}."""
    with open(path) as file:
        text = file.read()
    modules = []
    ports = {}
    instances = {}
    aliases = []
    for statement in statements(text):
        if not statement:
            continue
        keyword = statement[0][1]
        line = statement[0][2]
        if keyword == "module":
            modules.append(statement[1][1])
            if len(modules) > 1:
                raise NetlistError(f"line {line}: a second module, {modules[-1]}; the netlist must be flat")
        elif keyword == "endmodule":
            continue
        elif keyword in ("input", "output", "inout", "wire"):
            index = 1
            width = 1
            if statement[1][1] == "[":
                width = abs(int(statement[2][1]) - int(statement[4][1])) + 1
                index = expect(statement, 5, "]")
            for position in range(index, len(statement), 2):
                if statement[position][0] != "name":
                    raise NetlistError(f"line {line}: cannot read the declaration")
                if keyword != "wire":
                    ports[statement[position][1]] = (keyword, width)
        elif keyword == "assign":
            left, index = expression(statement, 1)
            index = expect(statement, index, "=")
            right, index = expression(statement, index)
            if index != len(statement) or len(left) != len(right):
                raise NetlistError(f"line {line}: cannot read the assignment")
            aliases += [pair for pair in zip(left, right) if None not in pair]
        elif len(statement) >= 3 and statement[0][0] == "name" and statement[1][0] == "name":
            cell, name = keyword, statement[1][1]
            pins = {}
            index = expect(statement, 2, "(")
            while statement[index][1] != ")":
                index = expect(statement, index, ".")
                pin = statement[index][1]
                index = expect(statement, index + 1, "(")
                if statement[index][1] == ")":
                    index += 1
                else:
                    start = statement[index][3]
                    bits, index = expression(statement, index)
                    pins[pin] = (bits[0] if len(bits) == 1 else None, (start, statement[index - 1][4]))
                    index = expect(statement, index, ")")
                if statement[index][1] == ",":
                    index += 1
            if index != len(statement) - 1:
                raise NetlistError(f"line {line}: cannot read instance {name}")
            instances[name] = (cell, pins)
        else:
            raise NetlistError(f"line {line}: cannot read statement {' '.join(t[1] for t in statement[:4])}")
    if not modules:
        raise NetlistError("no module")
    return text, ports, instances, aliases


# CHAINS
class Chains:
    def __init__(self, ports, instances, aliases):
        self.instances = instances
        self.parent = {}
        for left, right in aliases:
            self.parent[self.root(left)] = self.root(right)
        self.loads = {}
        for name, (cell, pins) in instances.items():
            for pin, (net, _) in pins.items():
                if net is not None:
                    self.loads.setdefault(self.root(net), []).append((name, pin))
        self.ports = {self.root(f"scan_out[{bit}]"): bit for bit in range(ports["scan_out"][1])}

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def net(self, instance, pin):
        connection = self.instances[instance][1].get(pin)
        return None if connection is None or connection[0] is None else self.root(connection[0])

    def reach(self, net, inverted):
        """Chain inputs and scan_out ports that a net reaches through buffers and inverters."""
        found = []
        nets = [(net, inverted)]
        seen = set()
        while nets:
            net, inverted = nets.pop()
            if net in seen or len(seen) > 1000:
                raise NetlistError(f"buffer tree at {net} does not end")
            seen.add(net)
            if net in self.ports:
                found.append(("port", self.ports[net], inverted))
            for name, pin in self.loads.get(net, []):
                cell, pins = self.instances[name]
                if pin == "SCD" and ("Q" in pins or "Q_N" in pins):
                    found.append(("flop", name, inverted))
                elif pin == "D" and LATCH.search(cell):
                    found.append(("latch", name, inverted))
                elif pin == "A" and BUFFER.search(cell) and self.net(name, "X"):
                    nets.append((self.net(name, "X"), inverted))
                elif pin == "A" and INVERTER.search(cell) and self.net(name, "Y"):
                    nets.append((self.net(name, "Y"), not inverted))
        return found

    def trace(self, chain):
        """Walks from scan_in[chain] to scan_out[chain]: the flops, the lockup latches and
        whether the chain inverts."""
        flops = []
        latches = []
        seen = set()
        outputs = [(self.root(f"scan_in[{chain}]"), False)]
        while True:
            found = []
            for net, inverted in outputs:
                found += self.reach(net, inverted)
            last = flops[-1] if flops else f"scan_in[{chain}]"
            if not found:
                raise NetlistError(f"after {last} the chain reaches no scan input and no scan_out")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise NetlistError(f"after {last} the chain forks to {names}")
            kind, name, inverted = found[0]
            if kind == "port":
                if name != chain:
                    raise NetlistError(f"after {last} the chain ends at scan_out[{name}]")
                return flops, latches, inverted
            if name in seen:
                raise NetlistError(f"the chain loops at {name}")
            seen.add(name)
            (flops if kind == "flop" else latches).append(name)
            outputs = [(self.net(name, pin), inverted ^ (pin == "Q_N"))
                       for pin in ("Q", "Q_N") if self.net(name, pin)]


# SRAM CHIP SELECTS
def sram_selects(instances):
    """(instance, pin) of every SRAM chip select, in the order of the simulation's select index."""
    selects = []
    for name, (cell, pins) in sorted(instances.items()):
        if cell == SRAM_CELL:
            selects += [(name, pin) for pin in SRAM_SELECTS]
    return selects


def write_selects(work, netlist, selects):
    """Include file for the testbench: one bit per chip select, read through the macro model's port."""
    references = [f"dut.{name} .{pin}" if name.startswith("\\") else f"dut.{name}.{pin}" for name, pin in selects]
    with open(os.path.join(work, "sram_selects.svh"), "w") as file:
        file.write(f"// generated by scripts/scan_shift.py from {netlist}\n")
        file.write(f"localparam int SELECTS = {max(len(selects), 1)};\n")
        file.write("wire [SELECTS-1:0] sram_selects = {\n    ")
        file.write(",\n    ".join(reversed(references or ["1'b1"])))
        file.write("\n  };\n")


# SIMULATION
def simulate(netlist, work, lengths, inverts, seed, timeout):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), KIT_MODELS)
    sources = [os.path.join(ROOT, TESTBENCH), netlist, os.path.join(kit, "primitives.v"),
               os.path.join(kit, "sky130_fd_sc_hd.v"), os.path.join(ROOT, SRAM_MODEL)]
    for source in sources:
        if not os.path.isfile(source):
            raise RuntimeError(f"missing {source}")
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise RuntimeError(f"{tool} not found")

    # Flops and latches get a unit delay and gates none, so that every register sees its clock
    # edge before any Q moves, however deep its branch of the tree.
    image = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
               "-I", work, "-o", image] + sources
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    if result.returncode != 0:
        raise RuntimeError("iverilog failed:\n" + (result.stdout + result.stderr)[-3000:])

    plusargs = [f"+seed={seed}"]
    for chain, length in enumerate(lengths):
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={int(inverts[chain])}"]
    result = subprocess.run(["vvp", "-n", image] + plusargs, capture_output=True, text=True,
                            timeout=timeout, cwd=work)
    with open(os.path.join(work, "scan_shift.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"vvp exited with {result.returncode}")

    # The SRAMs' ports carry shifted data in this mode, so the model's collision messages
    # are counted and otherwise ignored.
    results = {}
    selects = {}
    sram_messages = 0
    lines = (result.stdout + result.stderr).splitlines()
    for number, line in enumerate(lines):
        match = re.fullmatch(r"chain (\d+) length (\d+) checked (\d+) mismatches (\d+) "
                             r"unknown (\d+) first_error (-?\d+)", line.strip())
        if match:
            values = [int(value) for value in match.groups()]
            results[values[0]] = values[1:]
            continue
        match = re.fullmatch(r"select (\d+) edges (\d+) low (\d+) unknown (\d+) first (-?\d+)", line.strip())
        if match:
            values = [int(value) for value in match.groups()]
            selects[values[0]] = values[1:]
        elif line.startswith("ERROR:") and ".u_sram" in line:
            sram_messages += 1
        elif (re.match(r"\s+Time: \d+ +Scope: .*\.u_sram$", line) and number
              and lines[number - 1].startswith("ERROR:")):
            continue
        elif not re.search(r"\$finish called at", line) and line.strip():
            raise RuntimeError(f"unexpected simulator output: {line}")
    return results, selects, sram_messages


def break_chain(text, chains, flops):
    """Moves the middle flop's scan input to its predecessor's, so the chain is one flop short."""
    middle = len(flops) // 2
    previous_span = chains.instances[flops[middle - 1]][1]["SCD"][1]
    start, end = chains.instances[flops[middle]][1]["SCD"][1]
    return text[:start] + text[previous_span[0]:previous_span[1]] + text[end:], flops[middle]


def main():
    parser = argparse.ArgumentParser(description="shift a pseudo-random pattern through every scan chain of a netlist")
    parser.add_argument("netlist", nargs="?", default=os.path.join(ROOT, FINAL_NETLIST))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan/sim"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN",
                        help="simulate a copy in which CHAIN skips its middle flop; it must fail")
    arguments = parser.parse_args()

    try:
        text, ports, instances, aliases = read_netlist(arguments.netlist)
        if "scan_in" not in ports or "scan_out" not in ports:
            raise NetlistError("no scan_in or scan_out port")
    except (OSError, NetlistError) as error:
        print(f"FAIL netlist {arguments.netlist}: {error}")
        return 1
    chains = Chains(ports, instances, aliases)
    count = ports["scan_in"][1]
    print(f"scan_shift.py: {arguments.netlist}, {len(instances)} cells, {count} chains")

    traced = {}
    failed = False
    for chain in range(count):
        try:
            traced[chain] = chains.trace(chain)
        except NetlistError as error:
            print(f"FAIL chain {chain}: cannot be traced: {error}")
            failed = True

    netlist = arguments.netlist
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    if arguments.broken is not None:
        if arguments.broken not in traced:
            print(f"FAIL chain {arguments.broken}: no traced chain to break")
            return 1
        text, skipped = break_chain(text, chains, traced[arguments.broken][0])
        netlist = os.path.join(arguments.work, "broken.v")
        with open(netlist, "w") as file:
            file.write(text)
        print(f"scan_shift.py: {netlist} has chain {arguments.broken} skip {skipped}")

    selects = sram_selects(instances)
    if not selects:
        print(f"FAIL SRAM selects: no {SRAM_CELL} instance in the netlist")
        failed = True
    write_selects(arguments.work, netlist, selects)

    lengths = [len(traced[chain][0]) if chain in traced else 0 for chain in range(count)]
    inverts = [traced[chain][2] if chain in traced else False for chain in range(count)]
    try:
        results, select_results, sram_messages = simulate(netlist, arguments.work, lengths, inverts,
                                                          arguments.seed, arguments.timeout)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL simulation: {error}")
        return 1
    print(f"scan_shift.py: Icarus, seed {arguments.seed}, {sram_messages} SRAM collision "
          f"messages, log in {arguments.work}/scan_shift.log")

    for chain in sorted(traced):
        flops, latches, inverted = traced[chain]
        summary = f"{len(flops)} flops, {len(latches)} lockup latches" + (", inverting" if inverted else "")
        if chain not in results:
            print(f"FAIL chain {chain}: {summary}, no result from the simulation")
            failed = True
            continue
        length, checked, mismatches, unknown, first = results[chain]
        if length != len(flops) or checked == 0 or mismatches or unknown:
            print(f"FAIL chain {chain}: {summary}, {checked} bits checked, {mismatches} wrong, "
                  f"{unknown} unknown, first at shift {first}")
            failed = True
        else:
            print(f"PASS chain {chain}: {summary}, {checked} bits out exactly {length} shifts after they went in")

    selected = 0
    for index, (name, pin) in enumerate(selects):
        name = name.lstrip("\\")
        if index not in select_results:
            print(f"FAIL SRAM select {name} {pin}: no result from the simulation")
            failed = True
            continue
        edges, low, unknown, first = select_results[index]
        if edges == 0 or low or unknown:
            print(f"FAIL SRAM select {name} {pin}: low at {low} and unknown at {unknown} of {edges} scan_clk "
                  f"edges, first at edge {first}")
            selected += 1
            failed = True
    if selects and not selected and len(select_results) == len(selects):
        edges = select_results[0][0]
        print(f"PASS SRAM selects: {len(selects)} chip selects of {len(selects) // len(SRAM_SELECTS)} macros high at "
              f"every one of {edges} scan_clk edges")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
