# SETUP
# SDIGW_VIEWS names the folder that make views fills, and SDIGW_CHECK the part to load:
# abstract (the LEF and the three Liberty models beside the kit's), or func or shift (the
# netlist linked against the kit's views, with that mode's SDC, and in func the three SPEFs).
# Every warning and error printed while a view loads is a failure.
set views $::env(SDIGW_VIEWS)
set part $::env(SDIGW_CHECK)
if {$part ni {abstract func shift}} {
    error "unknown part $part"
}
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set problems {}

proc load {what script} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $script} message]
    set text [utl::teeStringEnd]
    set found 0
    foreach line [split $text "\n"] {
        if {[regexp {^\[(WARNING|ERROR|CRITICAL)} $line] || [regexp {^(Warning|Error)} $line]} {
            lappend ::problems "$what: $line"
            incr found
        }
    }
    if {$failed} {
        lappend ::problems "$what: $message"
        incr found
    }
    puts "CHECK $what: [expr {$found ? "$found problems" : "loaded"}]"
}

# KIT VIEWS
load "kit LEF" {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
}
define_corners {*}$corners
foreach corner $corners {
    load "kit Liberty $corner" [list read_liberty -corner $corner $kit_lib/sky130_fd_sc_hd__$corner.lib]
}

if {$part eq "abstract"} {
    # ABSTRACT AND MODELS
    load "sdigw.lef" [list read_lef $views/sdigw.lef]
    foreach corner $corners {
        load "sdigw_$corner.lib" [list read_liberty -corner $corner $views/sdigw_$corner.lib]
    }

    # Signal pins of the abstract against each model
    set master [[ord::get_db] findMaster sdigw]
    if {$master eq "NULL"} {
        lappend problems "sdigw.lef: no macro sdigw"
    } else {
        set abstract {}
        set power {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend power [$mterm getName]
            } else {
                lappend abstract "[$mterm getName] [string tolower [$mterm getIoType]]"
            }
        }
        set abstract [lsort $abstract]
        puts "CHECK sdigw.lef: [llength $abstract] signal pins, supply pins [join [lsort $power] { }]"
        foreach corner $corners {
            set cell [get_lib_cells -quiet sdigw_$corner/sdigw]
            if {$cell eq ""} {
                lappend problems "sdigw_$corner.lib: no cell sdigw"
                continue
            }
            set model [lsort [lmap pin [get_lib_pins sdigw_$corner/sdigw/*] {
                if {[$pin is_bus]} continue
                string cat [get_name $pin] " " [get_property $pin direction]
            }]]
            if {$model ne $abstract} {
                set missing [llength [lmap pin $abstract { if {$pin in $model} continue; set pin }]]
                set extra [llength [lmap pin $model { if {$pin in $abstract} continue; set pin }]]
                lappend problems "sdigw_$corner.lib: $missing pins of the abstract missing or of another\
                    direction, $extra pins not in the abstract"
            }
        }

        # A top level with one instance links the abstract and the models together. Bus bits
        # are gathered into buses, as the models declare them.
        set buses {}
        foreach pin $abstract {
            lassign $pin name direction
            if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
                dict lappend buses $base $index
                dict set directions $base $direction
            } else {
                dict set buses $name {}
                dict set directions $name $direction
            }
        }
        set wrapper [file join $views check_views_top.v]
        set file [open $wrapper w]
        puts $file "module sdigw_top ([join [dict keys $buses] {, }]);"
        dict for {name indices} $buses {
            set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
            puts $file "  [dict get $directions $name] $range$name;"
        }
        puts $file "  sdigw u_sdigw ([join [lmap name [dict keys $buses] { string cat . $name ( $name ) }] {, }]);"
        puts $file "endmodule"
        close $file
        load "abstract linked in a top level" [list read_verilog $wrapper]
        load "abstract linked in a top level" {link_design sdigw_top}
        file delete $wrapper
        set arcs 0
        foreach pin [get_pins u_sdigw/*] {
            incr arcs [llength [get_timing_edges -from $pin]]
        }
        puts "CHECK timing arcs through the model: $arcs"
        if {$arcs == 0} {
            lappend problems "sdigw model: no timing arc"
        }
    }
} else {
    # NETLIST, PARASITICS AND CONSTRAINTS
    load "SRAM LEF" [list read_lef $root/build/flow/views/$sram.lef]
    # The SRAM has one typical view, read for every corner, and the timer's warning that its
    # library already exists is left out.
    suppress_message STA 1140
    foreach corner $corners {
        load "SRAM Liberty $corner" [list read_liberty -corner $corner $root/build/flow/views/$sram.lib]
    }
    load "sdigw.v" [list read_verilog $views/sdigw.v]
    load "sdigw.v linked" {link_design sdigw}
    if {$part eq "func"} {
        foreach corner $corners {
            load "sdigw_$corner.spef" [list read_spef -corner $corner $views/sdigw_$corner.spef]
        }
    }
    load "sdigw_$part.sdc" [list read_sdc $views/sdigw_$part.sdc]
    puts "CHECK clocks of sdigw_$part.sdc: [lsort [lmap clock [all_clocks] { get_name $clock }]]"
}

# VERDICT
foreach line $problems {
    puts "FAIL $line"
}
if {[llength $problems]} {
    puts "FAIL"
    exit 1
}
puts "PASS"
