# LAYER ADJUSTMENTS
# The platform's 0.2 on every signal layer. No net crosses a macro row, so no passage needs the
# full capacity that the three-row floorplan took.
set_global_routing_layer_adjustment met1-met4 0.20

# CLOCK LAYERS
# Clock nets are kept on met3 and met4, the layers that the trees and the padding are estimated
# on. Left free, long tree nets took met1 and met2, whose resistance at ss under the sign-off's
# rules is about seven times that of met3, and the latest clk_net sink came 0.42 ns later than
# its estimate (runs/route-6.rst).
set_routing_layers -signal met1-met4 -clock met3-met4

# CLOCK NET RULES
# Global routing drops the tree's double-spaced rules one net per 30 rounds once it is congested,
# as it did in the three-row floorplan, so they are dropped here.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "pre_global_route.tcl: non-default rules taken off $ruled nets"
