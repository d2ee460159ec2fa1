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
