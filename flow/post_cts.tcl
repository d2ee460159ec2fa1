# The trees are built here rather than ahead of the tree builder, because the flow clones
# every clock inverter once for each of its loads between the two hooks.
source flow/clock_trunks.tcl
detailed_placement

# The new nets have no parasitics yet, and insert_buffer stops on them with EST-0104.
estimate_parasitics -placement

source flow/clock_padding.tcl

# Port budgets count from the mean clock arrival at the registers, which exists only now. The
# flow's SDC is read again with the tree built, and timing is repaired against it.
# Without the flag the SDC leaves clk_vid2 and clk_vid4 ideal, because create_generated_clock
# replaces the clocks that the tree builder propagated. With both corners loaded, their registers
# then launch at the fast corner's latency to the divider and capture at the slow corner's.
set ::clock_tree_built 1
source $::env(SDIGW_FLOW_SDC)

# Every clock propagated
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "post_cts: clock [get_name $clock] is ideal after the flow's SDC"
    }
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
