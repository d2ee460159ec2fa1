# Both supplies must reach the rails and every SRAM from the met5 pins. Standard cells are not
# placed yet, so only the grid and the placed instances (macros and taps) are judged.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
