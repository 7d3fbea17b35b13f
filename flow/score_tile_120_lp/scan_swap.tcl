# After the floorplan, low-power revision: the tile's scan flops, then the clock gates
source [file join [file dirname [info script]] .. score_tile scan_swap.tcl]
set ::scan_enable_net scan_en
source [file join [file dirname [info script]] .. common clock_gate_test_enable.tcl]
