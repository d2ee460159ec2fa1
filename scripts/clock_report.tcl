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

# The SDC places the port budgets at the mean arrival, which it measures only on a built tree.
set ::clock_tree_built 1
read_sdc $root/constraints/sdigw_func.sdc
set_propagated_clock [all_clocks]

# Without a SPEF the wires are estimated after the SDC, so that clock nets take the clock layer
# of setRC.tcl, as in the flow. Estimated first, every clock net took the signal layer's met1.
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

# clk_net and the video clocks share no period. Their paths are bounded by set_max_delay, and
# the timer's warning about the missing period would repeat on every search.
suppress_message STA 1010

puts "Clock tree at $corner"
puts "Database: $::env(SDIGW_ODB)"
puts "Parasitics: $parasitics"
puts "The SRAM has a typical view only, so figures at its clock pins are estimates."

# SINK LATENCIES
# Each sink's latency is the midpoint of its early and late arrival on the active edge, read
# with the port budgets' own procedure. Registers and the SRAM clock pins are sinks. Clock gates
# and the divider flops drive clocks and are left out.
set video {clk_vid clk_vid2 clk_vid4}
set clocks [concat clk_net $video]
set macros [::clock_arrival::macros]
set latency [dict create]
set sink_of [dict create]
set srams [dict create]

# The procedure leaves out a divider flop only where the timer marks its output as a clock pin,
# which it did for div2 and not for div4. Every register in the fan-in of a generated clock's
# source pin is therefore left out here.
set dividers {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
            if {![$pin is_top_level_port]} {
                lappend dividers [get_full_name [$pin instance]]
            }
        }
    }
}
if {![llength $dividers]} {
    error "no divider flop found ahead of the generated clocks"
}
puts "Divider flops left out: [lsort -unique $dividers]"

dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        if {[get_full_name [$pin instance]] in $dividers} {
            continue
        }
        set name [get_full_name $pin]
        dict set latency $clock $name [sta::time_sta_ui [lindex [dict values $corners] 0]]
        dict set sink_of $clock [get_full_name [$pin instance]] $name
        if {[[[$pin instance] cell] name] in $macros} {
            dict set srams $name $clock
        }
    }
}

# Every SRAM clock pin must be a sink of some clock.
foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros && ![dict exists $srams [get_full_name $pin]]} {
        error "SRAM clock pin [get_full_name $pin] has no clock arrival"
    }
}
puts "SRAM clock pins: [dict size $srams]"

# INSERTION DELAY AND SKEW
# Skew is the spread of all sinks of one clock. The insertion delays count from the clock edge
# at the port's driving cell, as the port budgets do, so they include the port net and, for the
# divided clocks, the divider.
puts "\n==== Port nets, driving cell included (ns)"
foreach port {clk_net clk_vid} {
    foreach pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set time [sta::time_sta_ui [lindex [dict values [dict get $arrival $port]] 0]]
        puts [format "%-9s %8.3f at %s" $port $time [get_full_name $pin]]
    }
}

set failed 0
set verdicts {}
proc verdict {pass text} {
    upvar verdicts verdicts failed failed
    if {$pass} {
        lappend verdicts "PASS $text"
    } else {
        lappend verdicts "FAIL $text"
        set failed 1
    }
}

