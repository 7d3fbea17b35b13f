# After the clock tree

# Falling-edge capture flops of the event link
# The input pad passes a falling ev_clk about 1.2 ns later than a rising one. The flops that
# capture on that edge therefore take their clock from inverters on the root of the ev_clk
# tree, not from inverters at its leaves, to stay within the port skew of the rising-edge
# capture flops. Two inverters share the nine flops, as the kit allows a fanout of 8.
set block [ord::get_db_block]
set root [[[$block findInst u_clock_reset.u_ev_clock_mux.u_cell] findITerm X] getNet]
set falling_flops {}
foreach inst [$block getInsts] {
    if {[string match u_event_receiver.fall_* [$inst getName]]} {
        lappend falling_flops $inst
    }
}
set leaf_inverters {}
set half [expr {([llength $falling_flops] + 1) / 2}]
foreach part {0 1} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] ev_fall_clock_inverter_$part]
    set fall_clock [odb::dbNet_create $block ev_fall_clock_$part]
    $fall_clock setSigType CLOCK
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $fall_clock
    foreach flop [lrange $falling_flops [expr {$part * $half}] [expr {($part + 1) * $half - 1}]] {
        set clock_pin [$flop findITerm CLK]
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaf_inverters [$iterm getInst]
            }
        }
        $clock_pin disconnect
        $clock_pin connect $fall_clock
        lassign [$flop getLocation] x y
    }
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
}
foreach old [lsort -unique $leaf_inverters] {
    set output [[$old findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $old
        odb::dbNet_destroy $output
    }
}

# Constraints again, then repair
# The flow no longer knows SDC_FILE here, so the constraints come under a name of our own.
set ::clock_tree_built 1
read_sdc $::env(TRUSS_POS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Clock wires
# The tree builder puts every clock net above the registers on a double-spacing rule, since
# the tiles cover most of the core. On the tree's lower levels those wires overflowed global
# routing by a track or two at the channel's ends, so only the first four levels keep it.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [regexp {^clknet_(\d+)_} [$net getName] -> level]
        && $level >= 4} {
        $net setNonDefaultRule NULL
    }
}

# Antenna diodes at the tiles' edges
# The tile's abstract carries no diffusion of its own drivers, and the kit's deck does not
# see a long top wire on a tile pin, so every tile input and every gate that a tile output
# drives gets an sg13g2_antennanp beside it.
proc antenna_diode {name net x y} {
    set block [ord::get_db_block]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
}

set block [ord::get_db_block]
set diodes 0
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "score_tile"} {
        continue
    }
    set tile_box [$tile getBBox]
    set pin_halo [ord::microns_to_dbu [expr {$::env(TRUSS_POS_TILE_PIN_HALO) + 1.0}]]
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {[$tile getOrient] eq "MY"} {
                set x [expr {[$tile_box xMin] - $pin_halo - [ord::microns_to_dbu 1.44]}]
            } else {
                set x [expr {[$tile_box xMax] + $pin_halo}]
            }
            antenna_diode antenna_[$tile getName]_[incr diodes] $net $x $y
            continue
        }
        foreach load [$net getITerms] {
            set gate [$load getInst]
            if {![$load isInputSignal] || [[$gate getMaster] isBlock]} {
                continue
            }
            lassign [$gate getLocation] x y
            antenna_diode antenna_[$tile getName]_[incr diodes] $net $x $y
        }
    }
}
puts "Antenna diodes beside the tiles: $diodes"
global_connect
detailed_placement
