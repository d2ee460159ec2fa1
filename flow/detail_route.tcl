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
# only on a clean route, since every round repeats the detailed route of the whole block. A
# round starts only while the count of nets in violation falls: in route 14, rounds 3 and 4
# found the same 6 nets and put in 37 diodes each, about 22 minutes a round for nothing. The
# SRAM inputs among the nets left get their buffers in the ECO (see flow/eco_route.tcl), and
# any other net left is listed by the sign-off run.
set previous -1
for {set round 0} {$round < 5 && [detailed_route_num_drvs] == 0} {incr round} {
    set count [check_antennas]
    if {$count == 0 || ($previous >= 0 && $count >= $previous)} {
        break
    }
    puts "detail_route.tcl: antenna round [expr {$round + 1}], $count nets in violation"
    set previous $count
    repair_antennas
    detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
