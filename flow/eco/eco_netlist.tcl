# ECO netlist: new ports and pins, the changed cones, and the gates they leave unloaded
source [file join [file dirname [info script]] eco_lib.tcl]

eco_read_design $::env(ECO_IN) 0

set removed [eco_apply_patch $::env(ECO_PATCH)]

# Pins of new ports
set new_ports {}
foreach bterm [[eco_block] getBTerms] {
    if {[eco_flagged $bterm eco_new]} {
        set name [$bterm getName]
        regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
        lappend new_ports [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
    }
}
if {[llength $new_ports]} {
    set names [lmap port [lsort -integer -index 1 [lsort -index 0 $new_ports]] {lindex $port 2}]
    set edge $::env(ECO_PIN_EDGE)
    set window [eco_free_window $::env(ECO_PIN_SCRIPT) $edge]
    eco_place_pins_in_window $names $edge $::env(ECO_PIN_PITCH) $window
}

# New flops shift with the others; their chain links are made once they are placed
set scan_enable [[[eco_block] findBTerm $::env(ECO_SCAN_ENABLE)] getNet]
foreach inst [eco_new_insts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
        eco_connect $inst SCE $scan_enable
    }
}

lappend removed {*}[eco_sweep]
set file [open $::env(ECO_REMOVED) w]
foreach name $removed {
    puts $file $name
}
close $file

write_db $::env(ECO_OUT)
