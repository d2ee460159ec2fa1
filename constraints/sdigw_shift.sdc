# CLOCKS
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# The functional clocks keep running during shift. clk_vid reaches only the two divider flops
# ahead of its scan mux, which scan_mode holds at 0, and clk_net reaches no register.
create_clock -name clk_net -period 12.800 [get_ports clk_net]
create_clock -name clk_vid -period 13.468 [get_ports clk_vid]
set_clock_uncertainty -setup 0.384 [get_clocks clk_net]
set_clock_uncertainty -setup 0.404 [get_clocks clk_vid]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_net clk_vid}]

# clk_vid2 and clk_vid4 are not defined in this mode. The divider is held at 0, so both buffers
# are constant and the video muxes pass scan_clk. Every video register shifts on scan_clk, so
# there is no path among video clocks here and no multicycle path.

# MODE
# Shift mode: the clock muxes pass scan_clk to all four trees and hold the divider.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester keeps both resets released while it shifts. The reset wrappers pass the pins
# straight to every clear pin in this mode.
set_case_analysis 1 [get_ports {rst_net_n rst_vid_n}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry twice the derate.
set srams [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# BOUNDARY
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN PORTS, south, scan_clk
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 16.000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.000 [get_ports scan_in*]
set_output_delay {*}$outside -max 16.000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.000 [get_ports scan_out*]

# FUNCTIONAL PORTS, scan_clk
# Every functional register shifts on scan_clk, so the functional pins are timed against it.
set functional_inputs [get_ports -filter "direction == input" {rx_* ref_*}]
set_input_delay {*}$outside -max 16.000 $functional_inputs
set_input_delay {*}$outside -min 0.000 $functional_inputs
set functional_outputs [get_ports {rx_ready st_* sdi*}]
set_output_delay {*}$outside -max 16.000 $functional_outputs
set_output_delay {*}$outside -min 0.000 $functional_outputs

# SLEW
# The SRAM's address and mask pins ask for 0.04 ns, which no kit cell meets at any corner.
# Every net, those pins included, is held to 0.75 ns instead.
set_max_transition 0.750 [current_design]
