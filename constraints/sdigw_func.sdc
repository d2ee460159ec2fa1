# CLOCKS
create_clock -name clk_net -period 12.800 [get_ports clk_net]
create_clock -name clk_vid -period 13.468 [get_ports clk_vid]

# The divider flops toggle on clk_vid and both divided clocks rise on the same clk_vid edge.
# Each is defined on the clock buffer after its flop, because the tree builder fails on a
# generated clock at a flop's own output.
create_generated_clock -name clk_vid2 -source [get_ports clk_vid] -divide_by 2 \
    [get_pins u_clocking.u_vid2_buffer.u_cell/X]
create_generated_clock -name clk_vid4 -source [get_ports clk_vid] -divide_by 4 \
    [get_pins u_clocking.u_vid4_buffer.u_cell/X]

# There is no multicycle path among clk_vid, clk_vid2 and clk_vid4. Every path between them is
# timed single-cycle at the edges that the generated clocks give. Data into a slower clock is held
# for that clock's whole cycle, and data into a faster clock is sampled under an enable decoded
# from the divider phase copy, whose own paths are timed like any other.

set_clock_uncertainty -setup 0.384 [get_clocks clk_net]
set_clock_uncertainty -setup 0.404 [get_clocks clk_vid]
set_clock_uncertainty -setup 0.808 [get_clocks clk_vid2]
set_clock_uncertainty -setup 1.616 [get_clocks clk_vid4]
set_clock_uncertainty -hold 0.050 [all_clocks]

# MODE
# Functional mode: the clock muxes pass the functional clocks and the scan flops capture D.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan enable low.
set_case_analysis 0 [get_ports scan_en]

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

# INGRESS, west, clk_net
set outside [at_mean_arrival clk_net]
set ingress [get_ports -filter "direction == input" rx_*]
set_input_delay {*}$outside -max 8.300 $ingress
set_input_delay {*}$outside -min 0.000 $ingress
set_output_delay {*}$outside -max 8.300 [get_ports rx_ready]
set_output_delay {*}$outside -min 0.000 [get_ports rx_ready]

# STATUS STREAM, south, clk_net
set_output_delay {*}$outside -max 6.400 [get_ports st_*]
set_output_delay {*}$outside -min 0.000 [get_ports st_*]

# VIDEO REFERENCE, north, clk_vid
set outside [at_mean_arrival clk_vid]
set_input_delay {*}$outside -max 5.400 [get_ports ref_*]
set_input_delay {*}$outside -min 0.000 [get_ports ref_*]

# SDI LINKS, east, clk_vid
set_output_delay {*}$outside -max 6.100 [get_ports sdi*]
set_output_delay {*}$outside -min 0.000 [get_ports sdi*]

# SCAN PORTS, south
# The chains carry no data in this mode, where scan_en holds every scan flop on D. The ports are
# still given 40% of the period outside the block, against the clock of their chain's flops:
# chains 0 to 5 run on clk_net and chains 6 and 7 on the video clocks.
set outside [at_mean_arrival clk_net]
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$outside -max 5.120 $scan_inputs
set_input_delay {*}$outside -min 0.000 $scan_inputs
set_output_delay {*}$outside -max 5.120 $scan_outputs
set_output_delay {*}$outside -min 0.000 $scan_outputs

set outside [at_mean_arrival clk_vid]
set scan_inputs [get_ports {scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 5.387 $scan_inputs
set_input_delay {*}$outside -min 0.000 $scan_inputs
set_output_delay {*}$outside -max 5.387 $scan_outputs
set_output_delay {*}$outside -min 0.000 $scan_outputs

# RESETS
# Both resets assert asynchronously and are released through synchronizers. Their paths to the
# clear pins are bounded by one clk_net period and have no hold check.
set_max_delay 12.800 -ignore_clock_latency -from [get_ports {rst_net_n rst_vid_n}]
set_false_path -hold -from [get_ports {rst_net_n rst_vid_n}]

# CROSSINGS
# clk_net and the video clocks are asynchronous. Every path between them goes through a
# synchronizer or a held register of a handshake, so it is bounded by one clk_net period,
# which is shorter than the two synchronizer stages that follow it, and has no hold check.
set video [get_clocks {clk_vid clk_vid2 clk_vid4}]
set_max_delay 12.800 -ignore_clock_latency -from [get_clocks clk_net] -to $video
set_false_path -hold -from [get_clocks clk_net] -to $video
set_max_delay 12.800 -ignore_clock_latency -from $video -to [get_clocks clk_net]
set_false_path -hold -from $video -to [get_clocks clk_net]

# SLEW
# The SRAM's address and mask pins ask for 0.04 ns, which no kit cell meets at any corner.
# Every net, those pins included, is held to 0.75 ns instead.
set_max_transition 0.750 [current_design]
