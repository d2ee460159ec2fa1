#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# TOOLS
packages=()
command -v make >/dev/null || packages+=(make)
command -v cmp >/dev/null || packages+=(diffutils)
[ -x /usr/bin/time ] || packages+=(time)
if [ ${#packages[@]} -gt 0 ]; then
    apt-get update
    apt-get install -y --no-install-recommends "${packages[@]}"
fi

# FLOW THROUGH GLOBAL PLACEMENT
# The floorplan stage stops on a supply that check_power_grid finds unconnected.
make global-place

# CONSTRAINTS AND TAPS
# Unconstrained endpoints, constraints that match nothing and exceptions without reasons fail here.
make early

# FLOORPLAN AND SCAN TARGETS
# Macro orientation, rows, columns, keep-outs, SRAM supplies, pin sides and layers.
make check-floorplan
