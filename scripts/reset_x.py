#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GROUPS = ("control", "status data", "link words")

VERDICT = re.compile(r"^(PASS|FAIL) (control|status data|link words): (.*)$")
KNOWN = [
    re.compile(r"^\d+\.\d+ ns: .*$"),                       # testbench reports
    re.compile(r"^FATAL: .*reset_x_tb\.v:\d+: \d+ output groups failed$"),
    re.compile(r"^\s+Time: \d+\s+Scope: reset_x_tb$"),
    re.compile(r"^\S*reset_x_tb\.v:\d+: \$finish called at \d+ \(1ps\)$"),
]


def fail(message):
    print(f"reset_x: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        partial = [part.decode(errors="replace") for part in (expired.stdout, expired.stderr) if part]
        log.write_text(" ".join(command) + "\n" + "".join(partial))
        fail(f"{command[0]} timed out after {timeout} s")
    output = result.stdout + result.stderr
    log.write_text(" ".join(command) + "\n" + output)
    return result.returncode, output


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of an sdigw netlist in Icarus Verilog")
    parser.add_argument("netlist", help="gate-level netlist of sdigw, without power pins")
    parser.add_argument("--work", default="build/xcheck", help="folder for the simulation image and logs")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each of iverilog and vvp")
    arguments = parser.parse_args()

    # INPUTS
    netlist = Path(arguments.netlist).resolve()
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cells = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    sources = [
        ROOT / "tb/reset_x_tb.v",
        netlist,
        ROOT / "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
        cells / "primitives.v",
        cells / "sky130_fd_sc_hd.v",
    ]
    for source in sources:
        if not source.is_file():
            fail(f"missing {source}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    image = work / "reset_x.vvp"
    if image.exists():
        image.unlink()

    # COMPILE
    # The functional cell models give every flop a 1 ns clock-to-output delay, so that a flop on a longer
    # clock buffer chain never sees the new value of its launching flop in a zero-delay netlist.
    start = time.monotonic()
    compile_command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "reset_x_tb",
                       "-o", str(image)] + [str(source) for source in sources]
    status, output = run(compile_command, work / "reset_x_compile.log", arguments.timeout)
    if output.strip():
        print(output.rstrip())
    if status != 0 or not image.is_file():
        fail(f"iverilog exited with {status}")
    if output.strip():
        fail("iverilog printed messages (see above)")
    compiled = time.monotonic()

    # SIMULATE
    status, output = run(["vvp", "-n", str(image)], work / "reset_x_sim.log", arguments.timeout)
    finished = time.monotonic()

    # VERDICT
    verdicts = {}
    unparsed = []
    for line in output.splitlines():
        match = VERDICT.match(line)
        if match:
            verdicts.setdefault(match.group(2), []).append(match.group(1))
            print(line)
        elif any(pattern.match(line) for pattern in KNOWN):
            print(line)
        elif line.strip():
            unparsed.append(line)

    problems = []
    for line in unparsed:
        print(f"unparsed: {line}")
    if unparsed:
        problems.append(f"{len(unparsed)} unparsed lines")
    for group in GROUPS:
        found = verdicts.get(group, [])
        if len(found) != 1:
            problems.append(f"{len(found)} verdicts for {group}")
        elif found[0] != "PASS":
            problems.append(f"{group} failed")
    if status != 0:
        problems.append(f"vvp exited with {status}")

    timing = f"compile {compiled - start:.1f} s, simulation {finished - compiled:.1f} s"
    if problems:
        fail(f"{netlist.name}: {', '.join(problems)} ({timing})")
    print(f"reset_x: PASS {netlist.name} ({timing})")


if __name__ == "__main__":
    main()
