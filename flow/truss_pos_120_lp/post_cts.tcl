# After the clock tree, low-power revision: clock leaves sized for power, then the grade's
# steps
set ::clock_leaf_span 100.0
source [file join [file dirname [info script]] .. common clock_leaves.tcl]
source [file join [file dirname [info script]] .. truss_pos_120 post_cts.tcl]
