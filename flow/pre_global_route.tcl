source flow/tie_padding.tcl

# LAYER ADJUSTMENTS
# The buses that cross the middle macro row have only met4 over the macros and met2 and met4 in
# the channels, so global routing gets the full capacity of met2 to met4. met1 keeps the stock
# share for pin access.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.00
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.00

# CLOCK NET RULES
# The tree's double-spaced rules take tracks from the crossings over the middle macro row, and
# global routing drops them one net per 30 rounds once it is congested. They are dropped here.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "pre_global_route.tcl: non-default rules taken off $ruled nets"
