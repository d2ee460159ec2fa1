# The flow repairs both modes at once: the functional constraints with the test pins left free,
# and the shift clock beside the functional clocks.
source constraints/sdigw_func.sdc

# MODE
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

# SCAN CLOCK
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# The clock muxes pass either scan_clk or a functional clock, never both.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
    -group [get_clocks {clk_net clk_vid clk_vid2 clk_vid4}]

# SCAN PORTS, south, scan_clk
# The enable is timed like a chain input, so that its tree is built for scan_clk. The chain ports
# keep their functional budgets beside these.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 16.000 [get_ports scan_en]
set_input_delay {*}$outside -min 0.000 [get_ports scan_en]
set_input_delay {*}$outside -max 16.000 -add_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0.000 -add_delay [get_ports scan_in*]
set_output_delay {*}$outside -max 16.000 -add_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.000 -add_delay [get_ports scan_out*]

# FUNCTIONAL PORTS, scan_clk
# Shift mode times every functional port against scan_clk as well, and the mean of scan_clk spans
# both trees. The SDI output registers sit on early clk_vid leaves, so their hold in shift mode is
# the tighter one and must be seen here to be repaired.
set functional_inputs [get_ports -filter "direction == input" {rx_* ref_*}]
set_input_delay {*}$outside -max 16.000 -add_delay $functional_inputs
set_input_delay {*}$outside -min 0.000 -add_delay $functional_inputs
set functional_outputs [get_ports {rx_ready st_* sdi*}]
set_output_delay {*}$outside -max 16.000 -add_delay $functional_outputs
set_output_delay {*}$outside -min 0.000 -add_delay $functional_outputs

# DIVIDED CLOCKS
# With the slow and the fast corner in one session, the divided clocks take part of the slow
# corner's latency at the fast corner. The flow then sees hold misses of up to 2.7 ns between
# different video clocks that a session at ff alone does not show, and buffers them. The flow
# leaves hold between different video clocks alone, and sign-off times it one corner at a time.
set video_clocks {clk_vid clk_vid2 clk_vid4}
foreach from $video_clocks {
    foreach to $video_clocks {
        if {$from ne $to} {
            set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
        }
    }
}

# SCAN DATA PINS UNDER THE FUNCTIONAL CLOCKS
# A scan data pin is selected only while scan_en is 1. That is shift mode, where every register
# runs on scan_clk and the flow times the chains under scan_clk beside these clocks. In func mode
# scan_en is 0 (constraints/sdigw_func.sdc), so sign-off never times the pin under a functional
# clock. Left free here, the flow timed the chain between different functional clocks through the
# lockup latches, -3.99 ns after global routing in the repair 1 record, and every setup repair
# spent its rounds there. The pins exist once the flops are scan flops, from the floorplan on.
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data_pins]} {
    set functional_clocks [get_clocks {clk_net clk_vid clk_vid2 clk_vid4}]
    set_false_path -from $functional_clocks -through $scan_data_pins -to $functional_clocks
}
