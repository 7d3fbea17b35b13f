# ECO routing: incremental global route of the touched nets, detailed route, antenna
# repair, and the database that the flow's final steps take
source [file join [file dirname [info script]] eco_lib.tcl]

eco_read_design $::env(ECO_IN)

set fill_cells $::env(ECO_FILL_CELLS)
set fillers $::env(ECO_ROUTE_FILLERS)
set removed {}

# Global routes and antennas
set rerouted [eco_reroute_touched]
puts "ECO: $rerouted touched nets lost their wires"
eco_lock_start
eco_snapshot
repair_antennas $::env(ECO_DIODE_CELL)
lassign [eco_flag_changes] cells nets
puts "ECO: antenna repair on global routes added $cells cells"
if {$cells} {
    lappend removed {*}[eco_legalize $fillers ECO_ANTENNA_FILLER_ $fill_cells]
    eco_reroute_touched
}
eco_unlock_start

# Detailed route, and more diodes while antennas remain
set round 0
while {1} {
    detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
    set violations [check_antennas]
    puts "ECO: $violations antenna violations after detailed route round [incr round]"
    if {!$violations || $round >= 3} break
    eco_lock_start
    eco_snapshot
    repair_antennas $::env(ECO_DIODE_CELL)
    lassign [eco_flag_changes] cells nets
    if {$cells} {
        lappend removed {*}[eco_legalize $fillers ECO_ANTENNA_FILLER_${round}_ $fill_cells]
    }
    eco_reroute_touched
    eco_unlock_start
}

set file [open $::env(ECO_REMOVED_FILLERS) w]
foreach name $removed {
    puts $file $name
}
close $file

global_connect
check_placement
write_db $::env(ECO_OUT)
write_sdc $::env(ECO_OUT_SDC)
