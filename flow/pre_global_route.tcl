source flow/tie_padding.tcl

# LAYER ADJUSTMENTS
# Nets that cross a macro row pass only through the 60 um channels, since the macros block met1
# to met4, so global routing gets the full capacity of met2 to met4. met1 keeps the stock share
# for pin access.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.00
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.00

# CLOCK NET RULES
# The tree's double-spaced rules take tracks from the channels across the macro rows, and global
# routing drops them one net per 30 rounds once it is congested. They are dropped here.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "pre_global_route.tcl: non-default rules taken off $ruled nets"
