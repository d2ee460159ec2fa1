# The flow's own step routes incrementally after repair and after power recovery, and those
# rounds take no -allow_congestion, so they stop on any overflow that the first route leaves.
# This step routes once, repairs design and timing with its own routing rounds (see
# flow/post_global_route.tcl), repairs antennas and writes the result.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source flow/pre_global_route.tcl

pin_access
global_route -resistance_aware -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
    -congestion_iterations 60 -congestion_report_iter_step 10 -verbose -allow_congestion

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source flow/post_global_route.tcl

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
