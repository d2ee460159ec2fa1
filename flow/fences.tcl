set block [ord::get_db_block]

# VIDEO FENCES
# Global placement keeps the video domain in three fences, and the clk_net domain out of them:
# the top and bottom read strips for the selection of the bank pairs that read into them, and
# the east column for the play-out, the reference capture, the framers, the link muxes and the
# selection of the middle pair. Without fences the placer pulled play-out logic into the central
# region and write-side registers into the strips. Each fence is one rectangle free of macros,
# because the placer spreads a fence's cells over the bounding box of its region and does not
# see the macros inside it. flow/post_global_place.tcl removes the fences again.

# REGISTER DOMAINS
set video_clocks {clk_vid_root clk_vid2_root clk_vid4_root u_clocking.clk_vid_port}
set registers {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        set ::domain($inst) [expr {[[$clock getNet] getName] in $video_clocks ? "video" : "net"}]
        lappend registers $inst
    }
}

proc register_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"
            && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Collects the combinational fan-in of a list of input pins, up to the next register, macro or
# port, and gives each cell reached the fence named, or "shared" where another fence had it.
proc fence_cone {fence starts} {
    set stack $starts
    while {[llength $stack]} {
        set iterm [lindex $stack end]
        set stack [lreplace $stack end end]
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            if {[info exists ::domain($inst)] || [[$inst getMaster] isBlock]} {
                continue
            }
            if {[info exists ::fence_of($inst)]} {
                if {$::fence_of($inst) ne $fence} {
                    set ::fence_of($inst) shared
                }
                continue
            }
            set ::fence_of($inst) $fence
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend stack $input
                }
            }
        }
    }
}

# Banks whose read data reach a register's inputs through logic alone.
proc source_banks {inst} {
    set banks {}
    set seen {}
    set stack [register_inputs $inst]
    while {[llength $stack]} {
        set iterm [lindex $stack end]
        set stack [lreplace $stack end end]
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal] || [dict exists $seen $driver]} {
                continue
            }
            dict set seen $driver 1
            set source [$driver getInst]
            if {[[$source getMaster] isBlock]} {
                regexp {^u_bank([0-9]+)\.} [$source getName] -> bank
                lappend banks $bank
            } elseif {![info exists ::domain($source)]} {
                foreach input [$source getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend stack $input
                    }
                }
            }
        }
    }
    return [lsort -unique $banks]
}

# MACRO ROWS
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] $inst
    }
}
set bottoms [lsort -integer [dict keys $rows]]
if {[llength $bottoms] != 3} {
    error "fences.tcl: expected three macro rows, found [llength $bottoms]"
}
foreach bottom $bottoms strip {bottom middle top} {
    foreach inst [dict get $rows $bottom] {
        regexp {^u_bank([0-9]+)\.} [$inst getName] -> bank
        set strip_of($bank) $strip
    }
}

# FENCE OF EACH VIDEO REGISTER
# A link word register goes to the strip that both banks of its pair read into. The middle
# pair reads into the central region, so its selection stays in the east column.
array unset ::fence_of
array unset ::net_cone
foreach inst $registers {
    if {$::domain($inst) ne "video"} {
        continue
    }
    set ::fence_of($inst) east
    if {[string match u_playout.link_words* [$inst getName]]} {
        set strips [lsort -unique [lmap bank [source_banks $inst] {set strip_of($bank)}]]
        if {$strips in {top bottom}} {
            set ::fence_of($inst) $strips
        }
    }
}

# COMBINATIONAL CELLS
# Cones are collected from the strips first. A cell shared between fences goes to the east
# column, where the read address cones start. A cell that also feeds the clk_net domain, such
# as the scan enable tree, stays outside every fence.
foreach fence {top bottom east} {
    set starts {}
    foreach inst $registers {
        if {$::domain($inst) eq "video" && $::fence_of($inst) eq $fence} {
            lappend starts {*}[register_inputs $inst]
        }
    }
    foreach inst [$block getInsts] {
        if {$fence eq "east" && [[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[regexp {^(addr1|csb1)} [[$iterm getMTerm] getName]]
                    && [$iterm getNet] ne "NULL"} {
                    lappend starts $iterm
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {$fence eq "east" && [$bterm getIoType] eq "OUTPUT" && [string match sdi* [$bterm getName]]} {
            lappend starts {*}[[$bterm getNet] getITerms]
        }
    }
    fence_cone $fence $starts
}
foreach {inst fence} [array get ::fence_of] {
    if {$fence eq "shared"} {
        set ::fence_of($inst) east
    }
}

set net_starts {}
foreach inst $registers {
    if {$::domain($inst) eq "net"} {
        lappend net_starts {*}[register_inputs $inst]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[regexp {^(addr0|din0|wmask0|csb0|web0)} [[$iterm getMTerm] getName]]
                && [$iterm getNet] ne "NULL"} {
                lappend net_starts $iterm
            }
        }
    }
}
set saved [array get ::fence_of]
array unset ::fence_of
fence_cone net $net_starts
foreach inst [array names ::fence_of] {
    set ::net_cone($inst) 1
}
array unset ::fence_of
array set ::fence_of $saved

# RECTANGLES
proc row_extent {row} {
    set west [tcl::mathfunc::min {*}[lmap inst $row {[$inst getBBox] xMin}]]
    set east [tcl::mathfunc::max {*}[lmap inst $row {[$inst getBBox] xMax}]]
    set south [[lindex $row 0] getBBox]
    return [list $west $east [$south yMin] [$south yMax]]
}
lassign [row_extent [dict get $rows [lindex $bottoms 0]]] south_west south_east south_bottom south_top
lassign [row_extent [dict get $rows [lindex $bottoms 2]]] north_west north_east north_bottom north_top
set core [$block getCoreArea]
set rectangles [dict create \
    top    [list $north_west $north_top $north_east [$core yMax]] \
    bottom [list $south_west [$core yMin] $south_east $south_bottom] \
    east   [list [expr {max($north_east, $south_east)}] [$core yMin] [$core xMax] [$core yMax]]]

# FENCES
foreach fence {top bottom east} {
    set region [odb::dbRegion_create $block video_$fence]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[dict get $rectangles $fence]
    set group [odb::dbGroup_create $region video_$fence]
    set count 0
    foreach {inst name} [array get ::fence_of] {
        if {$name eq $fence && ![info exists ::net_cone($inst)]} {
            $group addInst $inst
            incr count
        }
    }
    puts "fences.tcl: $count video cells fenced in video_$fence"
}
