# Bad input for the clock-gate check: free-running flops joined to the gated clock of the
# inferred gate with the most flops, until it drives nine

read_db $::env(CLOCK_GATES_DB_IN)
foreach lib $::env(CLOCK_GATES_LIBS) {
    read_liberty $lib
}

set flop_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        dict set flop_pins [get_full_name $pin] $pin
    }
}

# Flops behind each gate, through buffers and inverters
set gated [dict create]
set target ""
foreach gate [get_cells -hierarchical -quiet -filter "ref_name == $::env(CLOCK_GATES_CELL)"] {
    set flops {}
    set pending [list [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending pin]
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set lib_cell [get_lib_cells -quiet -of_objects $cell]
            if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
                lappend pending [get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[dict exists $flop_pins [get_full_name $load]]} {
                lappend flops [get_full_name $load]
                dict set gated [get_full_name $load] 1
            }
        }
    }
    set name [get_full_name $gate]
    if {![string match $::env(CLOCK_GATES_INSTANTIATED) $name]
        && ($target eq "" || [llength $flops] > $target_flops)} {
        set target $gate
        set target_flops [llength $flops]
    }
}
if {$target eq ""} {
    error "no inferred $::env(CLOCK_GATES_CELL) in $::env(CLOCK_GATES_DB_IN)"
}

# Free-running flops, by name
set free {}
foreach name [lsort [dict keys $flop_pins]] {
    if {![dict exists $gated $name]} {
        lappend free $name
    }
}
set joined [lrange $free 0 [expr {8 - $target_flops}]]
set gated_net [[[sta::sta_to_db_inst $target] findITerm GCLK] getNet]
foreach name $joined {
    set pin [dict get $flop_pins $name]
    set term [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
    $term disconnect
    $term connect $gated_net
}

puts "joined clock: [get_full_name $target] had $target_flops flops and drives [expr {$target_flops + [llength $joined]}] with [join $joined " "]"
write_db $::env(CLOCK_GATES_DB_OUT)
