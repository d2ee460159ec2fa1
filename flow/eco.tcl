# The ECO starts from the detailed route before fill, so that repair and legalization find the
# free sites. This session repairs and legalizes, takes the wires off every net that it changed,
# and writes 5_4_eco.odb. flow/eco_route.tcl routes that database in a session of its own.
#
# SDIGW_ECO_ROUND 2 repairs once more on the extraction of the first round's route: it reads
# 5_route.odb, takes the fillers off, sizes cells up where setup is short, and repairs slew,
# capacitance and hold, without the first round's edits and without setup repair by buffers on
# estimates (which cost 0.39 ns on route 4, ECO e).
set eco_round [expr {[info exists ::env(SDIGW_ECO_ROUND)] ? $::env(SDIGW_ECO_ROUND) : 1}]
set ::env(SDIGW_ECO_DB) [expr {$eco_round == 1 ? "5_2_route.odb" : "5_route.odb"}]
source flow/eco_common.tcl
if {$eco_round != 1} {
    remove_fillers
}
# The routed database must be legal here. check_placement also sets up the placement grid that
# insert_buffer needs in order to legalize a buffer given a location (flow/eco_common.tcl). Run
# after the first edits instead, it failed on their not yet legalized cells (DPL-0033).
check_placement

# PARASITICS
# The resizer gives a net that it changes new parasitics only from the source set here, and
# reads such a net as bare wire without one. The placement estimate stands for those nets, and
# the extraction read over it for every other.
estimate_parasitics -placement
extract 5_4_eco_before

# The flow's SDC is read again on the extracted parasitics, so that the port budgets count from
# the mean arrivals of the routed trees, as in sign-off.
set ::clock_tree_built 1
source $::env(SDIGW_FLOW_SDC)
set_propagated_clock [all_clocks]
report_eco before

# REPAIR
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins_before [$net getName] [lsort $pins]
}

set block [ord::get_db_block]
if {$eco_round == 1} {
    source flow/eco_edits.tcl
}

