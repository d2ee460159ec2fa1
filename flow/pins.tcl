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

# WEST: ingress stream, with the net clock and reset in the middle of the data bus
set west [concat [lrange [ports rx_data*] 0 63] clk_net rst_net_n [lrange [ports rx_data*] 64 end] \
    rx_valid rx_sop rx_eop [ports rx_empty*] rx_error rx_ready]
place_edge west $west [expr {0.10 * $die_height}] [expr {0.90 * $die_height}]

# EAST: SDI links, with the video clock and reset between links 2 and 3
set east [concat [ports sdi0_word*] [ports sdi1_word*] clk_vid rst_vid_n \
    [ports sdi2_word*] [ports sdi3_word*]]
place_edge east $east [expr {0.10 * $die_height}] [expr {0.90 * $die_height}]

# NORTH: video reference in the east third
set north [concat ref_frame_sync [ports ref_media_time*]]
place_edge north $north [expr {0.70 * $die_width}] [expr {0.95 * $die_width}]

# SOUTH: status stream in the west third, scan in the middle
set status [concat st_valid st_last [ports st_data*]]
place_edge south $status [expr {0.05 * $die_width}] [expr {0.30 * $die_width}]
set scan [concat scan_clk scan_mode scan_en [ports scan_in*] [ports scan_out*]]
place_edge south $scan [expr {0.45 * $die_width}] [expr {0.55 * $die_width}]

# Every port must have a place by now.
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ne "FIRM"} {
        error "pins.tcl: port [$bterm getName] has no place"
    }
}
