# Writes, for every routed signal and clock net of a routed database, the resistance and the wire
# capacitance that a SPEF gives it, with the wire length on each routing layer and the via count on
# each cut layer. scripts/layer_rc_fit.py fits the flow's per-layer RC to these tables
# (flow/layer_rc.tcl). One corner a session, so that the SPEF is read into one corner alone.
#
# Environment: SDIGW_RC_DB (routed database), SDIGW_RC_LIB (Liberty files, the corner's),
# SDIGW_RC_SPEF, SDIGW_RC_CSV (output).

foreach lib $::env(SDIGW_RC_LIB) {
    read_liberty $lib
}
read_db $::env(SDIGW_RC_DB)
read_spef $::env(SDIGW_RC_SPEF)

set tech [ord::get_db_tech]
set layers [$tech getLayers]
set stream [open $::env(SDIGW_RC_CSV) w]
set header {net type res_ohm cap_pf}
foreach layer $layers {
    if {[$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT"} {
        lappend header [$layer getName]
    }
}
puts $stream [join $header ,]
set written 0
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    set type [$db_net getSigType]
    if {$type ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} {
        continue
    }
    set res [rsz::sum_parasitic_network_resist $net]
    set cap [$net wire_capacitance [sta::cmd_scene] max]
    set lengths [drt::route_layer_lengths [$db_net getWire]]
    set row [list [get_full_name $net] $type $res [expr {$cap * 1e12}]]
    set index 0
    foreach layer $layers {
        set value [lindex $lengths $index]
        if {[$layer getRoutingLevel] > 0} {
            lappend row [ord::dbu_to_microns $value]
        } elseif {[$layer getType] eq "CUT"} {
            lappend row $value
        }
        incr index
    }
    puts $stream [join $row ,]
    incr written
}
close $stream
puts "layer_rc_nets: $written nets written to $::env(SDIGW_RC_CSV)"
if {$written == 0} {
    error "layer_rc_nets: no routed net found"
}
