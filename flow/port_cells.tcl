set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The cells between a port and its registers: the buffers and inverters that it passes through,
# and the registers that it reaches, loads of an input or the driver of an output.
proc port_cells {bterm} {
    set found {}
    set nets [list [$bterm getNet]]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[$inst findITerm CLK] ne "NULL"} {
                    lappend found $inst
                } elseif {[regexp {__(clk)?(buf|bufbuf|inv)_} [[$inst getMaster] getName]]} {
                    lappend found $inst
                    if {!$input} {
                        lappend next [[$inst findITerm A] getNet]
                    } elseif {[$inst findITerm X] ne "NULL"} {
                        lappend next [[$inst findITerm X] getNet]
                    } else {
                        lappend next [[$inst findITerm Y] getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# PORT CELLS
# Global placement leaves the capture and output registers where their logic pulls them, up to
# 1.6 mm from their pins. Each port's registers and buffers are put 10 um inside the core edge,
# level with the pin, and legalization spreads them from there.
set inset [expr {round(10.0 * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(rx_|sdi|ref_|st_)} [$bterm getName]]} {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    foreach inst [lsort -unique [port_cells $bterm]] {
        set master [$inst getMaster]
        set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
        if {[$pin xMin] <= [$core xMin]} {
            set x [expr {[$core xMin] + $inset}]
        } elseif {[$pin xMax] >= [$core xMax]} {
            set x [expr {[$core xMax] - $inset - [$master getWidth]}]
        } elseif {[$pin yMin] <= [$core yMin]} {
            set y [expr {[$core yMin] + $inset}]
        } else {
            set y [expr {[$core yMax] - $inset - [$master getHeight]}]
        }
        $inst setLocation $x $y
        incr moved
    }
}
puts "port_cells.tcl: $moved registers and buffers moved to their pins"

# CLOCK ROOTS
# Each scan clock mux, and on clk_vid the port buffer, the divider and its clock buffers, sit at
# their clock pin. The port then drives a short wire, and the tree starts at the pin's edge.
proc move_beside {inst bterm inset} {
    set block [$inst getBlock]
    set core [$block getCoreArea]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set master [$inst getMaster]
    set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
    if {[$pin xMin] <= [$core xMin]} {
        set x [expr {[$core xMin] + $inset}]
    } else {
        set x [expr {[$core xMax] - $inset - [$master getWidth]}]
    }
    $inst setLocation $x $y
}

set roots {
    clk_net {u_clocking.u_net_mux.u_cell}
    clk_vid {u_clocking.u_vid_port_buffer.u_cell u_clocking.u_vid_mux.u_cell
             u_clocking.u_vid2_buffer.u_cell u_clocking.u_vid2_mux.u_cell
             u_clocking.u_vid4_buffer.u_cell u_clocking.u_vid4_mux.u_cell}
}
set clock_cells 0
foreach {port names} $roots {
    set bterm [$block findBTerm $port]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "port_cells.tcl: no instance $name"
        }
        move_beside $inst $bterm $inset
        incr clock_cells
    }
}

# The divider flops with the logic ahead of their D pins, and any buffer that repair put between
# a flop and its clock buffer.
set divider {}
foreach inst [$block getInsts] {
    if {[string match {u_clocking.div[24]*} [$inst getName]]} {
        lappend divider $inst
    }
}
set nets [lmap flop $divider {[$flop findITerm D] getNet}]
for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [$inst findITerm CLK] eq "NULL"} {
                lappend divider $inst
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
    }
    set nets $next
}
foreach flop [lsearch -all -inline -glob [lmap inst $divider {$inst getName}] u_clocking.div*] {
    foreach iterm [[[[$block findInst $flop] findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {__(clk)?buf_} [[$load getMaster] getName]]} {
            lappend divider $load
        }
    }
}
foreach inst [lsort -unique $divider] {
    move_beside $inst [$block findBTerm clk_vid] $inset
    incr clock_cells
}
puts "port_cells.tcl: $clock_cells clock root cells moved to their pins"
