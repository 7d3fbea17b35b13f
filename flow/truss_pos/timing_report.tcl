# Slow-corner timing of a saved stage of the top, for triage

set platform $::env(PLATFORM_DIR)
set views $::env(TRUSS_POS_TILE_VIEWS)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $views/score_tile.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $views/score_tile_slow.lib
read_db $::env(TRUSS_POS_ODB)
read_sdc $::env(TRUSS_POS_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Summary
check_setup -verbose
report_wns
report_tns
report_worst_slack -min

# Worst paths, each endpoint once
report_checks -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3

# Register to register only
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 3 -fields {fanout cap slew} -digits 3
