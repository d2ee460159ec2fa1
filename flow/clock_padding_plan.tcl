# The MAC and the serializers expect a mean insertion delay at ss of 3.5 ns on clk_net and 3.8 ns
# on every video clock, counted from the clk_vid pin. Delay cells go between each scan clock mux
# and its tree until the mean lies within 1% of its target. A video tree that is already slower
# than 3.8 ns sets the target of all three, because the crossings between them need equal means
# more than they need the absolute figure. Writes one line per inserted cell: whether it goes
# after an output pin or ahead of an input pin, the pin, the cell and its name.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(SDIGW_PADDING_DB)
set ::clock_tree_built 1
read_sdc $::env(SDIGW_FLOW_SDC)

# The false path through the scan data pins names every scan flop, and the timer spells the
# exception out in each path tag that the latency procs read, at about 0.1 s a register. No
# clock arrival depends on it.
unset_path_exceptions -from $functional_clocks -through $scan_data_pins -to $functional_clocks
source flow/set_layer_rc.tcl
estimate_parasitics -placement

set muxes {
    clk_net  u_clocking.u_net_mux.u_cell
    clk_vid  u_clocking.u_vid_mux.u_cell
    clk_vid2 u_clocking.u_vid2_mux.u_cell
    clk_vid4 u_clocking.u_vid4_mux.u_cell
}
set plan [open $::env(SDIGW_PADDING_PLAN) w]

# A cell goes after an output pin, ahead of all its loads, or ahead of one input pin.
proc pad {plan side pin cell name} {
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    set iterm [$inst findITerm [file tail $pin]]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {$side eq "after"} {
        insert_buffer -net [[$iterm getNet] getName] -buffer_cell $cell -buffer_name $name -location $location
    } else {
        insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] -buffer_cell $cell \
            -buffer_name $name -location $location
    }
    puts $plan [list $side $pin $cell $name]
}

# The arrival of a clock's rising edge at a pin, midway between early and late.
proc arrival {clock pin} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    return [sta::time_sta_ui [lindex [dict values [dict get $times $clock]] 0]]
}

set ::sink_pins {}

