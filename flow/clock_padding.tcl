# With the slow and the fast corner in one session, the divided clocks' latency mixes the two.
# The padding is therefore worked out at ss alone in a session of its own, by
# flow/clock_padding_plan.tcl, and the same cells are inserted here in the same order.
set ::env(SDIGW_PADDING_DB) $::env(RESULTS_DIR)/4_1_cts_unpadded.odb
set ::env(SDIGW_PADDING_PLAN) $::env(RESULTS_DIR)/clock_padding.txt
write_db $::env(SDIGW_PADDING_DB)
exec openroad -no_init -no_splash -threads 1 -exit flow/clock_padding_plan.tcl >@ stdout 2>@ stderr

set plan [open $::env(SDIGW_PADDING_PLAN)]
foreach line [split [string trim [read $plan]] \n] {
    lassign $line clock mux cell name
    set inst [[ord::get_db_block] findInst $mux]
    lassign [$inst getLocation] x y
    insert_buffer -net [[[$inst findITerm X] getNet] getName] -buffer_cell $cell -buffer_name $name \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $plan
