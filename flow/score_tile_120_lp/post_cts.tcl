# After the clock tree, low-power revision

# Read registers behind their SRAM
# The read register's clock comes through a row of gates, four registers each, whose
# enable is the registered read, and the gates are the offset. A branch cell, a twin of
# the driver above an SRAM's tree driver, takes that driver off its net; on the branch's
# net, cells of the SRAM driver's function (the trunks) each drive four of that SRAM's
# gates at their registers, and each gate drives its registers alone. The offset is then
# the gate plus the trunk's delay over the SRAM's driver. Buffers that the tree builder
# put behind a gate or ahead of one are taken out.
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set gate_master sg13g2_slgcp_1
set gates_per_trunk 4
set fanout_limit 8
# Trunks are size 4 whatever the SRAM's driver is: with four gates each they kept the
# offset within 0.25 ns, and size 8 trunks cost 0.12 mW (run tile-lp-3).
set trunk_sizes {0 sg13g2_buf_4 1 sg13g2_inv_4}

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

proc net_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no input"
}

# A cell of the same master as TWIN, at X Y, from net INPUT to a new net
proc twin_cell {twin name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [$twin getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [list $inst $net]
}

proc centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc load_count {net} {
    llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]
}

# SRAM drivers and the net above them
set sram_drivers {}
foreach sram $srams {
    set driver [net_driver [[$sram findITerm A_CLK] getNet]]
    if {$driver eq "NULL" || ![is_tree_cell $driver]} {
        error "[$sram getName]/A_CLK is not driven by a tree inverter or buffer"
    }
    dict set sram_drivers $sram $driver
}
# Branches: one for each net above the SRAM drivers, a twin of that net's driver on its
# input, which takes the SRAM drivers off the net and feeds the trunks
set branch_nets [dict create]
set old_buffers {}
set branch_index 0
foreach parent [lsort -unique [lmap driver [dict values $sram_drivers] {[input_pin $driver] getNet}]] {
    set parent_driver [net_driver $parent]
    if {$parent_driver eq "NULL" || ![is_tree_cell $parent_driver]} {
        error "[$parent getName] is not driven by a tree inverter or buffer"
    }
    set drivers [lsort -unique [lmap driver [dict values $sram_drivers] {
        expr {[[input_pin $driver] getNet] eq $parent ? $driver : [continue]}
    }]]
    set grandparent [[input_pin $parent_driver] getNet]
    lassign [centre $drivers] x y
    lassign [twin_cell $parent_driver read_clock_branch_$branch_index $grandparent $x $y] branch branch_net
    foreach driver $drivers {
        set pin [input_pin $driver]
        $pin disconnect
        $pin connect $branch_net
        dict set branch_nets $driver $branch_net
    }
    foreach net [list $parent $grandparent] {
        if {[load_count $net] > $fanout_limit} {
            error "[$net getName] drives [load_count $net] pins, over the fanout limit of $fanout_limit"
        }
    }
    if {[load_count $parent] == 0} {
        lappend old_buffers $parent_driver
    }
    puts "read registers: branch [$branch getName] beside [$parent_driver getName] for [llength $drivers] SRAM drivers"
    incr branch_index
}

set trunk_index 0
foreach sram $srams {
    # Registers on the SRAM's data outputs, each alone on its bit, and their gates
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

    set gate_registers [dict create]
    foreach register $registers {
        set driver [net_driver [[$register findITerm CLK] getNet]]
        while {$driver ne "NULL" && [[$driver getMaster] getName] ne $gate_master} {
            if {![is_tree_cell $driver]} {
                error "[$register getName] is clocked by [$driver getName], not by a read gate"
            }
            lappend old_buffers $driver
            set driver [net_driver [[input_pin $driver] getNet]]
        }
        if {$driver eq "NULL" || ![string match *u_read_gate* [$driver getName]]} {
            error "[$register getName] has no read gate on its clock"
        }
        dict lappend gate_registers $driver $register
    }

    # Each gate at its registers, driving them alone
    set placed_gates {}
    foreach gate [dict keys $gate_registers] {
        set members [dict get $gate_registers $gate]
        if {[llength $members] > $fanout_limit} {
            error "[$gate getName] drives [llength $members] read registers, over the fanout limit of $fanout_limit"
        }
        set gate_clock [[$gate findITerm GCLK] getNet]
        foreach register $members {
            set register_clock [$register findITerm CLK]
            if {[$register_clock getNet] ne $gate_clock} {
                $register_clock disconnect
                $register_clock connect $gate_clock
            }
        }
        set clock_pin [$gate findITerm CLK]
        set feed_driver [net_driver [$clock_pin getNet]]
        if {$feed_driver ne "NULL"} {
            lappend old_buffers $feed_driver
        }
        $clock_pin disconnect
        lassign [centre $members] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend placed_gates [list $gate $x]
    }

    # Trunks: eight gates each, in order along the SRAM's pin edge
    set ordered [lmap entry [lsort -integer -index 1 $placed_gates] {lindex $entry 0}]
    set sram_driver [dict get $sram_drivers $sram]
    for {set first 0} {$first < [llength $ordered]} {incr first $gates_per_trunk} {
        set chunk [lrange $ordered $first [expr {$first + $gates_per_trunk - 1}]]
        lassign [centre $chunk] x y
        set branch_net [dict get $branch_nets $sram_driver]
        lassign [twin_cell $sram_driver read_clock_trunk_$trunk_index $branch_net $x $y] trunk trunk_net
        $trunk swapMaster [$db findMaster [dict get $trunk_sizes [string match sg13g2_inv_* [[$sram_driver getMaster] getName]]]]
        foreach gate $chunk {
            [$gate findITerm CLK] connect $trunk_net
        }
        incr trunk_index
    }
    puts "read registers: [$sram getName] [llength $registers] registers, [dict size $gate_registers] gates, trunks beside [$sram_driver getName]"
}

foreach branch_net [lsort -unique [dict values $branch_nets]] {
    if {[load_count $branch_net] > $fanout_limit} {
        error "[$branch_net getName] drives [load_count $branch_net] pins, over the fanout limit of $fanout_limit"
    }
}
puts "read registers: $branch_index branches, $trunk_index trunks"

# Tree buffers left without loads, from the leaves up
set removed 1
while {$removed} {
    set removed 0
    foreach old [lsort -unique $old_buffers] {
        if {[lsearch -exact [$block getInsts] $old] < 0} continue
        set output NULL
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output ne "NULL" && [llength [$output getITerms]] == 1} {
            puts "read registers: removed empty tree buffer [$old getName]"
            set input [[input_pin $old] getNet]
            odb::dbInst_destroy $old
            odb::dbNet_destroy $output
            set old_buffers [lsearch -all -inline -not -exact $old_buffers $old]
            if {$input ne "NULL"} {
                set upstream [net_driver $input]
                if {$upstream ne "NULL" && [is_tree_cell $upstream]} {
                    lappend old_buffers $upstream
                }
            }
            set removed 1
        }
    }
}

# Clock leaves sized for power
set ::clock_leaf_span 150.0
source [file join [file dirname [info script]] .. common clock_leaves.tcl]

# Port budgets after the clock tree
# The constraints count port delays from the tree's mean arrival, which exists only now,
# so they are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SCORE_TILE_SDC)
repair_timing_helper
detailed_placement
