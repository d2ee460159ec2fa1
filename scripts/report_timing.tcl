# Timing of a placed database at the slow corner alone, with one mode's constraints, its
# derates and uncertainties, and parasitics estimated from placement. Clocks are ideal before
# the tree is built.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(SDIGW_ODB)
read_sdc $::env(SDIGW_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# SUMMARY
proc slack_of {paths} {
    if {![llength $paths]} {
        return -
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

set groups [lsearch -all -inline -not -regexp [sta::path_group_names] {^(gated clock|unconstrained)$}]
puts "Slack by path group at ss_100C_1v60 (ns)"
puts [format "%-14s %9s %10s %11s %9s %10s" group period setup_wns setup_tns endpoints hold_wns]
foreach group $groups {
    set period -
    set clock [get_clocks -quiet $group]
    if {[llength $clock]} {
        set period [format %.3f [get_property $clock period]]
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
    puts [format "%-14s %9s %10s %11.3f %9d %10s" $group $period $setup_wns $tns $endpoints $hold_wns]
}

# WORST ENDPOINTS
# Cells on each path, counted by their outputs after the launching register's own.
foreach group $groups {
    puts "\n==== $group, worst endpoints"
    puts [format "%9s %6s  %s" slack cells "startpoint -> endpoint"]
    foreach path [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 10 \
        -endpoint_path_count 1] {
        set points [get_property $path points]
        set cells 0
        foreach point $points {
            if {[get_property [get_property $point pin] direction] eq "output"} {
                incr cells
            }
        }
        set start [get_property [lindex $points 0] pin]
        if {[string first / [get_full_name $start]] >= 0} {
            incr cells -1
        }
        puts [format "%9.3f %6d  %s -> %s" [get_property $path slack] $cells \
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
