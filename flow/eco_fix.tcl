# The last ECO round's own route can push a net that the round never touched, or one whose
# repeater it placed on the estimate, over the slew limit, and no round follows to mend it. On the
# second-round route of commit 9589210 the ECO's own extraction read two pins over at ss, both on
# _18404_, where an o21ai_4 drives 0.06 pF of routed wire to the repeater that the round had put
# halfway along the net (0.752 ns at the sign-off). This stage reads the ECO's result, gives each
# signal net over the limit at ss a buf_8 beside its driver for all of its loads, so that the
# driver sees only a short stub, and writes 5_4_eco.odb for flow/eco_route.tcl. With no net over
# the limit it writes nothing to route.
set ::env(SDIGW_ECO_DB) 5_route.odb
source flow/eco_common.tcl
remove_fillers
check_placement

# PARASITICS
estimate_parasitics -placement
extract 5_6_eco_fix_before
set ::clock_tree_built 1
source $::env(SDIGW_FLOW_SDC)
set_propagated_clock [all_clocks]
report_eco fix_before

# NETS OVER THE LIMIT
set report $::env(REPORTS_DIR)/eco_fix_before_slow_max_slew.rpt
set file [open $report]
set text [read $file]
close $file
set block [ord::get_db_block]
set nets {}
foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s.*VIOLATED} $text] {
    if {[string match ANTENNA_* $pin]} {
        continue
    }
    # The report prints instance names without the escapes that the database keeps.
    set slash [string last / $pin]
    set iterm [$block findITerm [string range $pin 0 [expr {$slash - 1}]]/[string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "eco_fix.tcl: pin $pin of $report not found"
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
}

# BUFFERS AT THE DRIVERS
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set touched {}
dict for {name net} $nets {
    if {[$net getSigType] ne "SIGNAL"} {
        puts "eco_fix.tcl: $name is a [string tolower [$net getSigType]] net over the limit, left as it is"
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set loads [get_pins -of_objects [sta::find_net $name] -filter "direction == input"]
    set buffer [sta::sta_to_db_inst [insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_8 \
        -buffer_name ${name}_driver_buffer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend touched $name [[[$buffer findITerm X] getNet] getName]
    puts "eco_fix.tcl: $name: [$buffer getName] beside [$driver getName] ([[$driver getMaster] getName])\
        for [llength $loads] loads"
}
set names_file $::env(RESULTS_DIR)/5_6_eco_fix_nets.txt
set file [open $names_file w]
puts -nonewline $file [join $touched \n]
close $file
if {![llength $touched]} {
    puts "eco_fix.tcl: no signal net over the limit"
    exit
}

# LEGALIZATION
# Only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_4_eco.odb
