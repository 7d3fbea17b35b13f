# SRAM-to-read-register paths of a routed tile, with full clock paths

read_db $::env(READ_OFFSET_DB)
foreach lib $::env(READ_OFFSET_LIBS) {
    read_liberty $lib
}
read_sdc $::env(READ_OFFSET_SDC)
read_spef $::env(READ_OFFSET_SPEF)
set_propagated_clock [all_clocks]
report_parasitic_annotation -report_unannotated

# Outputs left open, such as the spare cells', have no net and so no parasitics.
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            puts "open_output [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

# Register data pins
set data_pins [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}

set srams [get_cells -hierarchical -quiet -filter "ref_name == $::env(READ_OFFSET_SRAM)"]
foreach sram $srams {
    set sram_name [get_full_name $sram]
    puts "sram $sram_name"
    set clock_pin ""
    set douts {}
    foreach pin [get_pins -of_objects $sram] {
        set port [get_property $pin lib_pin_name]
        if {$port eq "A_CLK"} {
            set clock_pin $pin
        } elseif {[string match "A_DOUT*" $port]} {
            lappend douts $pin
        }
    }

    foreach dout $douts {
        set net [get_nets -quiet -of_objects $dout]
        set loads {}
        if {$net ne ""} {
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction != output"] \
                           [get_ports -quiet -of_objects $net]]
        }
        set load_names {}
        foreach load $loads {
            lappend load_names [get_full_name $load]
        }
        puts "dout [get_full_name $dout] [llength $loads] [join $load_names " "]"

        foreach load $loads {
            set load_name [get_full_name $load]
            if {![dict exists $data_pins $load_name] || [get_property $load lib_pin_name] ne "D"} {
                continue
            }
            puts "read_register $sram_name [get_full_name $dout] [get_full_name [get_cells -of_objects $load]]"
            report_checks -path_delay max -from $clock_pin -through $dout -to $load \
                -format full_clock_expanded -digits 4
            puts "end_register"
        }
    }
}
puts "read_offset session done"
