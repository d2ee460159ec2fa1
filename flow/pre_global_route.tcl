source flow/tie_padding.tcl

# LAYER ADJUSTMENTS
# met1 carries the rails and most pin access, so global routing leaves it more room than the
# stock 0.2. met3 and met4 take the long buses across the macro array.
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
