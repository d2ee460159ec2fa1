set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TREE LEVELS
# Each tree is built bottom-up, one level at a time, over all sinks of its mux. A level splits
# its loads in halves along the longer side until every group fits its driver's load. Leaves
# are clock buffers kept light for the clock-pin slew at tt. The levels above them are
# inverters, which have one stage and so a shorter delay at ss than a clock buffer at the same
# load. The loads are estimates with the clock wire capacitance of met3 (0.215 fF/um; the fit of
# flow/layer_rc.tcl gives 0.219 at ss).
set ::tree_levels {
    leaf  sky130_fd_sc_hd__clkbuf_16 X 32 0.10
    mid   sky130_fd_sc_hd__clkinv_8  Y 24 0.28
    trunk sky130_fd_sc_hd__clkinv_16 Y 16 0.60
}
set ::root_load 0.65                    ;# pF, a root inverter at the mux
set ::root_buffer_load 0.45             ;# pF, a root clock buffer at the mux
set ::wire_capacitance 0.000215         ;# pF/um, met3
set ::sink_capacitance 0.0022           ;# pF, a scan flop's clock pin
set ::macro_capacitance 0.0069          ;# pF, an SRAM clock pin
set ::leaf_reach 200.0                  ;# um, from an SRAM clock pin to a leaf of its clock
set ::pin_buffer sky130_fd_sc_hd__clkbuf_8
set ::input_capacitance {
    sky130_fd_sc_hd__clkbuf_16 0.0075 sky130_fd_sc_hd__clkinv_8 0.0204 sky130_fd_sc_hd__clkinv_16 0.0383
}

# Loads of a group: pins and an estimate of their Steiner tree.
proc group_load {items} {
    set pins 0.0
    foreach item $items {
        set pins [expr {$pins + [lindex $item 3]}]
    }
    lassign [group_extent $items] west south east north
    set width [expr {$east - $west}]
    set height [expr {$north - $south}]
    set wire [expr {max($width + $height, 0.75 * sqrt([llength $items] * $width * $height))}]
    return [expr {$pins + $wire * $::wire_capacitance}]
}

