# The first ECO round's own edits, sourced by flow/eco.tcl ahead of its repair: the scan clock
# port's buffers, the clk_vid padding, buffers at SRAM outputs over their capacitance limit and
# repeaters on clock strip nets. Each reads the reports of the extraction before the repair.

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

# CLOCK STRIPS
# A strip buffer of flow/clock_trunks.tcl stands at the end of its macro row and drives the SRAM
# pin buffers along the row. repair_design leaves clock nets alone, and on route 5's global
# routes the farthest pin buffer of clk_net_tree_strip0, about 2 mm away, read 1.53 ns of slew at
# ss against 0.75 ns. Each strip net with a pin over the limit at ss gets one clock buffer about
# halfway to its farthest load, which then drives the loads beyond it.
set file [open $::env(REPORTS_DIR)/eco_before_slow_max_slew.rpt]
set report [read $file]
close $file
set dbu [$block getDbUnitsPerMicron]
set strips {}
foreach {line pin} [regexp -all -inline -line {^(clk_\w+_tree_pin\d+/A)\s.*VIOLATED} $report] {
    set net [[$block findITerm $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match *_tree_strip* [[$driver getInst] getName]]} {
        dict set strips [$net getName] $net
    }
}
dict for {name net} $strips {
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
        }
    }
    set loads [lsort -real -index 0 $loads]
    lassign [lindex $loads end] reach far_x far_y
    # The loads beyond half the reach move to the repeater, antenna diodes among them, so that no
    # diode keeps the driver's wire long. The repeater goes halfway to the farthest load, moved to
    # the nearest macro edge where that point lies on a macro, as flow/clock_trunks.tcl does.
    set far 0
    foreach load $loads {
        if {[lindex $load 0] > $reach / 2.0} {
            incr far
        }
    }
    set x [expr {($driver_x + $far_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $far_y) / 2.0 / $dbu}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                expr {$value / double($dbu)}}] west south east north
            if {$x > $west && $x < $east && $y > $south && $y < $north} {
                set moves [list [list [expr {$x - $west}] [expr {$west - 5}] $y] \
                    [list [expr {$east - $x}] [expr {$east + 1}] $y] \
                    [list [expr {$y - $south}] $x [expr {$south - 5}]] \
                    [list [expr {$north - $y}] $x [expr {$north + 1}]]]
                lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
            }
        }
    }
    set location [list $x $y]
    set repeater_name [string map {_net {}} $name]_repeater
    # insert_buffer -load_pins legalizes its buffer at once, and crashed in this session (SIGFPE in
    # dpl::Opendp::pointOffMacro). The repeater is built in the database, as flow/clock_trunks.tcl
    # builds the trees, and legalized with the repair's cells.
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] \
        $repeater_name]
    $repeater setLocation {*}[lmap value $location {ord::microns_to_dbu $value}]
    $repeater setPlacementStatus PLACED
    set repeater_net [odb::dbNet_create $block ${repeater_name}_net]
    $repeater_net setSigType CLOCK
    foreach load $loads {
        if {[lindex $load 0] > $reach / 2.0} {
            [lindex $load 3] disconnect
            [lindex $load 3] connect $repeater_net
        }
    }
    [$repeater findITerm X] connect $repeater_net
    [$repeater findITerm A] connect $net
    puts [format "eco.tcl: %s: repeater at %s for %d of %d loads, farthest %.0f um" $name $location \
        $far [llength $loads] [ord::dbu_to_microns $reach]]
}
