# ECO placement: new cells placed among the locked start cells, new flops stitched into
# the scan chains and clocked from leaves of the built tree
source [file join [file dirname [info script]] eco_lib.tcl]

eco_read_design $::env(ECO_IN) 0

eco_lock_start
eco_remove_fillers $::env(ECO_FILLERS)

# New cells
set ports [eco_buffer_new_ports $::env(ECO_PORT_BUFFER)]
set seeded [eco_seed_places]
puts "ECO: $seeded new cells seeded, $ports of them port buffers"
detailed_placement

# Scan chains
set lengths [eco_stitch_scan $::env(ECO_CHAINS)]
set file [open $::env(ECO_CHAIN_LENGTHS) w]
foreach chain $::env(ECO_CHAINS) length $lengths {
    puts $file "[join $chain :] $length"
    puts "ECO: chain [join $chain :] of $length flops"
}
close $file

# Clock, reset and scan enable from nearby buffers of their trees
set limit $::env(ECO_FANOUT_LIMIT)
set reach [ord::microns_to_dbu $::env(ECO_TREE_REACH)]
set buffers [eco_attach_trees $limit $reach]
puts "ECO: $buffers new tree buffers"
set file [open $::env(ECO_CLOCK_CELLS) w]
foreach name $::eco_clock_sinks {
    puts $file $name
}
if {[info exists ::eco_tree_cells(eco_clock_buffer)]} {
    foreach name $::eco_tree_cells(eco_clock_buffer) {
        puts $file $name
    }
}
close $file
detailed_placement
check_placement

eco_unlock_start
write_db $::env(ECO_OUT)
