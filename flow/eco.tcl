# The ECO starts from the detailed route before fill, so that repair and legalization find the
# free sites, and writes 5_route.odb and 5_route.sdc for the final stage.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The incremental global route must see the layer capacities of the first, or the routes that it
# reads from the database overflow and it searches for a way round them.
source flow/pre_global_route.tcl

# Extraction reorders the wires of every net in the database, and detailed routing then reads
# some of the reordered wires of nets it never touched as diagonal (DRT-1010) and stops. Each
# extraction therefore runs in a session of its own, on a copy of the database written here.
proc extract {name} {
    set spef $::env(RESULTS_DIR)/$name.spef
    set copy $::env(RESULTS_DIR)/$name.odb
    write_db $copy
    exec env SDIGW_EXTRACT_DB=$copy SDIGW_EXTRACT_SPEF=$spef \
        openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/eco_extract.tcl >@ stdout 2>@ stderr
    file delete $copy
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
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

# PARASITICS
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

# GLOBAL ROUTE
# On a routed database global_route routes only the nets without wires, and counts the wires of the
# others as used capacity, which sets up the router for the incremental route below. That route
# took 30 minutes on the route 2 database for about 6,000 changed nets, and ended with congestion.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_start.rpt \
    -congestion_iterations 60 -allow_congestion
global_route -start_incremental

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
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTE
# The round limit bounds the run time where the route it starts from is not clean.
set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty SDIGW_ECO_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(SDIGW_ECO_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments

# ANTENNAS
# Rerouted long nets can break the ratio again. As in the detailed route stage, the diodes and
# their route follow only on a clean route.
for {set round 0} {$round < 3 && [detailed_route_num_drvs] == 0 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULT
extract 5_4_eco_after
report_eco after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
