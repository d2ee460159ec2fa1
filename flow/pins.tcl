set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]
set die_height [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]

# Bus bits in descending order, as a list of port names matching the pattern.
proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "pins.tcl: no port matches $pattern"
    }
    return [lsort -dictionary -decreasing $names]
}

# Spreads the pins evenly between two points of an edge, given in um from the south-west
# corner, on the layer's tracks. West and east pins run north to south, north and south pins
# west to east.
proc place_edge {side names from to} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]
    set die_height [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
    if {$side in {west east}} {
        set layer met3
        set pitch 0.68
        set size {1.0 0.3}
        set step [expr {-$step}]
        set position $to
    } else {
        set layer met2
        set pitch 0.46
        set size {0.14 1.0}
        set position $from
    }
    set offset [expr {$pitch / 2}]
    foreach name $names {
        set track [expr {round(($position - $offset) / $pitch) * $pitch + $offset}]
        switch $side {
            west  { set location [list 0.0 $track] }
            east  { set location [list $die_width $track] }
            south { set location [list $track 0.0] }
            north { set location [list $track $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# REGIONS
# The same sizes as flow/macros.tcl derives from the core, which is not placed yet: the central
# region between the two rows, the west channel and the east column.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {([$core xMin] - [$die xMin]) / double($dbu)}]
set core_south [expr {([$core yMin] - [$die yMin]) / double($dbu)}]
set core_east [expr {([$core xMax] - [$die xMin]) / double($dbu)}]
set core_north [expr {([$core yMax] - [$die yMin]) / double($dbu)}]
set sram [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set free_width [expr {$core_east - $core_west - 4 * $sram_width - 3 * 40.0}]
set west_channel [expr {$free_width * 200.0 / 575.0}]
set east_column [expr {$free_width - $west_channel}]
set read_strip [expr {($core_north - $core_south - 2 * $sram_height) * 150.0 / 1308.0}]
set central_south [expr {$core_south + $read_strip + $sram_height}]
set central_north [expr {$core_north - $read_strip - $sram_height}]

# WEST: ingress stream within the central region, with the net clock and reset in the middle
# of the data bus
set west [concat [lrange [ports rx_data*] 0 63] clk_net rst_net_n [lrange [ports rx_data*] 64 end] \
    rx_valid rx_sop rx_eop [ports rx_empty*] rx_error rx_ready]
place_edge west $west [expr {$central_south + 30.0}] [expr {$central_north - 30.0}]

# EAST: SDI links, with the video clock and reset between links 2 and 3
set east [concat [ports sdi0_word*] [ports sdi1_word*] clk_vid rst_vid_n \
    [ports sdi2_word*] [ports sdi3_word*]]
place_edge east $east [expr {0.10 * $die_height}] [expr {0.90 * $die_height}]

# NORTH: video reference within the east column
set north [concat ref_frame_sync [ports ref_media_time*]]
place_edge north $north [expr {$core_east - $east_column + 30.0}] [expr {$core_east - 30.0}]

# SOUTH: status stream and scan within the west channel, clear of the south row's halo
set status [concat st_valid st_last [ports st_data*]]
set scan [concat scan_clk scan_mode scan_en [ports scan_in*] [ports scan_out*]]
set south_end [expr {$core_west + $west_channel - 20.0}]
set step [expr {($south_end - $core_west - 10.0) / ([llength $status] + [llength $scan])}]
set status_end [expr {$core_west + 10.0 + ([llength $status] - 1) * $step}]
place_edge south $status [expr {$core_west + 10.0}] $status_end
place_edge south $scan [expr {$status_end + $step}] $south_end

# Every port must have a place by now.
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ne "FIRM"} {
        error "pins.tcl: port [$bterm getName] has no place"
    }
}
