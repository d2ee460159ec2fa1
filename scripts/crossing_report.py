#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import textwrap
import tomllib

# Names of the crossings in the specification's Crossings section, by source signal
CROSSING_NAMES = [
    (r"^u_playout\.position", "read step count"),
    (r"^u_frame_crossing\.", "frame-start message"),
    (r"^u_config_crossing\.settings_loaded", "video loaded flag"),
    (r"^u_config_crossing\.", "video settings"),
    (r"^rst_net_n$", "net reset"),
    (r"^rst_vid_n$", "video reset"),
    (r"^scan_(mode|en)$", "test pins"),
]

ASYNCHRONOUS_PINS = ("RESET_B", "SET_B")


def crossing_name(source):
    for pattern, name in CROSSING_NAMES:
        if re.search(pattern, source):
            return name
    return "unnamed"


def scheme_name(scheme, source):
    if scheme == "reset":
        return "reset synchronizer"
    if scheme == "static":
        return "static"
    if scheme == "qualified":
        return "four-phase handshake, held data"
    if re.match(r"^u_playout\.position", source):
        return "Gray count"
    if re.search(r"\.(request|acknowledge)$", source):
        return "four-phase handshake, request or acknowledge"
    return "synchronizer"


def matcher(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def register(name):
    return re.sub(r"\$_.*$", "", name)


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def read_table(path):
    paths = []
    registers = {}
    gates = {}
    constants = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "path":
                start, start_clock, end, end_clock, role, arrival, required, slack = fields[1:]
                paths.append(dict(start=start, start_clock=start_clock, end=end, end_clock=end_clock,
                                  role=role, arrival=float(arrival), required=float(required),
                                  slack=float(slack)))
            elif fields[0] == "register":
                name, cell, clocks, loads, through = fields[1:]
                registers[name] = dict(cell=cell, clocks=set(clocks.split(",")) - {""},
                                       loads=loads.split(), through=through.split())
            elif fields[0] == "gate":
                gates[fields[1]] = dict(cell=fields[2], constants=fields[3])
            elif fields[0] == "constant":
                constants[fields[1]] = fields[2]
            else:
                raise SystemExit(f"crossing_report: unread line in {path}: {line.strip()}")
    return paths, registers, gates, constants


# SDC sections start at a comment in capitals. A section's reason is its comment text.
def read_sdc(path):
    sections = []
    comment = []
    with open(path) as sdc:
        for line in sdc:
            line = line.rstrip()
            heading = re.match(r"^# ([A-Z][A-Z0-9 ,]+)$", line)
            if heading:
                sections.append(dict(title=heading.group(1), reason=[], commands=[]))
                comment = []
            elif line.startswith("#"):
                comment.append(line.lstrip("# "))
            elif line.strip():
                if sections:
                    if comment and not sections[-1]["commands"]:
                        sections[-1]["reason"] = comment
                    sections[-1]["commands"].append((line, " ".join(comment)))
                comment = []
    return sections


def bound_for(sections, path):
    start = path["start"]
    for section in sections:
        for command, _ in section["commands"]:
            if not command.startswith("set_max_delay"):
                continue
            if "/" not in start:
                if re.search(r"get_ports \{[^}]*\b%s\b" % re.escape(start), command):
                    return section, command
            elif path["start_clock"] == "clk_net" and "-from [get_clocks clk_net]" in command:
                return section, command
            elif path["end_clock"] == "clk_net" and "-to [get_clocks clk_net]" in command:
                return section, command
    return None, None


def synchronizer(registers, name):
    """The second stage of the two-flop synchronizer whose first stage is name, or None."""
    first = registers.get(name)
    if first is None or len(first["loads"]) != 1 or not first["loads"][0].endswith("/D"):
        return None
    second = instance(first["loads"][0])
    if second not in registers or registers[second]["clocks"] != first["clocks"]:
        return None
    return second


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--run", required=True, help="the run that made the database, for the report's header")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.config, "rb") as config:
        entries = tomllib.load(config).get("crossing", [])
    if not entries:
        raise SystemExit(f"crossing_report: no [[crossing]] entry in {arguments.config}")
    for entry in entries:
        entry["matchers"] = [matcher(pattern) for pattern in entry["from"]]
        entry["paths"] = 0

    paths, registers, gates, constants = read_table(arguments.paths)
    sections = read_sdc(arguments.sdc)
    if not paths:
        raise SystemExit("crossing_report: the table holds no crossing path")

    failures = []
    groups = collections.OrderedDict()

    # Registers whose clear pin each asynchronous input reaches
    cleared = collections.defaultdict(set)
    for path in paths:
        if "/" not in path["start"] and path["end"].rsplit("/", 1)[-1] in ASYNCHRONOUS_PINS:
            cleared[path["start"]].add(instance(path["end"]))

    # CLASSIFY
    for path in paths:
        source = register(instance(path["start"]))
        target = instance(path["end"])
        entry = next((entry for entry in entries if any(m.match(source) for m in entry["matchers"])), None)
        if entry is None:
            failures.append(f"{source} -> {register(target)}: no scheme")
            continue
        entry["paths"] += 1
        scheme = scheme_name(entry["scheme"], source)
        if entry["scheme"] == "synchroniser":
            second = synchronizer(registers, target)
            if not path["end"].endswith("/D") or second is None:
                failures.append(f"{source} -> {register(target)}: no scheme, the destination is not the first "
                                "stage of a two-flop synchronizer")
                continue
            cells = [(register(target), registers[target]["cell"]), (register(second), registers[second]["cell"])]
            cells += [("between the stages", cell) for cell in registers[target]["through"]]
        elif entry["scheme"] == "qualified":
            unit = source.split(".")[0]
            request = next((name for name in registers if register(name) == f"{unit}.u_request_sync.stage1"), None)
            if request is None or synchronizer(registers, request) is None or \
                    registers[request]["clocks"] != registers.get(target, {}).get("clocks"):
                failures.append(f"{source} -> {register(target)}: no scheme, {unit} has no request synchronizer "
                                "on the destination's clock")
                continue
            cells = [(f"loaded on the synchronized request of {unit}.u_request_sync", None)]
        elif entry["scheme"] == "reset" and target in gates and gates[target]["constants"]:
            # The reset synchronizer's bypass for shift mode, which the case analysis holds off
            gate = gates[target]
            cells = [(f"shift-mode bypass {target}, held off ({gate['constants']})", gate["cell"])]
        elif entry["scheme"] == "reset":
            # A partner is a register cleared by the same pin that feeds this one or is fed by it.
            pin = path["end"].rsplit("/", 1)[-1]
            fed = {instance(load) for load in registers.get(target, {}).get("loads", []) if load.endswith("/D")}
            feeding = {name for name, data in registers.items() if f"{target}/D" in data["loads"]}
            if pin not in ASYNCHRONOUS_PINS or not (fed | feeding) & cleared[source]:
                failures.append(f"{source} -> {register(target)}/{pin}: no scheme, not the clear pin of a "
                                "two-flop reset synchronizer")
                continue
            cells = [(register(target), registers[target]["cell"])]
        else:
            failures.append(f"{source} -> {register(target)}: no scheme, a {entry['scheme']} input has a timed path")
            continue

        section, command = bound_for(sections, path)
        if command is None:
            failures.append(f"{source} -> {register(target)}: no set_max_delay bounds it")
            continue
        bound = float(re.search(r"set_max_delay\s+([0-9.]+)", command).group(1))
        if path["slack"] < 0:
            failures.append(f"{source} -> {register(target)}: arrival {path['arrival']:.3f} ns misses its bound "
                            f"by {-path['slack']:.3f} ns")

        start_clock = path["start_clock"] if path["start_clock"] != "-" else f"{source} (asynchronous)"
        end_clock = path["end_clock"] if path["end_clock"] != "-" else "no clock"
        name = crossing_name(source)
        key = (name, scheme, start_clock, end_clock, bus(register(target)))
        group = groups.setdefault(key, dict(name=name, scheme=scheme, cells=[], sources=set(), paths=[],
                                            section=section, command=command, bound=bound,
                                            clocks=f"{start_clock} to {end_clock}"))
        group["sources"].add(bus(source))
        group["cells"] += [cell for cell in cells if cell not in group["cells"]]
        group["paths"].append(path | dict(source=source, target=register(target)))

    # STATIC INPUTS
    statics = []
    for entry in entries:
        if entry["scheme"] != "static":
            continue
        for port in entry["from"]:
            case = None
            for section in sections:
                for command, comment in section["commands"]:
                    if re.match(r"set_case_analysis\s+[01]\s+\[get_ports %s\]" % re.escape(port), command):
                        case = (command, comment)
            value = constants.get(port)
            if case is None or value not in ("0", "1"):
                failures.append(f"{port}: no scheme, it is not held constant in this mode")
                continue
            entry["paths"] += 1
            statics.append((port, value, case[0], case[1] or " ".join(entry["reason"].split())))

    for entry in entries:
        if entry["paths"] == 0:
            failures.append(f"[[crossing]] {entry['scheme']} from {', '.join(entry['from'])} matches no path")

    # REPORT
    lines = []
    lines += ["Clock-domain crossings", "======================", ""]
    lines += wrap(f"Generated by scripts/crossing_report.py (make crossing-report) from {arguments.netlist}, "
                  f"the sign-off SDC {arguments.sdc} and the SPEF {arguments.spef}, at ss_100C_1v60, on the "
                  f"database of {arguments.run}. Do not edit.")
    lines += wrap("Every timed path between clk_net and the video clocks, and from each asynchronous input, is listed "
              "with the scheme that makes it safe. The schemes are those of the sign-off configuration's crossing "
              "entries and the specification's Crossings section. Arrivals count from the launching clock pin "
              "without clock latency, as the bounding set_max_delay does, and the required time is the bound less "
              "the capture register's setup time and the clock uncertainty. Antenna diodes are physical-only cells "
              "that the netlist leaves out, so their pin capacitance is missing from these arrivals. The report "
              "covers the functional mode. In shift mode every register but the two held divider flops takes "
              "scan_clk, so there is no crossing.")
    lines += ["Summary", "-------", ""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    header = ["Crossing", "Clocks", "Scheme", "Source", "Destination", "Synchronizer cells", "Paths",
              "Worst arrival (ns)", "Bound (ns)", "Worst slack (ns)"]
    lines += table_row(header)
    order = [name for _, name in CROSSING_NAMES]
    for key, group in sorted(groups.items(), key=lambda item: (order.index(item[1]["name"])
                                                                if item[1]["name"] in order else len(order), item[0])):
        target = key[-1]
        worst = min(group["paths"], key=lambda path: path["slack"])
        lines += table_row([group["name"], group["clocks"], group["scheme"],
                            ", ".join(f"``{source}``" for source in sorted(group["sources"])), f"``{target}``",
                            cell_list(group["cells"]),
                            str(len(group["paths"])), f"{max(p['arrival'] for p in group['paths']):.3f}",
                            f"{group['bound']:.3f}", f"{worst['slack']:.3f}"])
    for port, value, command, comment in statics:
        lines += table_row(["test pins", "static", "static", f"``{port}``", "every register it reaches", "none",
                            "0", "-", f"held at {value}", "-"])
    lines += table_row(["buffer data", "clk_net to clk_vid4", "the SRAM itself, ordered by the write window",
                        "SRAM port 0", "SRAM port 1", "none", "0", "-", "-", "-"])
    lines += [""]
    lines += wrap("The buffer data has no timing arc through the macro, so the write window of the specification's "
                  "Slice buffer section is its only bound.")

    lines += ["Constraints", "-----------", ""]
    seen = set()
    for group in groups.values():
        if group["command"] in seen:
            continue
        seen.add(group["command"])
        reason = " ".join(group["section"]["reason"]) or "none written"
        lines += wrap(f"``{group['command']}`` ({group['section']['title'].lower()}): {reason}")
    for port, value, command, comment in statics:
        lines += wrap(f"``{command}``: {comment}")

    lines += ["Paths", "-----", ""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    lines += table_row(["Source register", "Destination register", "Clocks", "Arrival (ns)", "Required (ns)",
                        "Slack (ns)"])
    for group in groups.values():
        for path in sorted(group["paths"], key=lambda path: (path["source"], path["target"])):
            lines += table_row([f"``{path['source']}``", f"``{path['target']}``",
                                f"{path['start_clock']} to {path['end_clock']}", f"{path['arrival']:.3f}",
                                f"{path['required']:.3f}", f"{path['slack']:.3f}"])
    lines += [""]

    print(f"Crossing paths: {len(paths)} in {len(groups)} groups, static inputs: {len(statics)}")
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print("FAIL")
        return 1
    with open(arguments.out, "w") as report:
        report.write("\n".join(lines))
    print(f"Report {arguments.out}")
    print("PASS")
    return 0


def wrap(text):
    return textwrap.wrap(text, 110, break_long_words=False, break_on_hyphens=False) + [""]


# Cells of a group, with the bits of a bus folded into one entry
def cell_list(cells):
    folded = collections.OrderedDict()
    for name, cell in cells:
        folded.setdefault(re.sub(r"\[\d+\]", "[n]", name), set()).add(cell)
    return ", ".join(name if cells == {None} else f"{name} ({' or '.join(sorted(cells))})"
                     for name, cells in folded.items())


def table_row(cells):
    row = [f"   * - {cells[0]}"]
    row += [f"     - {cell}" for cell in cells[1:]]
    return row


if __name__ == "__main__":
    sys.exit(main())
