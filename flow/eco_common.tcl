source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SDIGW_ECO_DB)
source flow/set_layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Extraction reorders the wires of every net in the database, and detailed routing then reads
# some of the reordered wires of nets it never touched as diagonal (DRT-1010) and stops. Each
# extraction therefore runs in a session of its own, on a copy of the database written here.
proc extract {name} {
    set copy $::env(RESULTS_DIR)/$name.odb
    write_db $copy
    foreach corner $::env(CORNERS) {
        set spef $::env(RESULTS_DIR)/${name}_$corner.spef
        exec env SDIGW_EXTRACT_DB=$copy SDIGW_EXTRACT_SPEF=$spef \
            SDIGW_EXTRACT_RULES=$::env(SDIGW_ECO_RCX_[string toupper $corner]) \
            openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/eco_extract.tcl >@ stdout 2>@ stderr
    }
    file delete $copy
    read_extraction $name
}

# Reads the extraction written by extract again, for every corner.
proc read_extraction {name} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
    }
}

proc report_eco {stage} {
    foreach corner $::env(CORNERS) {
        foreach check {max_slew max_capacitance max_fanout} {
            set report $::env(REPORTS_DIR)/eco_${stage}_${corner}_$check.rpt
            report_check_types -$check -violators -corner $corner > $report
            set file [open $report]
            set misses [regexp -all {VIOLATED} [read $file]]
            close $file
            puts "eco.tcl: $stage, $corner: $misses $check misses"
        }
        foreach side {max min} {
            set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
            puts [format "eco.tcl: %s, %s: worst %s slack %.3f ns at %s" $stage $corner $side \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
    puts "eco.tcl: $stage: [sta::endpoint_violation_count max] setup and\
        [sta::endpoint_violation_count min] hold endpoints below zero"
    report_tns -digits 3
}

# REPEATERS
# Puts one buffer of the master given about halfway from the net's driver to its farthest load,
# and moves to it every load beyond half the reach that lies nearer to the buffer than to the
# driver, antenna diodes among them, so that no diode keeps the driver's wire long. On route 15 a
# load on the driver's far side went to the buffer 1,553 um away, 121 um farther than the driver,
# and read 0.877 ns of slew at ss. A point on a macro moves to the nearest macro edge, as in
# flow/clock_trunks.tcl. insert_buffer legalizes the buffer at once, and without a placement grid
# it crashed there (SIGFPE in dpl::Opendp::pointOffMacro); flow/eco.tcl sets the grid up first.
# A buffer built in the database instead left the estimates inconsistent (EST-0104 in
# repair_design).
proc add_repeater {net master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set name [$net getName]
    set sta_net [sta::find_net $name]
    if {$sta_net in {"" NULL} || [sta::sta_to_db_net $sta_net] ne $net} {
        error "eco: net $name not found in the timer"
    }
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set loads {}
    foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
    }
    set loads [lsort -real -index 0 $loads]
    lassign [lindex $loads end] reach far_x far_y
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
    set far {}
    foreach load $loads {
        lassign $load distance load_x load_y pin
        set to_repeater [expr {abs($load_x / double($dbu) - $x) + abs($load_y / double($dbu) - $y)}]
        if {$distance > $reach / 2.0 && $to_repeater * $dbu < $distance} {
            lappend far $pin
        }
    }
    if {![llength $far]} {
        puts "eco.tcl: $name: no load nearer to a repeater than to its driver, left as it is"
        return
    }
    set repeater [sta::sta_to_db_inst [insert_buffer -net $sta_net -load_pins $far -buffer_cell $master \
        -buffer_name [string map {_net {}} $name]_repeater -location [list $x $y]]]
    [[$repeater findITerm X] getNet] setSigType [$net getSigType]
    lassign [$repeater getLocation] at_x at_y
    puts [format "eco.tcl: %s: %s at %.2f %.2f for %d of %d loads, farthest %.0f um" $name [$repeater getName] \
        [expr {$at_x / double($dbu)}] [expr {$at_y / double($dbu)}] [llength $far] [llength $loads] \
        [expr {$reach / double($dbu)}]]
}

# SPLIT DRIVERS
# Puts a second cell of the driver's master beside it, fed from the driver's input net, and moves
# to it the loads on one side of the driver along the longer side of the loads' box, the side of
# the farthest load, antenna diodes among them. Both halves keep the driver's stage count and polarity, so their
# arrivals stay in line, where a repeater in series would add a stage to the loads that it takes.
# A net whose loads all lie on one side of its driver is left, and the proc returns 0.
proc split_driver {net} {
    set block [ord::get_db_block]
    set name [$net getName]
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    lassign [$driver getLocation] driver_x driver_y
    set loads {}
    foreach pin [get_pins -of_objects [sta::find_net $name] -filter "direction == input"] {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set split [expr {$axis == 0 ? $driver_x : $driver_y}]
    set far_side [expr {[lindex [lsort -real -index 2 $loads] end $axis] >= $split}]
    set moved {}
    set kept 0
    foreach load $loads {
        if {([lindex $load $axis] >= $split) == $far_side} {
            lappend moved [lindex $load 3]
        } else {
            incr kept
        }
    }
    if {!$kept} {
        return 0
    }

    set clone_name [$driver getName]_split
    make_instance $clone_name [[$driver getMaster] getName]
    set clone_net [odb::dbNet_create $block ${clone_name}_net]
    $clone_net setSigType CLOCK
    connect_pin [[$input getNet] getName] $clone_name/A
    set output [[[$net getFirstOutput] getMTerm] getName]
    connect_pin ${clone_name}_net $clone_name/$output
    foreach iterm $moved {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        disconnect_pin $name $pin
        connect_pin ${clone_name}_net $pin
    }
    set clone [$block findInst $clone_name]
    $clone setLocation $driver_x $driver_y
    $clone setPlacementStatus PLACED
    if {[llength [$clone_net getITerms]] != [llength $moved] + 1} {
        error "eco.tcl: $clone_name: [llength [$clone_net getITerms]] pins on [$clone_net getName]"
    }
    puts [format "eco.tcl: %s: %s drives %s, %d of %d loads" $name $clone_name [$clone_net getName] \
        [llength $moved] [llength $loads]]
    return 1
}
