# The ECO starts from the detailed route before fill, so that repair and legalization find the
# free sites. This session repairs and legalizes, takes the wires off every net that it changed,
# and writes 5_4_eco.odb. flow/eco_route.tcl routes that database in a session of its own.
#
# SDIGW_ECO_ROUND 2 repairs once more on the extraction of the first round's route: it reads
# 5_route.odb, takes the fillers off, and repairs slew, capacitance and hold alone, without the
# first round's edits and without setup repair on estimates (which cost 0.39 ns on route 4, ECO e).
set eco_round [expr {[info exists ::env(SDIGW_ECO_ROUND)] ? $::env(SDIGW_ECO_ROUND) : 1}]
set ::env(SDIGW_ECO_DB) [expr {$eco_round == 1 ? "5_2_route.odb" : "5_route.odb"}]
source flow/eco_common.tcl
if {$eco_round != 1} {
    remove_fillers
}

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

repair_design -slew_margin $::env(SDIGW_ECO_SLEW_MARGIN) -cap_margin $::env(SDIGW_ECO_CAP_MARGIN) \
    -match_cell_footprint -verbose
if {$eco_round == 1} {
    repair_timing_helper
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