set insertion_target [dict create clk_net 3.5 clk_vid 3.8 clk_vid2 3.8 clk_vid4 3.8]
set skew_limit 0.6
set extremes {}
puts "\n==== Insertion delay and skew (ns)"
puts [format "%-9s %7s %7s %8s %8s %8s %7s" clock sinks SRAMs mean min max skew]
foreach clock $clocks {
    if {![dict exists $latency $clock]} {
        puts [format "%-9s %7d" $clock 0]
        verdict 0 "$clock reaches no sink"
        continue
    }
    set times [dict values [dict get $latency $clock]]
    set macro_pins [llength [lsearch -all -exact [dict values $srams] $clock]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set skew [expr {$high - $low}]
    puts [format "%-9s %7d %7d %8.3f %8.3f %8.3f %7.3f" $clock [llength $times] $macro_pins $mean $low $high $skew]
    set ordered [lsort -real -stride 2 -index 1 [dict get $latency $clock]]
    lappend extremes [format "%-9s earliest %s" $clock [join [lmap {name time} [lrange $ordered 0 5] {
        format "%s %.3f" $name $time}] ", "]]
    lappend extremes [format "%-9s latest   %s" $clock [join [lmap {name time} [lrange $ordered end-5 end] {
        format "%s %.3f" $name $time}] ", "]]

    if {$corner eq "ss_100C_1v60"} {
        set target [dict get $insertion_target $clock]
        verdict [expr {abs($mean - $target) <= 0.05 * $target}] \
            [format "%s mean insertion %.3f ns, target %.1f ns within 5%%" $clock $mean $target]
    }
    verdict [expr {$skew <= $skew_limit}] [format "%s skew %.3f ns, limit %.1f ns" $clock $skew $skew_limit]
}
puts "\nEarliest and latest three sinks of each clock (ns)"
puts [join $extremes "\n"]
if {$corner ne "ss_100C_1v60"} {
    puts "Insertion targets hold at ss_100C_1v60 and are not judged here."
}

# WEST PORT REGISTERS
# The flops that take rx_* and those that drive rx_ready and st_*, against the mean register
# arrival that the port budgets of the SDC use.
set port_limit 0.3
set net_mean [mean_clock_arrival clk_net]
set port_pins {}
foreach pin [get_fanout -from [get_ports -filter "direction == input" rx_*] -flat -endpoints_only \
        -trace_arcs enabled] {
    set instance [get_full_name [$pin instance]]
    if {![dict exists $sink_of clk_net $instance]} {
        error "[get_full_name $pin] takes an rx_* input outside the clk_net tree"
    }
    dict set port_pins [dict get $sink_of clk_net $instance] input
}
foreach pin [get_fanin -to [get_ports {rx_ready st_*}] -flat -startpoints_only \
        -trace_arcs enabled] {
    set name [get_full_name $pin]
    if {![dict exists $latency clk_net $name]} {
        error "$name drives rx_ready or st_* from outside the clk_net tree"
    }
    dict set port_pins $name output
}

puts "\n==== West port registers on clk_net (ns)"
puts [format "Mean register arrival %.3f, registers %d" $net_mean [dict size $port_pins]]
set worst {}
set worst_offset -1
set low_offset 1e9
set high_offset -1e9
dict for {name side} $port_pins {
    set offset [expr {[dict get $latency clk_net $name] - $net_mean}]
    set low_offset [expr {min($low_offset, $offset)}]
    set high_offset [expr {max($high_offset, $offset)}]
    if {abs($offset) > $worst_offset} {
        set worst_offset [expr {abs($offset)}]
        set worst "$name ($side)"
    }
}
if {[dict size $port_pins]} {
    puts [format "Offsets from %.3f to %.3f, worst %.3f at %s" $low_offset $high_offset $worst_offset $worst]
    verdict [expr {$worst_offset <= $port_limit}] \
        [format "west port registers within %.3f ns of the mean, limit %.1f ns" $worst_offset $port_limit]
} else {
    verdict 0 "no west port register found"
}

# VIDEO CROSSINGS
# A crossing pair is a launch and a capture sink of different video clocks joined by a timed
# path, so port paths are left to the port budgets. The fan-in of each crossing endpoint gives
# the candidates, and each is confirmed with a path search, since the fan-in also follows paths
# that the constraints leave untimed.
proc sink_of_any {name} {
    upvar latency latency
    dict for {clock pins} $latency {
        if {[dict exists $pins $name]} {
            return 1
        }
    }
    return 0
}

puts "\n==== Video clock crossings (ns)"
puts [format "%-9s %-9s %9s %6s %8s" launch capture endpoints pairs skew]
set pairs 0
set worst_skew -1
foreach launch $video {
    foreach capture $video {
        if {$launch eq $capture} continue
        # Each search frees the paths of the one before, so the endpoints are read out first.
        set ends {}
        foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
            set endpoint [get_property $path endpoint]
            if {[$endpoint is_top_level_port]} continue
            lappend ends [list $endpoint [get_full_name [get_property $path endpoint_clock_pin]]]
        }

        set endpoints [llength $ends]
        set found 0
        set pair_worst -1
        foreach end $ends {
            lassign $end endpoint capture_pin
            set capture_time [dict get $latency $capture $capture_pin]
            foreach start [get_fanin -to $endpoint -flat -startpoints_only -trace_arcs enabled] {
                set launch_pin [get_full_name $start]
                if {![dict exists $latency $launch $launch_pin]} {
                    if {![$start is_top_level_port] && ![sink_of_any $launch_pin]} {
                        error "$launch_pin starts a path to [get_full_name $endpoint] but is no clock sink"
                    }
                    continue
                }
                if {![llength [find_timing_paths -from $start -to $endpoint -path_delay max]]} continue
                incr found
                set skew [expr {$capture_time - [dict get $latency $launch $launch_pin]}]
                set pair_worst [expr {max($pair_worst, abs($skew))}]
                if {abs($skew) > $worst_skew} {
                    set worst_skew [expr {abs($skew)}]
                    set worst [list $skew $launch_pin $capture_pin]
                }
            }
        }
        incr pairs $found
        if {$found} {
            puts [format "%-9s %-9s %9d %6d %8.3f" $launch $capture $endpoints $found $pair_worst]
        } else {
            puts [format "%-9s %-9s %9d %6d %8s" $launch $capture $endpoints 0 -]
        }
    }
}
if {$pairs} {
    lassign $worst skew launch_pin capture_pin
    puts [format "Worst %.3f (capture minus launch %.3f) from %s to %s" [expr {abs($skew)}] $skew \
        $launch_pin $capture_pin]
    verdict [expr {$worst_skew <= $skew_limit}] \
        [format "video crossing skew %.3f ns over %d flop pairs, limit %.1f ns" $worst_skew $pairs $skew_limit]
} else {
    verdict 0 "no crossing between video clocks found"
}

# VERDICT
puts "\n==== Result at $corner"
foreach line $verdicts {
    puts $line
}
if {$failed} {
    puts "FAIL"
    exit 1
}
puts "PASS"
