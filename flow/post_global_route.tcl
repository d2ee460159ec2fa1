# A margin of 30% on the antenna ratio, so that detailed routing, whose wires differ from the
# guides, leaves no violation behind.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
