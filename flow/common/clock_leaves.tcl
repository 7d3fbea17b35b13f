# Clock leaves sized for power
# The tree builder drives most leaves with buf_8 or inv_8, and in the tile the buf_8 leaves
# took half of the tree's power, most of it internal. A leaf whose loads lie within
# ::clock_leaf_span um of it takes the size 4 cell, which holds the slew limit there;
# repair after this resizes any path that needs more.
set leaf_sizes {sg13g2_buf_8 sg13g2_buf_4 sg13g2_inv_8 sg13g2_inv_4}
set leaf_db [ord::get_db]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || ![dict exists $leaf_sizes [[$inst getMaster] getName]]} continue
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output eq "NULL"} continue
    lassign [$inst getLocation] x_min y_min
    set x_max $x_min
    set y_max $y_min
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
    }
    set span [ord::dbu_to_microns [expr {$x_max - $x_min + $y_max - $y_min}]]
    if {$span <= $::clock_leaf_span} {
        $inst swapMaster [$leaf_db findMaster [dict get $leaf_sizes [[$inst getMaster] getName]]]
        incr resized
    }
}
puts "clock leaves: $resized leaves of size 8 within $::clock_leaf_span um took size 4"
