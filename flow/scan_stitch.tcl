set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set scan_clock [[$block findBTerm scan_clk] getNet]
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]

# CLOCK TREES
set trees {}
foreach inst [$block getInsts] {
    if {![regexp {^u_clocking\.u_(net|vid|vid2|vid4)_mux\.u_cell$} [$inst getName] -> tree]} {
        continue
    }
    if {[[$inst findITerm A1] getNet] ne $scan_clock} {
        error "scan_stitch.tcl: [$inst getName] does not select scan_clk"
    }
    dict set trees [[$inst findITerm X] getNet] clk_$tree
}
if {[dict size $trees] != 4} {
    error "scan_stitch.tcl: expected 4 scan clock muxes, found [dict size $trees]"
}

# A flop's tree is found by walking its clock net back through buffers and clock gates to a
# scan mux. An inverter on the way stops the script, since the chains assume rising edges.
proc clock_tree {net trees} {
    upvar ::scan_stitch_tree_cache cache
    set path {}
    while {![dict exists $trees $net] && ![info exists cache($net)]} {
        if {$net eq "NULL" || [llength $path] > 16} {
            return ""
        }
        lappend path $net
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"
            || ![regexp {__(clk)?buf_|__s?dlclkp_} [[$driver getMaster] getName]]} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [$input getNet]
    }
    if {[dict exists $trees $net]} {
        set tree [dict get $trees $net]
    } else {
        set tree $cache($net)
    }
    foreach visited $path {
        set cache($visited) $tree
    }
    return $tree
}

# FLOPS
# Every scan flop joins a chain. A plain flop may only sit off the scan trees, as the two
# divider flops do.
array unset ::scan_stitch_tree_cache
set flops {}
set sync_ends 0
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
        continue
    }
    set tree [clock_tree [$clock getNet] $trees]
    set name [$inst getName]
    if {[$inst findITerm SCD] eq "NULL"} {
        if {$tree ne ""} {
            error "scan_stitch.tcl: $name is on the $tree tree but is no scan flop"
        }
        continue
    }
    if {$tree eq ""} {
        error "scan_stitch.tcl: the clock of scan flop $name comes from no scan mux"
    }
    if {[$inst findITerm Q] eq "NULL"} {
        error "scan_stitch.tcl: scan flop $name has no Q output"
    }

    # A synchronizer's first stage must not drive scan_out, or the crossing check sees it
    # feeding a second load.
    set pattern {\.(stage1(\\\[[0-9]+\\\]|_[0-9]+)?|chain(\\\[0\\\]|_0)?)(\$|_reg|$)}
    set first_stage [regexp $pattern $name]
    incr sync_ends $first_stage
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $inst $tree $x $y $first_stage]
}
if {$sync_ends == 0} {
    error "scan_stitch.tcl: no synchronizer first stage found by name"
}

# Flops in serpentine order: the west half is walked north in bands, the east half south,
# so that a chain starts and ends near the scan pins on the south edge.
proc serpentine {flops} {
    set flops [lsort -integer -index 2 $flops]
    set half [expr {[llength $flops] / 2}]
    set order {}
    set ascending 1
    foreach part [list [lrange $flops 0 $half-1] [lrange $flops $half end]] northward {1 0} {
        if {![llength $part]} {
            continue
        }
        set xs [lsort -integer [lmap flop $part {lindex $flop 2}]]
        set ys [lsort -integer [lmap flop $part {lindex $flop 3}]]
        set width [expr {[lindex $xs end] - [lindex $xs 0] + 1}]
        set height [expr {[lindex $ys end] - [lindex $ys 0] + 1}]
        set band [expr {max(1, int(sqrt(double($width) * $height / [llength $part])))}]
        set bands {}
        foreach flop $part {
            dict lappend bands [expr {([lindex $flop 3] - [lindex $ys 0]) / $band}] $flop
        }
        set keys [lsort -integer [dict keys $bands]]
        if {!$northward} {
            set keys [lreverse $keys]
        }
        foreach key $keys {
            set row [lsort -integer -index 2 [dict get $bands $key]]
            lappend order {*}[expr {$ascending ? $row : [lreverse $row]}]
            set ascending [expr {!$ascending}]
        }

        # The east half starts level with the end of the west half
        set ascending [expr {!$ascending}]
    }
    return $order
}

