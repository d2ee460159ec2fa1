#!/usr/bin/env python3
import argparse
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"


# The kit's LEF has no antenna data, so check_antennas would pass nets into the
# macro that break the rule in the GDS. A gate area on every input lets the
# flow repair them.
def with_gate_area(text):
    return re.subn(r"^(\s*)DIRECTION INPUT ;", r"\g<0>\n\1ANTENNAGATEAREA 0.06 ;", text, flags=re.M)


# No kit cell drives the 0.04 ns slew that the address and mask pins ask for,
# and the limit stops repair_design at the slow corner. The SDC sets one of its own.
def without_slew_limit(text):
    return re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description="run-time copies of the SRAM views")
    parser.add_argument("out", help="folder for the copies")
    args = parser.parse_args()

    views = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")
    with open(os.path.join(views, "lef", f"{MACRO}.lef")) as handle:
        lef, inputs = with_gate_area(handle.read())
    with open(os.path.join(views, "lib", f"{MACRO}_TT_1p8V_25C.lib")) as handle:
        lib, limits = without_slew_limit(handle.read())

    # 59 inputs, and the limit on the buses addr0, wmask0 and addr1
    if inputs != 59 or limits != 3:
        sys.exit(f"sram_views: expected 59 inputs and 3 slew limits, found {inputs} and {limits}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, f"{MACRO}.lef"), "w") as handle:
        handle.write(lef)
    with open(os.path.join(args.out, f"{MACRO}.lib"), "w") as handle:
        handle.write(lib)


if __name__ == "__main__":
    main()
