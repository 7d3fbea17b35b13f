# After the clock tree, 120 MHz grade

# Read registers behind their SRAM
# At 8.333 ns the SRAM's clock-to-DOUT leaves the read path no margin, so the registers on
# A_DOUT are clocked a planned 0.15 to 0.3 ns after their SRAM, paid for by the lane paths
# behind them. The tree builder takes no per-sink target, so the offset is built here. The
# tree's inverter that drives each SRAM's clock pin gets a twin (the trunk) on the same input
# net, at the read registers, and the trunk drives one leaf buffer per eight registers along
# the pin edge. The shared clock path then ends at the net that feeds both inverters, the
# offset is the leaf buffer plus the trunk's delay over the SRAM's inverter, and the two
# masters below set it. The SRAM's clock pin stays the only load of its inverter, which caps
# its slew.
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set trunk_master sg13g2_inv_8
set leaf_master sg13g2_buf_4
set group_size 8
set fanout_limit 8

set block [ord::get_db_block]
set db [ord::get_db]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
if {[llength $srams] != 2} {
    error "expected two $sram_master, found [llength $srams]"
}

set old_leaves {}
set index 0
foreach sram $srams {
    set sram_clock [[$sram findITerm A_CLK] getNet]

    # Registers on the SRAM's data outputs, each alone on its bit
    set registers {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "D"} {
            error "[$sram getName]/[[$iterm getMTerm] getName] does not drive a register's D pin alone"
        }
        lappend registers [$loads getInst]
    }

    # Trunk: a twin of the SRAM's tree inverter, on the same input net, at the registers' centre
    set sram_driver NULL
    foreach iterm [$sram_clock getITerms] {
        if {[$iterm isOutputSignal]} {
            set sram_driver [$iterm getInst]
        }
    }
    if {$sram_driver eq "NULL" || ![string match sg13g2_inv_* [[$sram_driver getMaster] getName]]} {
        error "[$sram_clock getName] is not driven by a tree inverter"
    }
    set parent [[$sram_driver findITerm A] getNet]
    set sum_x 0
    set sum_y 0
    foreach register $registers {
        lassign [$register getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $registers]
    set trunk [odb::dbInst_create $block [$db findMaster $trunk_master] read_clock_trunk_$index]
    set trunk_net [odb::dbNet_create $block read_clock_trunk_net_$index]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect $parent
    [$trunk findITerm Y] connect $trunk_net
    $trunk setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $trunk setPlacementStatus PLACED

    # Leaf buffers, eight registers each in order along the edge
    set ordered [lsort -integer -index 1 [lmap register $registers {list $register [lindex [$register getLocation] 0]}]]
    set group 0
    for {set first 0} {$first < $count} {incr first $group_size} {
        set members [lmap entry [lrange $ordered $first [expr {$first + $group_size - 1}]] {lindex $entry 0}]
        set leaf [odb::dbInst_create $block [$db findMaster $leaf_master] read_clock_leaf_${index}_$group]
        set leaf_net [odb::dbNet_create $block read_clock_leaf_net_${index}_$group]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $trunk_net
        [$leaf findITerm X] connect $leaf_net
        set sum_x 0
        set sum_y 0
        foreach register $members {
            set clock_pin [$register findITerm CLK]
            foreach driver [[$clock_pin getNet] getITerms] {
                if {[$driver isOutputSignal]} {
                    lappend old_leaves [$driver getInst]
                }
            }
            $clock_pin disconnect
            $clock_pin connect $leaf_net
            lassign [$register getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set members_count [llength $members]
        $leaf setLocation [expr {$sum_x / $members_count}] [expr {$sum_y / $members_count}]
        $leaf setPlacementStatus PLACED
        incr group
    }
    if {$group > $fanout_limit} {
        error "trunk $index drives $group leaves, over the fanout limit of $fanout_limit"
    }
    foreach net [list $sram_clock $parent] {
        set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
        if {$loads > $fanout_limit} {
            error "[$net getName] drives $loads pins, over the fanout limit of $fanout_limit"
        }
    }
    puts "read registers: [$sram getName] $count registers, trunk [$trunk getName] beside [$sram_driver getName] on [$parent getName], $group leaves"
    incr index
}

# Tree buffers left without loads
foreach old [lsort -unique $old_leaves] {
    set output NULL
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output ne "NULL" && [llength [$output getITerms]] == 1} {
        puts "read registers: removed empty tree buffer [$old getName]"
        odb::dbInst_destroy $old
        odb::dbNet_destroy $output
    }
}

# Port budgets after the clock tree
# The constraints count port delays from the tree's mean arrival, which exists only now,
# so they are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SCORE_TILE_SDC)
repair_timing_helper
detailed_placement
