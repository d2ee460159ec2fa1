proc report_repair {stage} {
    foreach corner $::env(CORNERS) {
        foreach check {max_slew max_capacitance max_fanout} {
            set report $::env(REPORTS_DIR)/grt_${stage}_${corner}_$check.rpt
            report_check_types -$check -violators -corner $corner > $report
            set file [open $report]
            set misses [regexp -all {VIOLATED} [read $file]]
            close $file
            puts "post_global_route.tcl: $stage, $corner: $misses $check misses"
        }
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}

# REPAIR ON GLOBAL ROUTES
# Both corners stay loaded as in the tree stage. The margins cover the difference between the
# global routes' parasitics and the extracted ones, since the router's detours on met1 add load.
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source flow/tie_padding.tcl
report_repair before

repair_design -slew_margin $::env(SDIGW_GRT_SLEW_MARGIN) -cap_margin $::env(SDIGW_GRT_CAP_MARGIN) \
    -match_cell_footprint -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# The incremental round above routes without -resistance_aware and, after the buffers of
# repair_design, leaves overflow at the south row's pin edge, which stops detailed routing at
# DRT-0352. The whole design is routed again from the start before timing is repaired, so that
# the timing repair sees the guides that detailed routing will follow.
global_route -resistance_aware -congestion_iterations 60 -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_rerouted.rpt
estimate_parasitics -global_routing
report_repair rerouted

# The setup margin covers the loss from the global routes to the detailed route: on route 4 the
# worst setup slack went from -0.102 ns after this repair to -0.522 ns on the routed extraction,
# both with the platform's RC. The incremental round then routes the repaired nets again. On the
# resistance-aware guides of the route 11 probe the repair ended at +0.149 ns and the estimate
# after its round read -0.345 ns, so the repair runs a second time on the new guides.
foreach round {1 2} {
    repair_timing_helper -setup_margin $::env(SDIGW_GRT_SETUP_MARGIN)
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing$round.rpt
    estimate_parasitics -global_routing
    report_repair timing$round
}

# ANTENNAS
# A margin of 30% on the antenna ratio, so that detailed routing, whose wires differ from the
# guides, leaves no violation behind.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
