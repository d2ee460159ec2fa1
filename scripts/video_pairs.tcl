# LOAD
# One corner a session, because a divided clock's latency mixes the corners when several are
# loaded. SDIGW_CORNER names it, SDIGW_ODB the database, and SDIGW_SPEF the corner's SPEF if
# there is one.
set corner $::env(SDIGW_CORNER)
if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
    error "unknown corner $corner"
}
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(SDIGW_ODB)

if {[info exists ::env(SDIGW_SPEF)] && $::env(SDIGW_SPEF) ne ""} {
    if {![file readable $::env(SDIGW_SPEF)]} {
        error "SPEF $::env(SDIGW_SPEF) is missing"
    }
    read_spef $::env(SDIGW_SPEF)
    set parasitics "SPEF $::env(SDIGW_SPEF)"
} else {
    # The flow's wire RC for this corner (flow/set_layer_rc.tcl); tt has only the platform's.
    if {$corner eq "tt_025C_1v80"} {
        source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    } else {
        set ::env(SDIGW_RC_CORNER) [expr {$corner eq "ss_100C_1v60" ? "slow" : "fast"}]
        source $root/flow/set_layer_rc.tcl
    }
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# The SDC places the port budgets at the mean arrival, which it measures only on a built tree.
set sdc $root/constraints/sdigw_func.sdc
if {[info exists ::env(SDIGW_SDC)] && $::env(SDIGW_SDC) ne ""} {
    set sdc $::env(SDIGW_SDC)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# clk_net and the video clocks share no period. Their paths are bounded by set_max_delay, and
# the timer's warning about the missing period would repeat on every search.
suppress_message STA 1010

puts "Video clock pairs at $corner"
puts "Database: $::env(SDIGW_ODB)"
puts "Parasitics: $parasitics"
puts "Constraints: $sdc"
puts "The SRAM has a typical view only, so slack on a path that starts or ends at one is an estimate."

# PAIRS
# Setup includes recovery and hold includes removal, and the port paths of clk_vid count too.
# Only the worst path to each endpoint is counted. Each search frees the paths of the one
# before, so a result is read out at once. Every one of the nine pairs has paths in this
# design, so a pair without a setup or a hold figure fails, as the constraints or the
# database are then broken.
set video {clk_vid clk_vid2 clk_vid4}
set macros [::clock_arrival::macros]

proc pin_label {pin} {
    upvar macros macros
    set label [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        append label " (port)"
    } elseif {[[[$pin instance] cell] name] in $macros} {
        append label " (SRAM)"
    }
    return $label
}

set rows {}
set worst_paths {}
set failures {}
set untimed 0
foreach launch $video {
    foreach capture $video {
        set row [list $launch $capture]
        foreach {check side} {setup max hold min} {
            set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
            if {![llength $paths]} {
                lappend row - 0 0
                lappend failures "FAIL $launch -> $capture has no timed $check path"
                continue
            }
            set worst [lindex $paths 0]
            set failing 0
            foreach path $paths {
                set slack [get_property $path slack]
                if {$slack < [get_property $worst slack]} {
                    set worst $path
                }
                if {$slack <= 0} {
                    incr failing
                }
            }
            set slack [get_property $worst slack]
            lappend row [format %.3f $slack] [llength $paths] $failing
            lappend worst_paths [format "%-9s %-9s %-6s %9.3f %-9s %s -> %s" $launch $capture $check $slack \
                [$worst check_role] [pin_label [get_property $worst startpoint]] \
                [pin_label [get_property $worst endpoint]]]
            if {$failing} {
                lappend failures [format "FAIL %s -> %s %s slack %.3f ns, %d endpoints at or below zero" \
                    $launch $capture $check $slack $failing]
            }
        }
        if {[lindex $row 3] == 0 && [lindex $row 6] == 0} {
            incr untimed
        }
        lappend rows $row
    }
}

puts "\n==== Worst slack by video clock pair (ns)"
puts [format "%-9s %-9s %10s %8s %8s %10s %8s %8s" launch capture setup paths failing hold paths failing]
foreach row $rows {
    lassign $row launch capture setup setup_paths setup_failing hold hold_paths hold_failing
    if {$setup_paths == 0 && $hold_paths == 0} {
        puts [format "%-9s %-9s   no timed path" $launch $capture]
        continue
    }
    puts [format "%-9s %-9s %10s %8d %8d %10s %8d %8d" $launch $capture $setup $setup_paths $setup_failing \
        $hold $hold_paths $hold_failing]
}

puts "\n==== Worst path of each pair and check (ns)"
puts [format "%-9s %-9s %-6s %9s %-9s %s" launch capture check slack type "startpoint -> endpoint"]
foreach line $worst_paths {
    puts $line
}

# VERDICT
puts "\n==== Result at $corner"
puts "Pairs without a timed path: $untimed of 9"
foreach line $failures {
    puts $line
}
if {[llength $failures]} {
    puts "FAIL"
    exit 1
}
puts "PASS"