# PORT REGISTER CLOCKS
# Round 2 reads the clock arrivals of the first round's route. On route 16 the first round's tree
# edits left the reply queue's st_* registers, on the earliest clk_net branch, 0.317 ns before the
# clk_net mean at ss, where the port budgets allow 0.3 ns. A port register more than 0.28 ns
# early has the balance cell ahead of its mid inverter swapped for clkbuf_1, whose delay is
# larger, so the branch moves later. On a copy of that route the swap left every port register
# within 0.27 ns of the mean.
# The latency procs read the tag of every path, which names the scan data false path in full, so
# that exception is taken off while they run, as in flow/eco_edits.tcl.
if {$eco_round != 1} {
    set port_early 0.28e-9                  ;# s at ss
    set port_instances {}
    foreach pin [get_fanout -from [get_ports -filter "direction == input" rx_*] -flat -endpoints_only \
            -trace_arcs enabled] {
        dict set port_instances [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to [get_ports {rx_ready st_*}] -flat -startpoints_only -trace_arcs enabled] {
        dict set port_instances [get_full_name [$pin instance]] 1
    }
    unset_path_exceptions -from $functional_clocks -through $scan_data_pins -to $functional_clocks
    lassign [::clock_arrival::measure clk_net] clock latencies means
    set_false_path -from $functional_clocks -through $scan_data_pins -to $functional_clocks
    set mean [dict get $means slow]
    set balance_cells {}
    dict for {pin corners} $latencies {
        set offset [expr {[dict get $corners slow] - $mean}]
        if {![dict exists $port_instances [get_full_name [$pin instance]]] || $offset > -$port_early} {
            continue
        }
        set leaf [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
        set mid [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
        set cell [[[[$mid findITerm A] getNet] getFirstOutput] getInst]
        puts [format "eco.tcl: %s %.3f ns from the clk_net mean, under %s" [get_full_name $pin] \
            [expr {$offset * 1e9}] [$mid getName]]
        if {[string match *_balance_* [$cell getName]]} {
            dict set balance_cells [$cell getName] 1
        }
    }
    foreach name [dict keys $balance_cells] {
        replace_cell $name sky130_fd_sc_hd__clkbuf_1
        puts "eco.tcl: $name swapped for clkbuf_1"
    }
}

# SETUP SIZING
# Round 2 first sizes cells up on the paths below the margin and adds no buffer, so that every
# wire keeps its routed shape. A buffer or a moved wire in the first round's setup repair is
# judged on the placement estimate, and on route 11 the route gave the reply queue's changed long
# nets 1.4 to 2.3 times the capacitance estimated, which left u_config.u_reply_queue.st_data[28]
# at -0.200 ns after both rounds. The resizer gives a resized cell's nets the placement estimate
# too: on a copy of route 11, two resizes after the hold repair read +0.084 ns on that estimate
# and -0.105 ns on the extraction of their route. So the extraction, whose nets keep their names
# and pins under sizing, is read again after each pass, and a pass repeats while the worst slack
# is below the margin. On a copy of route 11 one such pass resized eight cells and read +0.077 ns
# on the extraction.
#
# Resizing on a routed database stops with a segmentation fault in
# grt::GlobalRouter::addDirtyNet unless the global router is in incremental mode. In that mode
# repair_design builds its trees from the global routes and stopped at RSZ-0074 on a net whose
# guides it could not follow, also after -end_incremental. The placement estimate set again after
# the sizing lets it build them from Steiner trees as before, and the extraction is read over it.
# The routing of this round's changes follows in flow/eco_route.tcl, in a session of its own.
proc worst_setup {} {
    return [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
}
if {$eco_round != 1} {
    global_route -start_incremental
    set margin $::env(SDIGW_ECO_SIZE_MARGIN)
    for {set pass 1} {$pass <= 3 && [worst_setup] < $margin} {incr pass} {
        repair_timing -setup -sequence sizeup -setup_margin $margin -verbose
        read_extraction 5_4_eco_before
        puts [format "eco.tcl: sizing pass %d: worst setup slack %.3f ns" $pass [worst_setup]]
    }
    global_route -end_incremental -allow_congestion
    estimate_parasitics -placement
    read_extraction 5_4_eco_before
    report_eco sized
}

# SRAM OUTPUTS
# Read data leaves the north row's top edge and the south row's bottom edge, where the router
# takes some nets round the pin rows. On route 4 four dout1 nets carried up to 0.105 pF against
# the macro's 0.0276 pF, mostly coupling on the detour, and repair_design left them. Each SRAM
# output whose net carries more than 95% of the limit at ss gets a buffer at the pin, so that the
# detour hangs on the buffer. The margin is there because on route 5 the sign-off read 28.18 fF on
# u_bank5.u_sram/dout1[19], which this session's extraction had kept under the limit. A net that
# already ends on such a buffer is left.
set sram_limit 27.56e-15                 ;# F, the macro Liberty's max_capacitance on dout
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || ![string match dout* [[$iterm getMTerm] getName]]} {
            continue
        }
        set buffered 0
        foreach load [$net getITerms] {
            if {[string match sram_out_buffer_* [[$load getInst] getName]]} {
                set buffered 1
            }
        }
        set capacitance [[sta::find_net [$net getName]] capacitance [sta::find_scene slow] max]
        if {$buffered || $capacitance <= 0.95 * $sram_limit} {
            continue
        }
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        set box [$iterm getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        set name sram_out_buffer_[string map {. _ / _ [ _ ] {}} $pin]
        insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name $name \
            -location $location
        puts [format "eco.tcl: %s (%.2f fF) buffered at %s" $pin [expr {$capacitance * 1e15}] $location]
    }
}

# LONG NETS
# repair_design places its buffers on a Steiner estimate of the net, and leaves a net whose slew
# at ss is over the limit only on its routed wire. On route 5 two rounds left the same 45 pins
# over 0.75 ns, among them every load of net4699, driven by a buf_16 that repair had put in. In
# the second round each signal net with a load over 0.72 ns at ss gets a buffer about halfway to
# its farthest load. The bar lies below the limit because the round's own route moves the slew of
# nets that it does not touch: on route 16 the net of _43095_/Y read 0.744 ns before the round
# and 0.755 ns after its route.
#
# Clock nets keep their trees, since a buffer would move their arrival. A clock net over the limit
# has its driver sized up where a stronger cell of its kind exists, and is set PLACED so that the
# legalization below can fit the wider cell.
#
# A scan clock mux over the limit gets a clkbuf_16 beside it for its loads instead, with a
# clkdlybuf4s15_2 between the mux and the buffer. On route 16 the first round's split drivers left
# the clk_vid4 mux driving four tree drivers at 0.807 ns. A mux2_4 there moved the clk_vid4 mean at
# ss from 3.911 to 3.538 ns, below the 3.61 ns that the insertion target allows, and a clkbuf_16
# alone to 3.438 ns. On that route with the buffer in place, the delay cells tried read these
# clk_vid4 means and video crossing skews at ss (ns):
#
#   clkbuf_1 3.697 0.574, clkbuf_2 3.646 0.625, clkdlybuf4s15_1 3.847 0.424,
#   clkdlybuf4s15_2 3.818 0.453, clkdlybuf4s18_1 3.867 0.404, clkdlybuf4s25_1 3.994 0.383
#
# clkdlybuf4s15_2 leaves the widest margin to the nearer of the three limits.
proc slew_report_nets {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s.*VIOLATED} $text] {
        if {[string match ANTENNA_* $pin]} {
            continue
        }
        # The report prints instance names without the escapes that the database keeps.
        set slash [string last / $pin]
        set cell [get_cells -quiet [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
        set iterm NULL
        if {[llength $cell] == 1} {
            set iterm [[sta::sta_to_db_inst $cell] findITerm [string range $pin [expr {$slash + 1}] end]]
        }
        if {$iterm eq "NULL"} {
            error "eco.tcl: pin $pin of $report not found"
        }
        set net [$iterm getNet]
        if {[$net getFirstOutput] ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

if {$eco_round != 1} {
    set near_limit 0.72                     ;# ns at ss
    set near_report $::env(REPORTS_DIR)/eco_near_slow_max_slew.rpt
    set_max_transition $near_limit [current_design]
    report_check_types -max_slew -violators -corner slow > $near_report
    set_max_transition 0.750 [current_design]
    dict for {name net} [slew_report_nets $near_report] {
        if {[$net getSigType] eq "SIGNAL"} {
            add_repeater $net sky130_fd_sc_hd__buf_8
        }
    }

    set stronger {
        sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
        sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    }
    dict for {name net} [slew_report_nets $::env(REPORTS_DIR)/eco_before_slow_max_slew.rpt] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {[string match sky130_fd_sc_hd__mux2_* $master]} {
            lassign [$driver getLocation] x y
            set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            set buffer [sta::sta_to_db_inst [insert_buffer -net $name -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
                -buffer_name ${name}_buffer -location $location]]
            set delay [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins [$buffer getName]/A] \
                -buffer_cell sky130_fd_sc_hd__clkdlybuf4s15_2 -buffer_name ${name}_delay -location $location]]
            foreach iterm [list [$delay findITerm A] [$delay findITerm X] [$buffer findITerm X]] {
                [$iterm getNet] setSigType CLOCK
            }
            puts "eco.tcl: clock net $name over the limit, [$driver getName] followed by [$delay getName]\
                and [$buffer getName]"
            continue
        }
        if {![dict exists $stronger $master]} {
            puts "eco.tcl: clock net $name over the limit, driven by $master, left as it is"
            continue
        }
        replace_cell [$driver getName] [dict get $stronger $master]
        $driver setPlacementStatus PLACED
        puts "eco.tcl: clock net $name over the limit, [$driver getName] sized up to [dict get $stronger $master]"
    }
}

repair_design -slew_margin $::env(SDIGW_ECO_SLEW_MARGIN) -cap_margin $::env(SDIGW_ECO_CAP_MARGIN) \
    -match_cell_footprint -verbose
if {$eco_round == 1} {
    repair_timing_helper -setup_margin $::env(SDIGW_ECO_SETUP_MARGIN)
} else {
    repair_timing_helper -hold
}

# LEGALIZATION
# Cells that the repair left as they were are locked, so that only new and resized cells move.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# The router keeps the wires that it finds, so the wires of every net whose pins changed or moved
# are taken off and routed again.
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
        dict set touched $name $net
    }
}
# Nets with a violation left by the route before this round are routed again too: route 5's route
# stage ended its 20 rounds with four violations between two nets. Round 1 reads the route stage's
# report and round 2 the first round's.
set drc_report $::env(REPORTS_DIR)/[expr {$eco_round == 1 ? "5_route_drc.rpt" : "5_5_eco_drc.rpt"}]
if {![file exists $drc_report]} {
    error "eco.tcl: $drc_report is missing"
}
set file [open $drc_report]
set text [read $file]
close $file
set violating 0
foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $names] {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr violating
        }
    }
}
puts "eco.tcl: [regexp -all -line {^violation type:} $text] violations in [file tail $drc_report],\
    $violating more nets rerouted"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco.tcl: [dict size $before] cells before, [llength [[ord::get_db_block] getInsts]] after,\
    [llength $locked] locked, [dict size $touched] nets rerouted"
write_db $::env(RESULTS_DIR)/5_4_eco.odb
