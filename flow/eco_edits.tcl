# The first ECO round's own edits, sourced by flow/eco.tcl ahead of its repair: the scan clock
# port's buffers, the clk_vid padding and repeaters on clock tree nets.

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

# CLOCK NETS
# repair_design leaves clock nets alone. A strip buffer of flow/clock_trunks.tcl stands at the end
# of its macro row and drives the SRAM pin buffers along the row, and on route 5's global routes
# the farthest pin buffer of clk_net_tree_strip0, about 2 mm away, read 1.53 ns of slew at ss
# against 0.75 ns. The root inverter at the clk_net mux drives a trunk inverter 1.6 mm east, and
# on route 7 that input read 0.761 ns at ss behind 0.5 mm of met1 and met2 on the root net. Each
# tree net with a load over the limit at ss gets one clock buffer about halfway to its farthest
# load, which then drives the loads beyond it.
set file [open $::env(REPORTS_DIR)/eco_before_slow_max_slew.rpt]
set report [read $file]
close $file
set dbu [$block getDbUnitsPerMicron]
set tree_nets {}
foreach {line pin} [regexp -all -inline -line {^(clk_\w+_tree_\w+/A)\s.*VIOLATED} $report] {
    set net [[$block findITerm $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match *_tree_* [[$driver getInst] getName]]} {
        dict set tree_nets [$net getName] $net
    }
}
dict for {name net} $tree_nets {
    add_repeater $net sky130_fd_sc_hd__clkbuf_16
}
