# Timing of a saved stage at one corner, as sign-off reads a corner alone
set results $::env(TILE_RESULTS)
set platform $::env(PLATFORM_DIR)
set stage $::env(TILE_STAGE)
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_views $::env(TILE_LIBERTY)

if {$::env(TILE_CORNER) eq "slow"} {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $sram_views/${sram}_slow_1p08V_125C.lib
} else {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $sram_views/${sram}_fast_1p32V_m55C.lib
}
read_db $results/$stage.odb

# Port budgets count from the tree's mean arrival once the tree is built
set step [string index $stage 0]
set ::clock_tree_built [expr {$step >= 4}]
read_sdc $::env(TILE_SDC)
source $platform/setRC.tcl
if {$stage eq "5_1_grt"} {
    source [file join [file dirname [info script]] routing_layers.tcl]
    global_route
    estimate_parasitics -global_routing
} elseif {$step >= 5} {
    # The timer sees extracted wires only once they are read back as SPEF
    set spef $::env(TILE_REPORTS)/${stage}_$::env(TILE_CORNER).spef
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Slack
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Clock arrival at the SRAMs against the registers' mean
if {$::clock_tree_built} {
    puts "mean register clock arrival [format %.3f [mean_clock_arrival clk]]"
    foreach macro [get_cells -filter "ref_name == $sram" *] {
        report_arrival -digits 3 [get_pins -of_objects $macro -filter "name == A_CLK"]
    }
    report_clock_skew -digits 3
    report_clock_latency -digits 3
}

# Worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay min -fields {fanout capacitance slew} -digits 3

# Limits and constraints
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
report_design_area
