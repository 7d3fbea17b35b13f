# After global placement, 120 MHz grade: the tile's scan chain, then the spare cells
source [file join [file dirname [info script]] .. score_tile scan_stitch.tcl]

# Lane band between the two SRAMs' pin edges, less the pin-edge halo
set block [ord::get_db_block]
set halo [expr {$::env(SCORE_TILE_PIN_EDGE_HALO)}]
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend sram_boxes [$inst getBBox]
    }
}
if {[llength $sram_boxes] != 2} {
    error "spare cells: expected two SRAMs, found [llength $sram_boxes]"
}
set lower [lindex [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $sram_boxes] 0]
set upper [lindex [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $sram_boxes] 1]
set core [$block getCoreArea]
set spare_regions [list band \
    [ord::dbu_to_microns [$core xMin]] [expr {[ord::dbu_to_microns [$lower yMax]] + $halo}] \
    [ord::dbu_to_microns [$core xMax]] [expr {[ord::dbu_to_microns [$upper yMin]] - $halo}]]

# The tile's one clock is its gated clk, the net on most register clock pins.
set sinks {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    dict incr sinks [$clock_pin getNet]
}
set gated_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $sinks] 0]
puts "Spare cells: flops on [$gated_clock getName] ([dict get $sinks $gated_clock] sinks)"
set spare_clock_net $gated_clock
set spare_clock_near {}

source [file join [file dirname [info script]] .. common spare_cells.tcl]
