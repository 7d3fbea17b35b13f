# After the floorplan, low-power revision: the top's scan flops, then the clock gates
source [file join [file dirname [info script]] .. truss_pos scan_swap.tcl]
set ::scan_enable_net [$scan_enable getName]
source [file join [file dirname [info script]] .. common clock_gate_test_enable.tcl]
