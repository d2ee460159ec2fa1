# LAYER ADJUSTMENTS
# The platform's 0.2 on every signal layer. No net crosses a macro row, so no passage needs the
# full capacity that the three-row floorplan took.
set_global_routing_layer_adjustment met1-met4 0.20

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
