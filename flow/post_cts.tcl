source flow/clock_padding.tcl

# Port budgets count from the mean clock arrival at the registers, which exists only now. The
# flow's SDC is read again with the tree built, and timing is repaired against it.
source $::env(SDIGW_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
