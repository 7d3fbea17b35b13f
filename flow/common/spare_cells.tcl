# Spare cell clusters on a grid over the standard-cell regions
# The level's hook sets spare_regions (name and box in um, one entry each),
# spare_clock_net (the clock net of the flops) and spare_clock_near (a clock net and a
# point in um, for each domain whose flop goes in the cluster nearest that point), then
# sources this file after global placement.
#
# Every cluster gets the same cells, named spare_<cluster>_<kind>. Their inputs are held by
# the cluster's own tie cells, at most eight pins a tie to keep to the kit's fanout limit.
# The flop's reset is held inactive, and its clock pin is a sink of its domain's tree. The
# clusters are legalized with the rest and then fixed, and the gates are dont_touch so that
# no repair resizes or removes them. The flop is left free, because a dont_touch flop
# stops the tree builder.

set spare_pitch_um 200.0
set spare_tie_fanout 8

# Kind, master and the inputs held low
set spare_kinds {
    inv1   sg13g2_inv_1          {A}
    inv2   sg13g2_inv_2          {A}
    buf2   sg13g2_buf_2          {A}
    buf4   sg13g2_buf_4          {A}
    nand2  sg13g2_nand2_1        {A B}
    nor2   sg13g2_nor2_1         {A B}
    nand4  sg13g2_nand4_1        {A B C D}
    nor4   sg13g2_nor4_1         {A B C D}
    a21oi  sg13g2_a21oi_1        {A1 A2 B1}
    o21ai  sg13g2_o21ai_1        {A1 A2 B1}
    xor2   sg13g2_xor2_1         {A B}
    mux2   sg13g2_mux2_1         {A0 A1 S}
    delay  sg13g2_dlygate4sd3_1  {A}
    flop   sg13g2_sdfrbpq_1      {D SCD SCE}
    diode  sg13g2_antennanp      {}
}

set block [ord::get_db_block]
set db [ord::get_db]

# Cluster centres
# Each region gets the whole number of columns and rows nearest to its size over the pitch,
# at least one, so the pitch stays close to the plan's whatever the region's shape.
set clusters {}
foreach {region x0 y0 x1 y1} $spare_regions {
    set columns [expr {max(1, round(($x1 - $x0) / $spare_pitch_um))}]
    set rows [expr {max(1, round(($y1 - $y0) / $spare_pitch_um))}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
            set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
            lappend clusters [format "%s_r%02dc%d" $region $row $column] $x $y
        }
    }
}

# Clock of each cluster's flop
set flop_clocks {}
foreach {net point} $spare_clock_near {
    lassign $point px py
    set best ""
    set best_distance inf
    foreach {cluster x y} $clusters {
        set distance [expr {hypot($x - $px, $y - $py)}]
        if {$distance < $best_distance && ![dict exists $flop_clocks $cluster]} {
            set best $cluster
            set best_distance $distance
        }
    }
    dict set flop_clocks $best $net
    puts "Spare cells: the flop of $best is on [$net getName]"
}

# Cells of a cluster, placed side by side in the row at the centre
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spares {}
set untouched {}
foreach {cluster x y} $clusters {
    set cells {}
    set low_pins {}
    foreach {kind master_name inputs} $spare_kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare cells: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
        lappend cells $inst
        foreach pin $inputs {
            lappend low_pins [$inst findITerm $pin]
        }
        if {$kind eq "flop"} {
            set clock_net [expr {[dict exists $flop_clocks $cluster] ? \
                [dict get $flop_clocks $cluster] : $spare_clock_net}]
            [$inst findITerm CLK] connect $clock_net
            set tie [odb::dbInst_create $block $tie_high spare_${cluster}_tiehi]
            set net [odb::dbNet_create $block spare_${cluster}_high]
            [$tie findITerm L_HI] connect $net
            [$inst findITerm RESET_B] connect $net
            lappend cells $tie
        } else {
            lappend untouched $inst
        }
    }
    set tie_count [expr {([llength $low_pins] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set index 0} {$index < $tie_count} {incr index} {
        set tie [odb::dbInst_create $block $tie_low spare_${cluster}_tielo$index]
        set net [odb::dbNet_create $block spare_${cluster}_low$index]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $low_pins [expr {$index * $spare_tie_fanout}] \
                [expr {($index + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend cells $tie
    }

    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set left [expr {[ord::microns_to_dbu $x] - $width / 2}]
    set left [expr {$left - $left % $site_width}]
    set bottom [ord::microns_to_dbu $y]
    foreach inst $cells {
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
        lappend spares $inst
    }
}

# Supplies, and legal places for the spares, which then stay where they are
global_connect
detailed_placement
foreach inst $spares {
    $inst setPlacementStatus FIRM
}
foreach inst $untouched {
    $inst setDoNotTouch 1
}
puts "Spare cells: [expr {[llength $clusters] / 3}] clusters, [llength $spares] cells"
