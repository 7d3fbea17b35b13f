# Output pads of the routed chip at one corner: edge, delay and slack of every output port

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

# Forwarded clocks are generated on their own port, so no data path ends there.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set out [open $::env(HANDOFF_PAD_TIMING) w]
puts $out [join {port cell c2p_slew_rise c2p_slew_fall load_pf delay_rise delay_fall \
    transition_rise transition_fall arrival required slack} \t]
set scene [sta::cmd_scene]
set count 0
foreach port [lsort [lmap output [all_outputs] {get_full_name $output}]] {
    set net [get_nets $port]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    set pads {}
    foreach driver $drivers {
        if {[string match sg13g2_IOPadOut* [get_property [get_cells -of_objects $driver] ref_name]]} {
            lappend pads $driver
        }
    }
    if {[llength $pads] != 1} {
        error "port $port is driven by [llength $pads] output pads"
    }
    set pad_pin [lindex $pads 0]
    set cell [get_cells -of_objects $pad_pin]
    set core_pin [get_pins [get_full_name $cell]/c2p]
    set arc [get_timing_edges -from $core_pin -to $pad_pin]
    if {[llength $arc] != 1} {
        error "pad [get_full_name $cell] has no single arc from c2p to pad"
    }

    if {$port in $clock_ports} {
        set timing [list clock clock clock]
    } else {
        set ends [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1]
        if {[llength $ends] == 0} {
            error "no timed path ends at port $port"
        }
        set end [lindex $ends 0]
        set timing [list [ns [$end data_arrival_time]] [ns [$end data_required_time]] [ns [$end slack]]]
    }

    set row [list $port [get_property $cell ref_name] \
        [get_property $core_pin slew_max_rise] [get_property $core_pin slew_max_fall] \
        [format %.4f [expr {[$net capacitance $scene max] * 1e12}]] \
        [get_property $arc delay_max_rise] [get_property $arc delay_max_fall] \
        [get_property $pad_pin slew_max_rise] [get_property $pad_pin slew_max_fall] {*}$timing]
    puts $out [join $row \t]
    incr count
}
close $out
puts "pad timing: $count output ports"
