# A new session on a routed database finds no access point at some pins of nets that the ECO never
# touched, and detailed routing stops with DRT-1231 (u_slice_write.current_timestamp[25] RESET_B
# on route 4, also with no ECO edit at all). The wires of such a net are taken off and routed
# again. The router cannot go on in the session where it stopped, so each such net is written to
# 5_5_eco_route_nets.txt and make starts this script again.
set ::env(SDIGW_ECO_DB) 5_4_eco.odb
source flow/eco_common.tcl
source flow/pre_global_route.tcl

set block [ord::get_db_block]
set reroute_list $::env(RESULTS_DIR)/5_5_eco_route_nets.txt
set rerouted {}
if {[file exists $reroute_list]} {
    set file [open $reroute_list]
    set rerouted [split [string trim [read $file]] \n]
    close $file
}
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco_route.tcl: wires of $name taken off"
}

# GLOBAL ROUTE
# On a routed database global_route routes only the nets without wires and counts the wires of
# the others as used capacity, which sets up the incremental route below.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
    -congestion_iterations 60 -allow_congestion
global_route -start_incremental
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
# The round limit bounds the run time where the route it starts from is not clean.
set arguments [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty SDIGW_ECO_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(SDIGW_ECO_ROUTE_END_ITERATION)
}
proc route {arguments reroute_list} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    if {[regexp {Pin (\S+)/[^/\s]+ does not have access point} $text -> instance]
        && [regexp {Pin \S+/([^/\s]+) does not have access point} $text -> terminal]} {
        set net [[[[ord::get_db_block] findInst $instance] findITerm $terminal] getNet]
        set file [open $reroute_list a]
        puts $file [$net getName]
        close $file
        puts "eco_route.tcl: no access point at $instance/$terminal, [$net getName] is rerouted next time"
    }
    error $message
}
route $arguments $reroute_list

# ANTENNAS
# Rerouted long nets can break the ratio again. As in the detailed route stage, the diodes and
# their route follow only on a clean route.
for {set round 0} {$round < 3 && [detailed_route_num_drvs] == 0 && [check_antennas]} {incr round} {
    repair_antennas
    route $arguments $reroute_list
}

# SRAM INPUT ANTENNAS
# The diodes cannot lift the ratio of a long met4 run into an SRAM input far enough, since the
# macro's input counts only the 0.06 um2 of gate area that its run-time LEF gives it. Route 4
# kept seven such nets after three rounds and 339 diodes. Each pin left gets a buffer at the
# pin, so that the run ends on the buffer's gate and the diodes beside it, and the nets are
# routed again.
set report $::env(REPORTS_DIR)/eco_antennas_diodes.log
check_antennas -report_file $report
set file [open $report]
set text [read $file]
close $file
set pins {}
foreach block_text [lrange [split [string map [list "\n  Pin:" \x01] $text] \x01] 1 end] {
    if {[regexp {^\s*(\S+) \(sky130_sram_[^)]*\)} $block_text -> pin] && [string match *VIOLATED* $block_text]} {
        lappend pins $pin
    }
}
if {[llength $pins]} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    foreach pin [lsort -unique $pins] {
        set iterm [$block findITerm $pin]
        set box [$iterm getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        insert_buffer -load_pins [get_pins $pin] -buffer_cell sky130_fd_sc_hd__buf_2 \
            -buffer_name sram_in_buffer_[string map {. _ / _ [ _ ] {}} $pin] -location $location
        puts "eco_route.tcl: $pin buffered at $location"
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route -end_incremental -allow_congestion
    route $arguments $reroute_list
    for {set round 0} {$round < 2 && [detailed_route_num_drvs] == 0 && [check_antennas]} {incr round} {
        repair_antennas
        route $arguments $reroute_list
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULT
extract 5_5_eco_after
set ::clock_tree_built 1
source $::env(SDIGW_FLOW_SDC)
set_propagated_clock [all_clocks]
report_eco after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
