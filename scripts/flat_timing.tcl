# Flat timing of one mode and corner: every level's final netlist and parasitics in one session

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

read_spef $::env(FLAT_TOP_SPEF)
foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
    read_spef -path $instance $spef
}

# The constraints are read once the parasitics are in, so that port loads are timed right.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

report_parasitic_annotation -report_unannotated

# Outputs left open, such as the spare cells', have no net and so no parasitics.
foreach pin [get_pins -hierarchical -filter "direction == output"] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
        puts "open_output [get_full_name $pin]"
    }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 3
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 3
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
