# Timing of a saved stage at one corner, with estimated wires, as sign-off reads a corner alone
set results $::env(TILE_RESULTS)
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist

if {$::env(TILE_CORNER) eq "slow"} {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
} else {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $platform/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $results/$::env(TILE_STAGE).odb
read_sdc $::env(TILE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Slack
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3

# Limits and constraints
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
report_design_area
