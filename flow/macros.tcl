set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# SRAMS
set sram_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        lappend sram_names [$inst getName]
    }
}
set sram_names [lsort -dictionary $sram_names]
if {[llength $sram_names] != 10} {
    error "macros.tcl: expected 10 SRAMs, found [llength $sram_names]"
}
set master [[$block findInst [lindex $sram_names 0]] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# COLUMNS
# Four columns 60 um apart, aligned to the east and leaving 150 um for the framers and link
# muxes. The north and south rows leave the west column to the ingress logic.
set channel 60.0
set east_region 150.0
set site 0.46
set columns {}
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$core_east - $east_region - (4 - $column) * $width - (3 - $column) * $channel}]
    lappend columns [expr {$core_west + round(($x - $core_west) / $site) * $site}]
}

# ROWS
# Strips of 150 um (top, read), 280 um (write), 260 um (read) and 150 um (bottom, write),
# scaled to fill the core's height. Each top edge lies 0.8 um above a multiple of the
# 6.9 um routing cell, where SRAM pins routed without overflow.
set free [expr {$core_north - $core_south - 3 * $height}]
set scale [expr {$free / 840.0}]
set tops {}
set top [expr {$core_north - 150.0 * $scale}]
foreach strip {280.0 260.0 0.0} {
    lappend tops [expr {round(($top - 0.8) / 6.9) * 6.9 + 0.8}]
    set top [expr {$top - $height - $strip * $scale}]
}
lassign $tops north_top middle_top south_top
puts "macros.tcl: strips [format %.1f [expr {$core_north - $north_top}]],\
    [format %.1f [expr {$north_top - $height - $middle_top}]],\
    [format %.1f [expr {$middle_top - $height - $south_top}]],\
    [format %.1f [expr {$south_top - $height - $core_south}]] um from north to south"

# Rows shorter than a tap's reach get no tap, so a macro that would leave one against the
# core's edge is pushed flush with it.
if {$core_north - $north_top < 20.0} {
    set north_top $core_north
}
if {$south_top - $height - $core_south < 20.0} {
    set south_top [expr {$core_south + $height}]
}

# PLACEMENT
# North and south rows keep the macro's orientation, the middle row is mirrored about the x
# axis. The north and middle rows then face their write pins into the strip between them,
# and the middle and south rows their read pins. No macro is turned, so the met4 supply bars
# stay vertical and every met5 strap crosses them.
#
# The play-out reads banks b and b + 5 together and selects one of the two for each link
# word, so each such pair faces one strip and its selection needs no net across a macro row.
# The pair of banks 0 and 5 reads into the top strip, and banks 2 to 4 and 7 to 9 into the
# read strip. Banks 1 and 6 stand at the east end of their rows and meet through the east
# region.
set rows [list \
    [list R0 $north_top  {1 2 3}   {0 5 1}] \
    [list MX $middle_top {0 1 2 3} {2 3 4 6}] \
    [list R0 $south_top  {1 2 3}   {7 8 9}]]
foreach row $rows {
    lassign $row orientation top row_columns banks
    foreach column $row_columns bank $banks {
        set name [lsearch -inline -regexp $sram_names "^u_bank${bank}\\."]
        if {$name eq ""} {
            error "macros.tcl: no SRAM for bank $bank"
        }
        place_macro -macro_name $name -orientation $orientation -exact \
            -location [list [lindex $columns $column] [expr {$top - $height}]]
        [$block findInst $name] setPlacementStatus FIRM
    }
}

# CHANNELS
# Soft blockages keep the global placer out of the channels between macros, whose mouths the
# router needs. Repair buffers may still be placed there.
set halo 10.0
foreach row $rows {
    lassign $row orientation top row_columns banks
    foreach column [lrange $row_columns 1 end] {
        set west_edge [expr {[lindex $columns [expr {$column - 1}]] + $width + $halo}]
        set east_edge [expr {[lindex $columns $column] - $halo}]
        set blockage [odb::dbBlockage_create $block \
            [expr {round($west_edge * $dbu)}] [expr {round(($top - $height) * $dbu)}] \
            [expr {round($east_edge * $dbu)}] [expr {round($top * $dbu)}]]
        $blockage setSoft
    }
}