# The clock pins below a tree driver, named as the timer names them. The database escapes the
# brackets in a name, and the timer does not.
proc subtree_pins {inst} {
    set found {}
    foreach iterm [[[$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[string match *_tree_* [$load getName]] || [string match *_balance_* [$load getName]]} {
            lappend found {*}[subtree_pins $load]
        } else {
            lappend found [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]
        }
    }
    return $found
}

# Each sink's latency on its active edge, as the port budgets read it, once timing is updated.
proc sink_latency {clock pin} {
    set vertex [lindex [[dict get $::sink_pins $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
    return [sta::time_sta_ui [lindex [dict values [dict get $times $clock]] 0]]
}

# The divider flops, in the fan-in of the divided clocks' source pins, are no sinks.
proc sink_table {clock} {
    set dividers {}
    foreach generated [all_clocks] {
        if {[get_property $generated is_generated]} {
            foreach pin [get_fanin -to [get_property $generated sources] -flat -startpoints_only] {
                lappend dividers $pin
            }
        }
    }
    set table {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
        if {$pin ni $dividers} {
            set name [get_full_name $pin]
            dict set table $name [sta::time_sta_ui [lindex [dict values $corners] 0]]
            dict set ::sink_pins $name $pin
        }
    }
    return $table
}

# The largest cell whose delay at ss fits in the deficit, else the smallest.
set padding_cells {
    1.000 sky130_fd_sc_hd__clkdlybuf4s50_2
    0.500 sky130_fd_sc_hd__clkdlybuf4s25_2
    0.200 sky130_fd_sc_hd__clkbuf_2
}
proc padding_cell {deficit} {
    set chosen [lindex $::padding_cells end]
    foreach {delay cell} $::padding_cells {
        if {$delay <= $deficit} {
            return $cell
        }
    }
    return $chosen
}

# BALANCING
# A tree driver whose earliest sink lies more than the window ahead of the clock's latest sink
# gets delay cells at its input, as long as its own latest sink stays behind the clock's. Where
# its sinks spread too far for that, its own drivers are balanced instead. Balancing starts at
# the mids and at the strip drivers of the SRAM clock pins.
proc balance {plan clock inst latest window} {
    upvar #0 table table
    set pins [lmap pin [subtree_pins $inst] {expr {[dict exists $table $pin] ? $pin : [continue]}}]
    set padded 0
    for {set step 0} {$step < 6 && [llength $pins]} {incr step} {
        set times [lmap pin $pins {dict get $table $pin}]
        set deficit [expr {$latest - $window - [tcl::mathfunc::min {*}$times]}]
        if {$deficit < 0.1} {
            return $padded
        }
        set cell [padding_cell $deficit]
        set delay [lindex $::padding_cells [expr {[lsearch $::padding_cells $cell] - 1}]]
        if {$latest - [tcl::mathfunc::max {*}$times] < $delay} {
            break
        }
        pad $plan before [$inst getName]/A $cell [$inst getName]_balance_$step
        sta::worst_slack_cmd max
        foreach pin $pins {
            dict set table $pin [sink_latency $clock $pin]
        }
        incr padded
    }
    foreach iterm [[[$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match *_tree_* [$load getName]]} {
            incr padded [balance $plan $clock $load $latest $window]
        }
    }
    return $padded
}

# The video windows stay at 0.35 ns, because a narrower one raises the clk_vid4 mean, which sets
# the target of all three video clocks. clk_net has about 0.2 ns of room under its mean target.
set windows {clk_net 0.30 clk_vid 0.35 clk_vid2 0.35 clk_vid4 0.35}
set block [ord::get_db_block]
foreach {clock mux} $muxes {
    set window [dict get $windows $clock]
    set table [sink_table $clock]
    set latest [tcl::mathfunc::max {*}[dict values $table]]
    set before_skew [expr {$latest - [tcl::mathfunc::min {*}[dict values $table]]}]
    set padded 0
    foreach inst [$block getInsts] {
        if {[regexp "^${clock}_tree_(mid|strip)\[0-9_\]+\$" [$inst getName]]} {
            incr padded [balance $plan $clock $inst $latest $window]
        }
    }
    set times [dict values $table]
    puts [format "clock_padding: %-8s skew at ss %.3f ns before balancing, %.3f after, %d cells" \
        $clock $before_skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $padded]
}

# TARGETS
set targets [dict create clk_net 3.5]
set video_target 3.8
foreach clock {clk_vid clk_vid2 clk_vid4} {
    set video_target [expr {max($video_target, [mean_clock_arrival $clock])}]
}
foreach clock {clk_vid clk_vid2 clk_vid4} {
    dict set targets $clock $video_target
}

# PADDING
set before {}
foreach {clock mux} $muxes {
    dict set before $clock [mean_clock_arrival $clock]
}
foreach {clock mux} $muxes {
    set target [dict get $targets $clock]
    set added {}
    for {set step 0} {$step < 24} {incr step} {
        set deficit [expr {$target - [mean_clock_arrival $clock]}]
        if {$deficit < 0.01 * $target} {
            break
        }
        set chosen [padding_cell $deficit]
        pad $plan after $mux/X $chosen ${clock}_padding_$step
        lappend added [string map {sky130_fd_sc_hd__ {}} $chosen]
    }
    puts [format "clock_padding: %-8s mean at ss %.3f ns before, %.3f after, target %.3f, padding %s" \
        $clock [dict get $before $clock] [mean_clock_arrival $clock] $target \
        [expr {[llength $added] ? $added : "none"}]]
}

# SCAN CLOCK
# In shift mode scan_clk enters each tree at its mux, and misses the port buffer and the divider
# that the functional clock passes. Hold between the trees needs scan_clk to trail each
# functional clock at the mux output by the same time. Delay cells ahead of each mux's scan input
# bring every lag to within 0.1 ns of the largest.
set lag {}
foreach {clock mux} $muxes {
    dict set lag $mux [expr {[arrival scan_clk $mux/X] - [arrival $clock $mux/X]}]
}
set largest [tcl::mathfunc::max {*}[dict values $lag]]
foreach {clock mux} $muxes {
    set added {}
    for {set step 0} {$step < 24} {incr step} {
        set deficit [expr {$largest - ([arrival scan_clk $mux/X] - [arrival $clock $mux/X])}]
        if {$deficit < 0.1} {
            break
        }
        set chosen [padding_cell $deficit]
        pad $plan before $mux/A1 $chosen scan_clk_${clock}_padding_$step
        lappend added [string map {sky130_fd_sc_hd__ {}} $chosen]
    }
    puts [format "clock_padding: scan_clk at the %-8s mux trails by %.3f ns before, %.3f after, padding %s" \
        $clock [dict get $lag $mux] [expr {[arrival scan_clk $mux/X] - [arrival $clock $mux/X]}] \
        [expr {[llength $added] ? $added : "none"}]]
}
close $plan
