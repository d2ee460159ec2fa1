source flow/scan_replace.tcl

# HIGH-FANOUT NETS
# The scan enable reaches every scan flop and each synchronized reset most of a domain. The
# resizer estimates such a net again whenever it touches one of its loads, which kept global
# placement busy for over 40 minutes. Ports are buffered and those nets are split into trees
# here, before placement, and the placer keeps the trees (GPL_TIMING_DRIVEN = 0).
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -pre_placement
