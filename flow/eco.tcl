# The ECO starts from the detailed route before fill, so that repair and legalization find the
# free sites. This session repairs and legalizes, takes the wires off every net that it changed,
# and writes 5_4_eco.odb. flow/eco_route.tcl routes that database in a session of its own.
set ::env(SDIGW_ECO_DB) 5_2_route.odb
source flow/eco_common.tcl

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

# SCAN CLOCK PORT
# The tree builder put the scan clock's root buffer among its four muxes, about 2.6 mm of wire
# from the pin on the south edge, and the port drove that wire alone (3.7 ns of slew at ss on
# the global routes). Clock buffers at the pin, at the root's height in the west channel and
# halfway east to the root split the wire into three.
set block [ord::get_db_block]
set pin [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
foreach iterm [[$block findNet scan_clk] getITerms] {
    if {[string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} {
        lassign [[$iterm getInst] getLocation] root_x root_y
    }
}
set root_x [ord::dbu_to_microns $root_x]
set root_y [ord::dbu_to_microns $root_y]
set net scan_clk
foreach name {scan_clk_port_buffer scan_clk_channel_buffer scan_clk_central_buffer} \
    location [list [list $pin_x [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 10.0}]] \
        [list $pin_x $root_y] [list [expr {($pin_x + $root_x) / 2}] $root_y]] {
    set buffer [sta::sta_to_db_inst [insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -buffer_name $name -location $location]]
    set net [[[$buffer findITerm X] getNet] getName]
    puts "eco.tcl: [$buffer getName] at $location"
}

# CLK_VID MEAN
# The padding plan works on placement parasitics and its last cell can overshoot. On the global
# routes of route 4 the clock report read 4.033 ns for clk_vid, over 3.8 ns by more than 5%. Its
# padding cells come off here, the clock buffers first, while the mean at ss lies more than 3%
# over the target, since the report also counts the port driver's 0.09 ns. The divided clocks
# are left alone, because with both corners loaded their latency mixes the two. The latency
# procs read the tag of every path, which names the scan data false path in full, so that
# exception is taken off while they run.
unset_path_exceptions -from $functional_clocks -through $scan_data_pins -to $functional_clocks
while {[set mean [mean_clock_arrival clk_vid slow]] > 1.03 * 3.8} {
    set padding {}
    foreach inst [$block getInsts] {
        if {[string match clk_vid_padding_* [$inst getName]]} {
            lappend padding [list [string match *clkbuf* [[$inst getMaster] getName]] [$inst getName] $inst]
        }
    }
    if {![llength $padding]} {
        break
    }
    set inst [lindex [lsort -index 1 -decreasing [lsort -index 0 -integer -decreasing $padding]] 0 2]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    puts [format "eco.tcl: clk_vid mean %.3f ns, %s taken off" $mean [$inst getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
puts [format "eco.tcl: clk_vid mean %.3f ns" $mean]
set_false_path -from $functional_clocks -through $scan_data_pins -to $functional_clocks

# SRAM OUTPUTS
# Read data leaves the north row's top edge and the south row's bottom edge, where the router
# takes some nets round the pin rows. On route 4 four dout1 nets carried up to 0.105 pF against
# the macro's 0.0276 pF, mostly coupling on the detour, and repair_design left them. Each such
# pin gets a buffer at the pin, so that the detour hangs on the buffer.
set file [open $::env(REPORTS_DIR)/eco_before_slow_max_capacitance.rpt]
set report [read $file]
close $file
foreach {line pin} [regexp -all -inline -line {^(u_bank\d+\.u_sram/dout\d\[\d+\])\s.*VIOLATED} $report] {
    set iterm [$block findITerm $pin]
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set name sram_out_buffer_[string map {. _ / _ [ _ ] {}} $pin]
    insert_buffer -net [[$iterm getNet] getName] -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name $name \
        -location $location
    puts "eco.tcl: $pin buffered at $location"
}

repair_design -slew_margin $::env(SDIGW_ECO_SLEW_MARGIN) -cap_margin $::env(SDIGW_ECO_CAP_MARGIN) \
    -match_cell_footprint -verbose
repair_timing_helper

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
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco.tcl: [dict size $before] cells before, [llength [[ord::get_db_block] getInsts]] after,\
    [llength $locked] locked, [dict size $touched] nets rerouted"
write_db $::env(RESULTS_DIR)/5_4_eco.odb
