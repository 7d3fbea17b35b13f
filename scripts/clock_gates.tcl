# Register clock gates of a routed level: the sinks behind each gate and its enable's setup path

read_db $::env(CLOCK_GATES_DB)
foreach lib $::env(CLOCK_GATES_LIBS) {
    read_liberty $lib
}
read_sdc $::env(CLOCK_GATES_SDC)
read_spef $::env(CLOCK_GATES_SPEF)
set_propagated_clock [all_clocks]
report_parasitic_annotation -report_unannotated

# Outputs that drive nothing have no parasitics: the spare cells' open outputs, tie cells
# whose inferred gate's test enable was moved to scan_en, and unused tile outputs at the top.
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            puts "open_output [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

# Port nets, such as the top's between a port and its pad, are not extracted.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    puts "port_net_driver [$bterm getName]"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getIoType] eq "INOUT"} {
            puts "port_net_driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}

# Register clock pins
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_pins [get_full_name $pin] flop
}
foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set register_pins [get_full_name $pin] latch
}

# Every load of a gated clock, followed through buffers and inverters. A load is a
# register's clock pin, a macro's pin, another gate's clock pin, a port, an antenna diode
# (a cell without outputs) or something else.
proc clock_sinks {driver} {
    global register_pins
    set sinks {}
    set pending [list $driver]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach port [get_ports -quiet -of_objects $net] {
            lappend sinks [list port [get_full_name $port]]
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction != output"] {
            set name [get_full_name $load]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set cell [get_cells -of_objects $load]
            set lib_cell [get_lib_cells -quiet -of_objects $cell]
            if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
                lappend sinks [list macro $name]
            } elseif {$lib_cell eq ""} {
                lappend sinks [list other $name]
            } elseif {[llength [get_pins -quiet -of_objects $cell -filter "direction == output"]] == 0} {
                lappend sinks [list diode $name]
            } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                lappend pending [get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[get_property $cell ref_name] eq $::env(CLOCK_GATES_CELL)
                      && [get_property $load lib_pin_name] eq "CLK"} {
                lappend sinks [list gate $name]
            } elseif {[dict exists $register_pins $name]} {
                lappend sinks [list [dict get $register_pins $name] $name]
            } else {
                lappend sinks [list other $name]
            }
        }
    }
    return $sinks
}

set gates [get_cells -hierarchical -quiet -filter "ref_name == $::env(CLOCK_GATES_CELL)"]
foreach gate $gates {
    set gate_name [get_full_name $gate]
    puts "gate $gate_name"
    foreach sink [clock_sinks [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]] {
        puts "sink $gate_name [join $sink " "]"
    }

    puts "enable_path $gate_name"
    report_checks -path_delay max -to [get_pins -of_objects $gate -filter "lib_pin_name == GATE"] \
        -format full_clock_expanded -digits 4
    puts "end_enable_path"
}
puts "clock_gates session done"