# CHAIN ORDER
# Chains 0 to 5 take the clk_net flops and chains 6 and 7 the video flops, the video flops
# grouped by tree so that a chain changes trees as seldom as possible. Each group is cut
# into stripes from west to east, which go to its chains in the order of their pins.
set chains {}
foreach {members group_trees} {{0 1 2 3 4 5} {clk_net} {6 7} {clk_vid clk_vid2 clk_vid4}} {
    set group {}
    foreach tree $group_trees {
        set members_of_tree [lsearch -all -inline -exact -index 1 $flops $tree]
        lappend group {*}[lsort -integer -index 2 $members_of_tree]
    }
    set pins {}
    foreach chain $members {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
            error "scan_stitch.tcl: scan_in\[$chain\] or scan_out\[$chain\] is missing"
        }
        lappend pins [list $chain [[[lindex [$bterm getBPins] 0] getBBox] xMin]]
    }

    set count [llength $members]
    set start 0
    set index 0
    foreach pin [lsort -integer -index 1 $pins] {
        set chain [lindex $pin 0]
        set length [expr {[llength $group] / $count + ($index < [llength $group] % $count)}]
        set stripe [lrange $group $start [expr {$start + $length - 1}]]
        incr start $length
        incr index
        set order {}
        foreach tree $group_trees {
            lappend order {*}[serpentine [lsearch -all -inline -exact -index 1 $stripe $tree]]
        }

        # Move the last flop that is no first stage to the end
        set last [lindex $order end]
        if {[lindex $last 4]} {
            set move [lindex [lsearch -all -exact -index 4 $order 0] end]
            if {$move eq "" || [lindex $order $move 1] ne [lindex $last 1]} {
                error "scan_stitch.tcl: chain $chain can only end on a synchronizer's first stage"
            }
            lappend order [lindex $order $move]
            set order [lreplace $order $move $move]
        }
        dict set chains $chain $order
    }
}

# STITCHING
# Each flop takes the previous Q on SCD. Where the chain changes trees, a lockup latch on the
# previous flop's clock holds that Q for half a cycle, so that skew between the trees cannot
# break hold. The latch is put beside that flop and legalized later.
set dbu [$block getDbUnitsPerMicron]
set report {}
foreach chain [lsort -integer [dict keys $chains]] {
    set order [dict get $chains $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]]} {
        error "scan_stitch.tcl: scan_in\[$chain\] has no net or already has loads"
    }
    set pin [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set x [$pin xMin]
    set y [$pin yMin]
    set wire 0
    set lockups 0
    set previous ""
    set lines {}
    foreach flop $order {
        lassign $flop inst tree flop_x flop_y
        if {$previous ne "" && $tree ne [lindex $previous 1]} {
            set source [lindex $previous 0]
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockups"]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $net
            set box [$source getBBox]
            set latch_x [$box xMax]
            if {$latch_x + [$latch_master getWidth] > [$core xMax]} {
                set latch_x [expr {[$box xMin] - [$latch_master getWidth]}]
            }
            $latch setLocation $latch_x [$box yMin]
            $latch setPlacementStatus PLACED
            lappend lines "$chain [llength $lines] [$latch getName] [lindex $previous 1]"
            incr lockups
        }

        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm Q] connect $net
        }
        lappend lines "$chain [llength $lines] [$inst getName] $tree"
        incr wire [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        set x $flop_x
        set y $flop_y
        set previous $flop
    }

    # The port keeps its buffer. Only the tie cell behind it goes.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$bterm getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match *__buf_* [[$driver getMaster] getName]]} {
        error "scan_stitch.tcl: scan_out\[$chain\] has no port buffer"
    }
    set tie_net [[$driver findITerm A] getNet]
    set tie ""
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        }
    }
    if {$tie eq "" || ![string match *__conb_* [[$tie getMaster] getName]]} {
        error "scan_stitch.tcl: the buffer of scan_out\[$chain\] is not driven by a tie cell"
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
    if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    incr wire [expr {abs([$pin xMin] - $x) + abs([$pin yMin] - $y)}]

    puts [format "scan_stitch.tcl: chain %d: %5d flops, %d lockup latches, %.1f mm between cells" \
        $chain [llength $order] $lockups [expr {double($wire) / $dbu / 1000}]]
    lappend report {*}$lines
}

if {[info exists ::env(REPORTS_DIR)]} {
    set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
    puts $file "# chain position instance tree"
    puts $file [join $report \n]
    close $file
}
