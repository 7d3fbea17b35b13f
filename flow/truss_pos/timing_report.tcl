# Timing of a saved stage of the top at one corner, for triage
# One corner a session, since the forwarded res_clk's latency mixes corners otherwise.

set platform $::env(PLATFORM_DIR)
set views $::env(TRUSS_POS_TILE_VIEWS)
set corner $::env(TRUSS_POS_CORNER)
set io_corners {slow sg13g2_io_slow_1p08V_3p0V_125C fast sg13g2_io_fast_1p32V_3p6V_m40C}
set cell_corners {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $views/score_tile.lef
read_liberty $platform/lib/[dict get $cell_corners $corner].lib
read_liberty $platform/lib/[dict get $io_corners $corner].lib
read_liberty $views/score_tile_$corner.lib
read_db $::env(TRUSS_POS_ODB)
read_sdc $::env(TRUSS_POS_SDC)
source $platform/setRC.tcl

# Parasitics by stage: placement estimate, extracted SPEF after routing
if {[info exists ::env(TRUSS_POS_SPEF)]} {
    read_spef $::env(TRUSS_POS_SPEF)
} else {
    estimate_parasitics -placement
}
if {[info exists ::env(TRUSS_POS_PROPAGATED)]} {
    set_propagated_clock [all_clocks]
}

# Summary
check_setup -verbose
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_skew

# Worst paths, each endpoint once
report_checks -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3

# Link ports
report_checks -to [get_ports {res_data* res_valid res_clk}] -fields {fanout cap slew} -digits 3
report_checks -path_delay min -to [get_ports {res_data* res_valid}] -fields {fanout cap slew} -digits 3
report_checks -path_delay min -from [get_ports {ev_data* ev_frame}] -fields {fanout cap slew} -digits 3
