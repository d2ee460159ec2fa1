# LOAD
# The final netlist is linked against the kit's views and timed at ss with its SPEF.
# SDIGW_NETLIST, SDIGW_SPEF and SDIGW_SDC name the inputs, and SDIGW_PATHS the table to write
# for scripts/crossing_report.py.
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8
foreach file [list $::env(SDIGW_NETLIST) $::env(SDIGW_SPEF) $::env(SDIGW_SDC) \
    $root/build/flow/views/$sram.lef $root/build/flow/views/$sram.lib] {
    if {![file readable $file]} {
        error "$file is missing"
    }
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $root/build/flow/views/$sram.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $root/build/flow/views/$sram.lib
read_verilog $::env(SDIGW_NETLIST)
link_design sdigw

# The flow's netlist leaves out the antenna diodes, so the SPEF's lines for their pins are
# warned about and dropped, and with them the diodes' pin capacitance.
read_spef $::env(SDIGW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDIGW_SDC)
set_propagated_clock [all_clocks]

# clk_net and the video clocks share no period, and the timer's warning about it would repeat
# on every search.
suppress_message STA 1010

set output [open $::env(SDIGW_PATHS) w]
proc emit {args} {
    puts $::output [join $args \t]
}

proc ns {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

proc clock_name {clock} {
    expr {$clock in {"" NULL} ? "-" : [get_name $clock]}
}

# CROSSING PATHS
# The worst path from each startpoint to each endpoint, so that every pair of registers on a
# crossing is listed once with its arrival against its bound.
proc paths {from to} {
    set found 0
    foreach path [find_timing_paths {*}$from {*}$to -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        emit path [get_full_name $start] [clock_name $start_clock] [get_full_name $end] [clock_name $end_clock] \
            [$path check_role] [ns [$path data_arrival_time]] [ns [$path data_required_time]] \
            [ns [$path slack]]
        if {$end_clock in {"" NULL} && ![$end is_top_level_port]} {
            gate [$end instance]
        }
        incr found
    }
    return $found
}

# A path can end at a gate whose output the case analysis holds or cuts off, such as the
# bypass of a reset synchronizer. Such a gate is listed with its constant pins.
proc gate {inst} {
    set constants {}
    foreach pin [get_pins -of_objects $inst] {
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
            lappend constants "[get_property $pin lib_pin_name]=$value"
        }
    }
    emit gate [get_full_name $inst] [get_property $inst ref_name] [join $constants " "]
}

set net [get_clocks clk_net]
set video [get_clocks {clk_vid clk_vid2 clk_vid4}]
set count [paths [list -from $net] [list -to $video]]
incr count [paths [list -from $video] [list -to $net]]
set asynchronous [get_ports {rst_net_n rst_vid_n}]
incr count [paths [list -from $asynchronous] {}]
puts "Crossing and asynchronous input paths: $count"

# CONSTANT INPUTS
foreach port {scan_mode scan_en} {
    set value [sta::pin_sim_logic_value [sta::find_pin $port]]
    emit constant $port $value
}

# REGISTERS
# For every register of the design, its cell, the clocks at its clock pin, the registers that
# each of its outputs reaches through buffers and delay cells, and the cells of those buffers.
# Scan inputs are left out, since they carry data only in shift mode.
proc buffer {master} {
    regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [$master getName]
}

proc reached {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[buffer $master]} {
            lappend ::passed [$master getName]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[reached [$out getNet]]
                }
            }
        } else {
            lappend found "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    set loads {}
    set db_inst [sta::sta_to_db_inst $inst]
    set ::passed {}
    foreach iterm [$db_inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [reached [$iterm getNet]] {
                if {![string match */SCD $load]} {
                    lappend loads $load
                }
            }
        }
    }
    emit register $name [[$db_inst getMaster] getName] [join $clocks ,] [join $loads " "] \
        [join [lsort -unique $::passed] " "]
}
close $output
puts "Table $::env(SDIGW_PATHS)"
