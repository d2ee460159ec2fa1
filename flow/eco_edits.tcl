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
# repair_design leaves clock nets alone, so the tree nets are mended here by the slews of the
# extraction at ss. A strip buffer of flow/clock_trunks.tcl stands at the end of its macro row and
# drives the SRAM pin buffers along the row, and on route 5's global routes the farthest pin
# buffer of clk_net_tree_strip0, about 2 mm away, read 1.53 ns of slew at ss against 0.75 ns. On
# route 15 the late third of the clk_net sinks hung from clk_net_tree_trunk2_7, whose loads read
# 0.73 ns, and the latest of them from two mid inverters whose loads read 0.66 and 0.71 ns. That
# put clk_net's skew at 0.85 ns against 0.6 ns.
#
# Each tree net whose loads read more than 0.65 ns of slew at ss is mended by its driver:
# - a mid inverter is sized up to clkinv_16
# - a driver of the largest size with loads on both sides gets a second driver beside it
#   (split_driver), so that every sink keeps its stage count
# - a driver of the largest size with every load on one side gets a repeater halfway to the
#   farthest load (add_repeater) where a load is over the limit
set tree_slew_limit 0.65                ;# ns at ss
set slew_limit 0.75                     ;# ns, the SDC's max transition
set tree_nets {}
foreach inst [$block getInsts] {
    if {![string match *_tree_* [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        continue
    }
    set worst 0.0
    foreach pin [get_pins -of_objects [sta::find_net [$net getName]] -filter "direction == input"] {
        foreach property {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $pin $property])}]
        }
    }
    if {$worst > $tree_slew_limit} {
        dict set tree_nets [$net getName] [list $net $worst]
    }
}
dict for {name entry} $tree_nets {
    lassign $entry net worst
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    puts [format "eco.tcl: %s: %.3f ns of slew at ss, driven by %s" $name $worst $master]
    if {$master eq "sky130_fd_sc_hd__clkinv_8"} {
        replace_cell [$driver getName] sky130_fd_sc_hd__clkinv_16
        puts "eco.tcl: [$driver getName] sized up to clkinv_16"
    } elseif {![split_driver $net] && $worst > $slew_limit} {
        add_repeater $net sky130_fd_sc_hd__clkbuf_16
    }
}