proc group_extent {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# An item is {x y iterm capacitance}, in um and pF.
proc split_group {items count load} {
    if {[llength $items] == 1 || ([llength $items] <= $count && [group_load $items] <= $load)} {
        return [list $items]
    }
    lassign [group_extent $items] west south east north
    set axis [expr {$east - $west >= $north - $south ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $count $load] \
        [split_group [lrange $sorted $half end] $count $load]]
}

# A driver may not stand on a macro, so one that would is moved to the nearest macro edge.
proc off_macros {x y} {
    foreach box $::macro_boxes {
        lassign $box west south east north
        if {$x > $west && $x < $east && $y > $south && $y < $north} {
            set moves [list [list [expr {$x - $west}] $west $y] [list [expr {$east - $x}] $east $y] \
                [list [expr {$y - $south}] $x $south] [list [expr {$north - $y}] $x $north]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

proc add_driver {master_name name input output x y input_net loads} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    lassign [off_macros $x $y] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm $output] connect $net
    [$inst findITerm $input] connect $input_net
    return $inst
}

proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Builds the tree under one mux output and returns its number of drivers.
proc build_tree {root_name prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [$block findNet $root_name]
    set items {}
    set macro_pins {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins $iterm
            $iterm disconnect
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend items [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm $::sink_capacitance]
    }
    set sinks [llength $items]
    set leaves {}

    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set mux [$iterm getInst]
        }
    }
    lassign [$mux getLocation] x y
    set mux_item [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] {} 0.0]

    # Leaves and mids once, then trunk levels, until the root driver at the mux can drive what
    # is left: an inverter after an odd number of inversions, else a clock buffer, which is
    # slower and takes a lighter load.
    set inversions 0
    set drivers 0
    set level 0
    while {1} {
        lassign [lrange $::tree_levels [expr {min(2, $level) * 5}] end] kind master output count load
        set groups [split_group $items $count $load]

        # Trunk drivers too far apart for one driver's load are paired instead.
        if {[llength $groups] == [llength $items]} {
            set groups [split_group $items 2 1e9]
        }
        set next {}
        set index 0
        foreach group $groups {
            lassign [centroid $group] x y
            set inst [add_driver $master ${prefix}_${kind}${level}_$index A $output $x $y $root \
                [lmap item $group {lindex $item 2}]]
            lappend next [list $x $y [$inst findITerm A] [dict get $::input_capacitance $master]]
            if {$level == 0} {
                lappend leaves [list $x $y $inst]
            }
            incr index
        }
        incr drivers [llength $groups]
        if {$output eq "Y"} {
            incr inversions
        }
        puts [format "clock_trunks: %-14s level %d (%s) %4d drivers" $root_name $level $kind [llength $groups]]
        set items $next
        incr level
        set left [group_load [concat $items [list $mux_item]]]
        if {$inversions % 2 && ([llength $items] == 1 || $left <= $::root_load)} {
            set root_master sky130_fd_sc_hd__clkinv_16
            set root_output Y
            break
        }
        if {$inversions % 2 == 0 && ([llength $items] == 1 || $left <= $::root_buffer_load)} {
            set root_master sky130_fd_sc_hd__clkbuf_16
            set root_output X
            break
        }
    }

    # The mux stands at its pin and drives only the root driver beside it.
    lassign $mux_item x y
    add_driver $root_master ${prefix}_root A $root_output $x $y $root [lmap item $items {lindex $item 2}]
    incr drivers
    puts "clock_trunks: $root_name $sinks sinks, $level levels, $drivers drivers"

    # SRAM CLOCK PINS
    # Every SRAM clock pin gets a clock buffer of its own at the pin, so that its slew does not
    # depend on a leaf's wire out to the macro edge. A pin buffer within reach of a leaf
    # is fed by that leaf's mid, so it sees the arrival of the registers beside it. The others
    # lie along a read strip with no register of their clock nearby. They are grouped by strip,
    # and each group gets a clock buffer at the end of the macro rows nearest the mux, fed by a
    # second root buffer beside the mux. The padding then brings these pins in line with the
    # registers.
    set remote {}
    set index 0
    foreach iterm $macro_pins {
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set nearest {}
        set best $::leaf_reach
        foreach leaf $leaves {
            set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest [lindex $leaf 2]
            }
        }
        if {$nearest ne ""} {
            add_driver $::pin_buffer ${prefix}_pin$index A X $x $y [[$nearest findITerm A] getNet] [list $iterm]
            incr drivers
        } else {
            dict lappend remote [expr {round($y)}] [list $x $y $iterm]
        }
        incr index
    }
    if {[dict size $remote]} {
        lassign $mux_item mux_x mux_y
        set branch [add_driver sky130_fd_sc_hd__clkbuf_16 ${prefix}_macro_root A X $mux_x $mux_y $root {}]
        set branch_net [[$branch findITerm X] getNet]
        set rows_west [tcl::mathfunc::min {*}[lmap box $::macro_boxes {lindex $box 0}]]
        set rows_east [tcl::mathfunc::max {*}[lmap box $::macro_boxes {lindex $box 2}]]
        set end_x [expr {abs($mux_x - $rows_east) < abs($mux_x - $rows_west) ? $rows_east : $rows_west}]
        set strip 0
        dict for {row pins} $remote {
            set buffer [add_driver sky130_fd_sc_hd__clkbuf_16 ${prefix}_strip$strip A X $end_x $row $branch_net {}]
            foreach pin $pins {
                lassign $pin x y iterm
                add_driver $::pin_buffer ${prefix}_pin$index A X $x $y [[$buffer findITerm X] getNet] \
                    [list $iterm]
                incr index
            }
            incr drivers [expr {[llength $pins] + 1}]
            incr strip
        }
        incr drivers
        puts "clock_trunks: $root_name [llength $macro_pins] SRAM clock pins, $strip strips"
    }
    return $drivers
}

# MACRO OUTLINES
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {$value / double($dbu)}}]
    }
}

# TREES
foreach {root prefix} {
    clk_net_root  clk_net_tree
    clk_vid_root  clk_vid_tree
    clk_vid2_root clk_vid2_tree
    clk_vid4_root clk_vid4_tree
} {
    build_tree $root $prefix
}
global_connect
