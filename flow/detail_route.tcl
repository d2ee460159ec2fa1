# The flow's own step reads global routes that its own global routing step left in memory, and
# finds none in the database that flow/global_route.tcl writes. This step reads the guides from
# that database. Detailed routing refuses guides with overflow (DRT-0352).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$arguments

# ANTENNAS
# Up to five rounds of diodes, each followed by a detailed route of what changed.
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
