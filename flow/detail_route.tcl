# The flow's own step reads global routes that its own global routing step left in memory, and
# finds none in the database that flow/global_route.tcl writes. This step reads the guides from
# that database. Detailed routing refuses guides with overflow (DRT-0352).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -drc_report_iter_step 5]

# The flow's limit on the rounds bounds the run time of a route that does not converge. Its
# violations are then left in the database for the sign-off run to list.
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments

# ANTENNAS
# Up to five rounds of diodes, each followed by a detailed route of what changed. They start
# only on a clean route, since every round repeats the detailed route of the whole block.
for {set round 0} {$round < 5 && [detailed_route_num_drvs] == 0 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
