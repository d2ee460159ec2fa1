source flow/tie_padding.tcl

# LAYER ADJUSTMENTS
# The buses that cross the middle macro row have only met4 over the macros and met2 and met4 in
# the channels, so global routing gets the full capacity of met2 to met4. met1 keeps the stock
# share for pin access.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.00
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.00
