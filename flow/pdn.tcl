# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met1 rails, met4 straps upright and met5 straps across, at the kit's pitches. The met5
# straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.600 -pitch 27.140 -offset 13.570
add_pdn_stripe -grid core -layer met5 -width 1.600 -pitch 27.200 -offset 13.600
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The core's met4 straps stop at each macro, and the met5 straps that cross it land on its
# met4 supply bars.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells sky130_sram_2kbyte_1rw1r_32x512_8 -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} \
    -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
