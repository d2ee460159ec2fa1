# The MAC and the serializers expect a mean insertion delay at ss of 3.5 ns on clk_net and 3.8 ns
# on every video clock, counted from the clk_vid pin. Delay cells go between each scan clock mux
# and its tree until the mean lies within 2% of its target. A video tree that is already slower
# than 3.8 ns sets the target of all three, because the crossings between them need equal means
# more than they need the absolute figure. Writes one line per inserted cell: clock, cell, name.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(SDIGW_PADDING_DB)
set ::clock_tree_built 1
read_sdc $::env(SDIGW_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set muxes {
    clk_net  u_clocking.u_net_mux.u_cell
    clk_vid  u_clocking.u_vid_mux.u_cell
    clk_vid2 u_clocking.u_vid2_mux.u_cell
    clk_vid4 u_clocking.u_vid4_mux.u_cell
}
set plan [open $::env(SDIGW_PADDING_PLAN) w]

# A cell goes after the mux's output X, or ahead of its scan clock input A1.
proc pad_root {plan clock mux cell name {pin X}} {
    set inst [[ord::get_db_block] findInst $mux]
    set net [[$inst findITerm $pin] getNet]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {$pin eq "X"} {
        insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name $name -location $location
    } else {
        insert_buffer -net [$net getName] -load_pins [list $mux/$pin] -buffer_cell $cell \
            -buffer_name $name -location $location
    }
    puts $plan [list $clock $mux $cell $name $pin]
}

# The arrival of a clock's rising edge at a pin, midway between early and late.
proc arrival {clock pin} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    return [sta::time_sta_ui [lindex [dict values [dict get $times $clock]] 0]]
}

# ROOT DRIVERS
# The mux sits at its pin and the tree's first buffer near the middle of its sinks, so a strong
# buffer at the mux drives the wire between them.
set before {}
foreach {clock mux} $muxes {
    dict set before $clock [mean_clock_arrival $clock]
    pad_root $plan $clock $mux sky130_fd_sc_hd__clkbuf_16 ${clock}_root_driver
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
# The largest cell whose delay at ss fits in the deficit, else the smallest.
set padding_cells {
    1.000 sky130_fd_sc_hd__clkdlybuf4s50_2
    0.500 sky130_fd_sc_hd__clkdlybuf4s25_2
    0.200 sky130_fd_sc_hd__clkbuf_2
}
foreach {clock mux} $muxes {
    set target [dict get $targets $clock]
    set added {}
    for {set step 0} {$step < 24} {incr step} {
        set deficit [expr {$target - [mean_clock_arrival $clock]}]
        if {$deficit < 0.02 * $target} {
            break
        }
        set chosen [lindex $padding_cells end]
        foreach {delay cell} $padding_cells {
            if {$delay <= $deficit} {
                set chosen $cell
                break
            }
        }
        pad_root $plan $clock $mux $chosen ${clock}_padding_$step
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
        set chosen [lindex $padding_cells end]
        foreach {delay cell} $padding_cells {
            if {$delay <= $deficit} {
                set chosen $cell
                break
            }
        }
        pad_root $plan scan_clk $mux $chosen scan_clk_${clock}_padding_$step A1
        lappend added [string map {sky130_fd_sc_hd__ {}} $chosen]
    }
    puts [format "clock_padding: scan_clk at the %-8s mux trails by %.3f ns before, %.3f after, padding %s" \
        $clock [dict get $lag $mux] [expr {[arrival scan_clk $mux/X] - [arrival $clock $mux/X]}] \
        [expr {[llength $added] ? $added : "none"}]]
}
close $plan
