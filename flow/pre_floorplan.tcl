# The floorplan's repair_timing runs before the ports are buffered and the high-fanout nets are
# split (flow/post_floorplan.tcl), so the synchronized resets still drive most of their domains
# unbuffered at ss. It then worked on wire-load models through 9,382 violating endpoints at about
# ten rounds a minute (synthesis 2 record), which sizing cannot fix. The margin below ends it at
# once. It is set in this stage's session alone; placement, the tree and global routing repair
# with the stock margin.
set ::env(SETUP_SLACK_MARGIN) -1000
