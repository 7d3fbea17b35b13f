# Scan chain
# One chain from scan_in to scan_out through every scan flop, in rows of 40 um taken
# alternately west to east and east to west, so that each link is short.
set block [ord::get_db_block]
set row_band [ord::microns_to_dbu 40.0]

set flops {}
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} continue
    lassign [$inst getLocation] x y
    set band [expr {$y / $row_band}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $key $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

set scan_in [$block findBTerm scan_in]
set previous [$scan_in getNet]
if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in]
    $scan_in connect $previous
}
foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $previous
    }
}

# scan_out is tied low in the RTL, and placement may have put a port buffer behind the tie
set port_net [[$block findBTerm scan_out] getNet]
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
set input [$driver findITerm A]
if {$input eq "NULL"} {
    odb::dbInst_destroy $driver
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_out_buffer]
    [$driver findITerm X] connect $port_net
    lassign [[lindex $flops end 2] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
} else {
    set tie_net [$input getNet]
    $input connect $previous
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {![llength [$tie_net getITerms]]} {
        odb::dbNet_destroy $tie_net
    }
}
[$driver findITerm A] connect $previous
puts "Scan: one chain of [llength $flops] flops"
