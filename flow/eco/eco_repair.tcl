# ECO repair: slew, load, setup and hold of the new logic, with new buffers on new nets,
# then the start fillers back wherever no new cell stands
source [file join [file dirname [info script]] eco_lib.tcl]

eco_read_design $::env(ECO_IN)

eco_lock_start
set held [eco_hold_start]
puts "ECO: $held start nets and every start cell held"

set rerouted [eco_reroute_touched]
puts "ECO: $rerouted touched nets lost their wires"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair
eco_snapshot
repair_design
repair_timing -setup -skip_pin_swap -skip_gate_cloning \
    -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
lassign [eco_flag_changes] cells nets
puts "ECO: repair added $cells cells and changed $nets nets"

eco_reroute_touched
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Fillers
set removed [eco_restore_fillers $::env(ECO_FILLERS) ECO_FILLER_ $::env(ECO_FILL_CELLS)]
set file [open $::env(ECO_REMOVED_FILLERS) w]
foreach name $removed {
    puts $file $name
}
close $file
check_placement

eco_release_start
eco_unlock_start
write_db $::env(ECO_OUT)
