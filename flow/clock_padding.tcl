# With the slow and the fast corner in one session, the divided clocks' latency mixes the two.
# The padding is therefore worked out at ss alone in a session of its own, by
# flow/clock_padding_plan.tcl, and the same cells are inserted here in the same order.
set ::env(SDIGW_PADDING_DB) $::env(RESULTS_DIR)/4_1_cts_unpadded.odb
set ::env(SDIGW_PADDING_PLAN) $::env(RESULTS_DIR)/clock_padding.txt
write_db $::env(SDIGW_PADDING_DB)
exec openroad -no_init -no_splash -threads 1 -exit flow/clock_padding_plan.tcl >@ stdout 2>@ stderr

set plan [open $::env(SDIGW_PADDING_PLAN)]
foreach line [split [string trim [read $plan]] \n] {
    lassign $line side pin cell name
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    set net [[[$inst findITerm [file tail $pin]] getNet] getName]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {$side eq "after"} {
        insert_buffer -net $net -buffer_cell $cell -buffer_name $name -location $location
    } else {
        insert_buffer -net $net -load_pins [list $pin] -buffer_cell $cell -buffer_name $name \
            -location $location
    }
}
close $plan
