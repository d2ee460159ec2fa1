source flow/tie_padding.tcl

# The tree builder moves a clock mux to the middle of its sinks. Each stays at its clock pin,
# where flow/port_cells.tcl put it.
foreach name {u_net_mux u_vid_mux u_vid2_mux u_vid4_mux} {
    [[ord::get_db_block] findInst u_clocking.$name.u_cell] setPlacementStatus FIRM
}
