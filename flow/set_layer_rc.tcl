# Sets the wire RC that the flow estimates parasitics with, in place of the platform's setRC.tcl
# (LAYER_PARASITICS_FILE, and sourced by the flow's own sessions).
#
# The platform's values are one typical correlation for every corner. The sign-off extracts ss with
# the kit's maximum RC rules, whose met1 and met2 carry 1.9 times the platform's resistance, and ff
# with the minimum rules. Trees, repairs and padding built on the platform's values therefore came
# out slower at ss in the sign-off than in the flow (runs/route-5.rst). Each corner now takes the
# values fitted to the sign-off's extraction of a routed database (flow/layer_rc.tcl).
#
# With the flow's two corners loaded, each takes its own values. A session with one corner takes
# the values of the corner named by SDIGW_RC_CORNER, slow when it is unset.
source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]

proc sdigw_apply_layer_rc {values args} {
    dict for {layer rc} $values {
        lassign $rc resistance capacitance
        set_layer_rc {*}$args -layer $layer -resistance $resistance -capacitance $capacitance
    }
    dict for {cut resistance} $::sdigw_cut_rc {
        set_layer_rc {*}$args -via $cut -resistance $resistance
    }
    set_wire_rc {*}$args -signal -layers {met1 met2}
    set_wire_rc {*}$args -clock -layer met3
}

set sdigw_scenes [sta::scenes]
if {[llength $sdigw_scenes] == 1} {
    set sdigw_rc_corner slow
    if {[info exists ::env(SDIGW_RC_CORNER)] && $::env(SDIGW_RC_CORNER) ne ""} {
        set sdigw_rc_corner $::env(SDIGW_RC_CORNER)
    }
    if {![dict exists $::sdigw_layer_rc $sdigw_rc_corner]} {
        error "set_layer_rc.tcl: no wire RC for corner $sdigw_rc_corner"
    }
    sdigw_apply_layer_rc [dict get $::sdigw_layer_rc $sdigw_rc_corner]
} else {
    foreach sdigw_scene $sdigw_scenes {
        if {![dict exists $::sdigw_layer_rc $sdigw_scene]} {
            error "set_layer_rc.tcl: no wire RC for corner $sdigw_scene"
        }
        sdigw_apply_layer_rc [dict get $::sdigw_layer_rc $sdigw_scene] -corner $sdigw_scene
    }
}
