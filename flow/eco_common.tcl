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
        read_spef -corner $corner $spef
    }
    file delete $copy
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

