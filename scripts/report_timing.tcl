# Timing of a placed database at the slow corner alone, with one mode's constraints, its
# derates and uncertainties, and parasitics estimated from placement. Clocks are ideal before
# the tree is built. The derates of 5% (10% on the SRAM) come from the mode's SDC, and the goal
# at placement is a setup slack of 5% of each period.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(SDIGW_ODB)
read_sdc $::env(SDIGW_SDC)
source [file dirname [file dirname [file normalize [info script]]]]/flow/set_layer_rc.tcl
estimate_parasitics -placement

# SUMMARY
proc slack_of {paths} {
    if {![llength $paths]} {
        return -
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

set groups [lsearch -all -inline -not -regexp [sta::path_group_names] {^(gated clock|unconstrained)$}]
set goal_fraction 0.05
puts "Slack by path group at ss_100C_1v60 (ns)"
puts [format "%-14s %9s %10s %11s %9s %10s %7s %10s" group period setup_wns setup_tns endpoints hold_wns goal \
    below_goal]
foreach group $groups {
    set period -
    set goal 0.0
    set clock [get_clocks -quiet $group]
    if {[llength $clock]} {
        set period [format %.3f [get_property $clock period]]
        set goal [expr {$goal_fraction * $period}]
    }
    # Each search frees the paths of the one before, so a slack is read right away.
    set setup_wns [slack_of [find_timing_paths -path_group [list $group] -path_delay max]]
    set failing [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    set endpoints [llength $failing]
    set hold_wns [slack_of [find_timing_paths -path_group [list $group] -path_delay min]]
    set below [llength [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $goal]]
    set goal_of($group) $goal
    puts [format "%-14s %9s %10s %11.3f %9d %10s %7.3f %10d" $group $period $setup_wns $tns $endpoints $hold_wns \
        $goal $below]
}

# CONES BELOW THE GOAL
# Endpoints under the goal, grouped by launching and capturing register with bit indices and
# cell suffixes dropped, so that one cone shows as one line with the cells of its worst path.
proc register_of {name} {
    regsub {\$_.*$} $name {} name
    regsub -all {\\} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    return $name
}

# Cells on a path, counted by their outputs after the launching register's own
proc cells_on {path} {
    set points [get_property $path points]
    set cells 0
    foreach point $points {
        if {[get_property [get_property $point pin] direction] eq "output"} {
            incr cells
        }
    }
    if {[string first / [get_full_name [get_property [lindex $points 0] pin]]] >= 0} {
        incr cells -1
    }
    return $cells
}

foreach group $groups {
    puts "\n==== $group, cones below [format %.3f $goal_of($group)] ns"
    puts [format "%9s %9s %6s  %s" slack endpoints cells "start register -> end register"]
    array unset cone_slack
    array unset cone_count
    array unset cone_cells
    foreach path [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $goal_of($group)] {
        set key "[register_of [get_full_name [get_property $path startpoint]]] ->\
            [register_of [get_full_name [get_property $path endpoint]]]"
        set slack [get_property $path slack]
        if {![info exists cone_slack($key)] || $slack < $cone_slack($key)} {
            set cone_slack($key) $slack
            set cone_cells($key) [cells_on $path]
        }
        incr cone_count($key)
    }
    set order {}
    foreach key [array names cone_slack] {
        lappend order [list $cone_slack($key) $key]
    }
    foreach item [lsort -real -index 0 $order] {
        set key [lindex $item 1]
        puts [format "%9.3f %9d %6d  %s" $cone_slack($key) $cone_count($key) $cone_cells($key) $key]
    }
}

# WORST ENDPOINTS
foreach group $groups {
    puts "\n==== $group, worst endpoints"
    puts [format "%9s %6s  %s" slack cells "startpoint -> endpoint"]
    foreach path [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 10 \
        -endpoint_path_count 1] {
        puts [format "%9.3f %6d  %s -> %s" [get_property $path slack] [cells_on $path] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# WORST PATHS
foreach group $groups {
    puts "\n==== $group"
    report_checks -path_group [list $group] -path_delay max -group_path_count 3 \
        -fields {fanout cap slew} -digits 3
}

# CONSTRAINTS
puts "\n==== check_setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
report_check_types -max_slew -max_capacitance -violators
