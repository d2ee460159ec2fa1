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

# WIDTHS
# Each row is four macros with a gap between neighbours, from the west channel to the east
# column. The width left over goes to the west channel and the east column in the ratio of
# their nominal sizes (200 and 375 um), so a smaller core shrinks both.
set gap 40.0
set free_width [expr {$core_east - $core_west - 4 * $width - 3 * $gap}]
set west_channel [expr {$free_width * 200.0 / 575.0}]
set east_column [expr {$free_width - $west_channel}]

# HEIGHTS
# Two rows leave the top read strip, the central region and the bottom read strip, nominally
# 150, 1,008 and 150 um.
set free_height [expr {$core_north - $core_south - 2 * $height}]
set read_strip [expr {$free_height * 150.0 / 1308.0}]
set central [expr {$free_height - 2 * $read_strip}]
set middle_space [expr {($central - $height) / 2}]

# MINIMUMS
# Each size must hold the tracks of the nets that cross it, as derived in the specification's
# floorplan section. Below its minimum the floorplan does not route, so the flow stops here.
set minimums [dict create \
    gap 30.0 west_channel 90.0 east_column 180.0 read_strip 50.0 middle_space 140.0]
foreach {name minimum} $minimums {
    set size [set $name]
    puts [format "macros.tcl: %-13s %8.1f um (minimum %.1f)" $name $size $minimum]
    if {$size < $minimum} {
        error "macros.tcl: $name of [format %.1f $size] um is below its minimum of $minimum um"
    }
}

# COLUMNS
set site 0.46
set columns {}
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$core_west + $west_channel + $column * ($width + $gap)}]
    lappend columns [expr {$core_west + round(($x - $core_west) / $site) * $site}]
}

# ROWS
# Each top edge lies 0.8 um above a multiple of the 6.9 um routing cell, where SRAM pins
# routed without overflow.
proc top_edge {top} {
    return [expr {round(($top - 0.8) / 6.9) * 6.9 + 0.8}]
}
set north_top [top_edge [expr {$core_north - $read_strip}]]
set south_top [top_edge [expr {$core_south + $read_strip + $height}]]
set middle_top [top_edge [expr {($north_top - $height + $south_top + $height) / 2}]]
puts [format "macros.tcl: macro tops at %.2f, %.2f and %.2f um from north to south" \
    $north_top $middle_top $south_top]

# PLACEMENT
# The north row keeps the macro's orientation and the south row is mirrored about the x axis,
# so both face their write pins into the central region and their read data into the outer
# strips. The middle pair stands at the central region's east end, write pins facing south.
# No macro is turned, so the met4 supply bars stay vertical and every met5 strap crosses them.
#
# The play-out reads banks b and b + 5 in one cycle and selects one of the two for each link
# word, so the two banks of a pair stand side by side and read into one strip. Every pair feeds
# a link of each line, since the lines swap bank groups every cycle, so the rows are alike for
# the framers. Pair 4 and 9, which feeds links 2 and 4 only, is the middle pair.
set rows [list \
    [list R0 $north_top  {0 1 2 3} {0 5 1 6}] \
    [list R0 $middle_top {2 3}     {4 9}] \
    [list MX $south_top  {0 1 2 3} {2 7 3 8}]]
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

# GAPS
# Soft blockages keep the global placer out of the gaps between macros, whose mouths the
# router needs for the pins on the macros' sides. Repair buffers may still be placed there.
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
