set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_clock [[$block findBTerm scan_clk] getNet]

# CLOCK ROOTS
# A register is scanned when its clock comes from one of the scan clock muxes, directly or
# through buffers, inverters and clock gates. The divider flops sit ahead of the muxes and
# stay plain flops.
set roots {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm A1]
    if {[string match sky130_fd_sc_hd__mux2_* [[$inst getMaster] getName]]
        && $scan_input ne "NULL" && [$scan_input getNet] eq $scan_clock} {
        lappend roots [[$inst findITerm X] getNet]
    }
}
if {[llength $roots] != 4} {
    error "scan_replace.tcl: expected 4 scan clock muxes, found [llength $roots]"
}

proc clock_root {net roots} {
    for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
        if {$net in $roots} {
            return $net
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"
            || ![regexp {__(clk)?(buf|inv)_|__s?dlclkp_} [[$driver getMaster] getName]]} {
            return NULL
        }
        set clock_input [$driver findITerm A]
        if {$clock_input eq "NULL"} {
            set clock_input [$driver findITerm CLK]
        }
        set net [$clock_input getNet]
    }
    return NULL
}

# REPLACEMENT
# Each flop becomes its scan twin of the same drive (dfrtp_2 to sdfrtp_2), and each clock gate
# its twin with a test enable. The new cell keeps the old one's name and connections, takes
# scan_en on SCE, and feeds its own output back to SCD until the chains are stitched.
set replaced 0
set gates 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+|dlclkp_[0-9]+)$} $master_name -> kind]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [clock_root [$clock getNet] $roots] eq "NULL"} {
        continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
    if {$scan_master eq "NULL"} {
        error "scan_replace.tcl: $master_name of [$inst getName] has no scan twin"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable

    if {[string match dlclkp* $kind]} {
        incr gates
        continue
    }
    set output [$scan_inst findITerm Q]
    if {$output eq "NULL"} {
        set output [$scan_inst findITerm Q_N]
    }
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_scan_hold"]
    }
    [$scan_inst findITerm SCD] connect [$output getNet]
    incr replaced
}
puts "scan_replace.tcl: $replaced flops and $gates clock gates replaced"
