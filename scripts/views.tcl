# LOAD
# One corner a session, since with several corners loaded the fast model takes the slow
# corner's clock-to-output. SDIGW_CORNER names the corner, SDIGW_ODB the database, SDIGW_LIB
# the Liberty to write, SDIGW_SPEF the corner's SPEF if there is one, and SDIGW_LEF the
# abstract if one is wanted from this session.
set corner $::env(SDIGW_CORNER)
if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
    error "unknown corner $corner"
}
set root [file dirname [file dirname [file normalize [info script]]]]
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lib $root/build/flow/views/$sram.lib
set spef ""
if {[info exists ::env(SDIGW_SPEF)]} {
    set spef $::env(SDIGW_SPEF)
}
foreach file [concat [list $::env(SDIGW_ODB) $sram_lib] $spef] {
    if {![file readable $file]} {
        error "$file is missing"
    }
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $::env(SDIGW_ODB)

# PARASITICS
# A corner's own SPEF comes first. Without one, a routed database is extracted with the
# platform's rules, which have a single corner, and an unrouted one is estimated from placement.
proc routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

if {$spef ne ""} {
    read_spef $spef
    set parasitics "read from [file tail $spef]"
} elseif {[routed]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
    set parasitics "extracted from the routed database with the platform's rules (one RC corner)"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, no routing"
}

# CONSTRAINTS
# The SDC's driving cells are dropped while it is read. write_timing_model would count the
# clock port's driving cell into every arc, and the integrating level adds its own driver.
# OpenSTA has no command that removes a driving cell once set.
set ::clock_tree_built 1
set dropped 0
rename ::sta::set_drive_cell_cmd ::sta::set_drive_cell_kept
proc ::sta::set_drive_cell_cmd {args} {
    incr ::dropped
}
try {
    read_sdc $root/constraints/sdigw_func.sdc
} finally {
    rename ::sta::set_drive_cell_cmd {}
    rename ::sta::set_drive_cell_kept ::sta::set_drive_cell_cmd
}
set_propagated_clock [all_clocks]
suppress_message STA 1010

# TIMING MODEL
# The model would include a source latency, so none is left. write_timing_model applies none
# of the SDC's derates either, so the model carries no OCV margin.
set_clock_latency -source 0 [all_clocks]
set library [file rootname [file tail $::env(SDIGW_LIB)]]
file mkdir [file dirname $::env(SDIGW_LIB)]
write_timing_model -library_name $library -cell_name sdigw $::env(SDIGW_LIB).new

# The model's own comment attribute carries the caveats, so they travel with the file.
set model [open $::env(SDIGW_LIB).new]
set text [read $model]
close $model
set note "sdigw at $corner, functional mode, from [file tail $::env(SDIGW_ODB)]. Parasitics $parasitics.\
 SRAM arcs come from its typical view (TT 1.8 V 25 C) at every corner, so figures through an SRAM are\
 estimates. No input has a driving cell, and no OCV derate is applied."
if {![regsub {comment *: "";} $text "comment : \"$note\";" text]} {
    error "no comment attribute in the written model"
}

# SUPPLY PINS
# The model lists the supply ports as plain inputs. They are turned into pg_pins at the
# corner's voltage, as in the kit's own cells, to match the abstract's power and ground pins.
if {![regexp {nom_voltage *: *([0-9.]+);} $text -> voltage]} {
    error "no nom_voltage in the written model"
}
set supplies 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set level [expr {$type eq "POWER" ? $voltage : 0.0}]
    set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pin [format {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $name]
    set supply [format "pg_pin(\"%s\") {\n      pg_type : %s;\n      voltage_name : \"%s\";\n    }" \
        $name $role $name]
    if {![regsub $pin $text $supply text]} {
        error "supply $name is not a plain input pin of the written model"
    }
    regsub {nom_voltage *: *[0-9.]+;\n} $text "&  voltage_map(\"$name\", $level);\n" text
    incr supplies
}
if {$supplies < 2} {
    error "the database has $supplies supply ports"
}

# AREA
# The model gives the cells' total area. A hard macro's area is its footprint, the die.
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set footprint [format %.3f [expr {double([$die dx]) * [$die dy] / $micron / $micron}]]
if {![regsub {(cell \("sdigw"\) \{\s*area :) *[0-9.]+} $text "\\1 $footprint;" text]} {
    error "no cell area in the written model"
}

set model [open $::env(SDIGW_LIB) w]
puts -nonewline $model $text
close $model
file delete $::env(SDIGW_LIB).new
puts "Liberty $::env(SDIGW_LIB): $corner, parasitics $parasitics, driving cells dropped: $dropped"

# ABSTRACT
# Every layer that holds a shape is blocked over the whole die, met1 to met5, so the top
# routes nothing across the block.
if {[info exists ::env(SDIGW_LEF)] && $::env(SDIGW_LEF) ne ""} {
    file mkdir [file dirname $::env(SDIGW_LEF)]
    write_abstract_lef -bloat_occupied_layers $::env(SDIGW_LEF)
    puts "LEF $::env(SDIGW_LEF)"
}
