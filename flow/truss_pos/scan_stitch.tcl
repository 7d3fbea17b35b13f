# Scan chains of the top, stitched by location after the first global placement
# Chain k enters at the core side of pad ev_data[k], runs through one quarter of the top's
# scan flops, the quarter of the core nearest u_tile<k>, and then into that tile's
# scan_in. The tile's scan_out already reaches res_data[k] through the test-mode mux.

proc box_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {iterm} {
    box_center [$iterm getBBox]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock domain in test mode (ev, spi or clk) and edge of a flop, traced back from its
# clock pin through buffers, inverters and clock gates to a test clock mux or a pad.
proc clock_domain {flop} {
    set inversions 0
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[string match *u_ev_clock_mux* [$inst getName]]} {
            return [list ev [expr {$inversions % 2}]]
        }
        if {[string match *u_spi_clock_mux* [$inst getName]]} {
            return [list spi [expr {$inversions % 2}]]
        }
        switch -glob [[$inst getMaster] getName] {
            sg13g2_inv_* { incr inversions; set input A }
            sg13g2_buf_* { set input A }
            sg13g2_slgcp_* { set input CLK }
            default { break }
        }
        set net [[$inst findITerm $input] getNet]
    }
    list clk [expr {$inversions % 2}]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc connect_scan_input {inst net} {
    set iterm [$inst findITerm SCD]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Nearest-neighbour walk through units from a start point
proc walk {units start} {
    set order {}
    lassign $start x y
    while {[llength $units]} {
        set best 0
        set best_distance inf
        set index 0
        foreach unit $units {
            set distance [expr {abs([dict get $unit x] - $x) + abs([dict get $unit y] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $units $best]
        lappend order $unit
        set units [lreplace $units $best $best]
        set x [dict get $unit x]
        set y [dict get $unit y]
    }
    return $order
}

# Lockup latch, open while the launching flop's clock is low, so that the next domain or
# the tile takes the bit half a cycle after it left.
proc lockup_latch {name data clock position} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    set high [odb::dbNet_create $block ${name}_high]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect $clock
    lassign $position x y
    foreach cell [list $latch $tie] {
        $cell setLocation [expr {int($x)}] [expr {int($y)}]
        $cell setPlacementStatus PLACED
    }
    return [output_net $latch Q]
}

set block [ord::get_db_block]

# Scan flops, each synchronizer's two stages kept together
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set second_stages {}
foreach flop $flops {
    if {[string match *first_stage* [$flop getName]]} {
        foreach iterm [[output_net $flop Q] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D"} {
                dict set second_stages [$flop getName] [$iterm getInst]
            }
        }
    }
}
set followers [lmap second [dict values $second_stages] {$second getName}]
set units {}
foreach flop $flops {
    if {[lsearch -exact $followers [$flop getName]] >= 0} {
        continue
    }
    set members [list $flop]
    if {[dict exists $second_stages [$flop getName]]} {
        lappend members [dict get $second_stages [$flop getName]]
    }
    lassign [box_center [$flop getBBox]] x y
    lassign [clock_domain $flop] domain falling
    lappend units [dict create flops $members x $x y $y domain $domain falling $falling]
}

# Halves of a list of units along x or y, with equal numbers of flops
proc halves {units axis} {
    set units [lsort -command [list apply {{axis a b} {
        expr {[dict get $a $axis] < [dict get $b $axis] ? -1 : 1}
    }} $axis] $units]
    set total 0
    foreach unit $units {
        incr total [llength [dict get $unit flops]]
    }
    set count 0
    set index 0
    foreach unit $units {
        if {2 * $count >= $total} {
            break
        }
        incr count [llength [dict get $unit flops]]
        incr index
    }
    list [lrange $units 0 [expr {$index - 1}]] [lrange $units $index end]
}

# Quarters: west and east halves by x, each split into south and north by y
set quarters {}
foreach side [halves $units x] {
    lappend quarters {*}[halves $side y]
}
# quarters: west-south, west-north, east-south, east-north; tiles 0 SW, 1 SE, 2 NW, 3 NE
set chain_quarters [list [lindex $quarters 0] [lindex $quarters 2] [lindex $quarters 1] [lindex $quarters 3]]

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains of truss_pos, written by flow/truss_pos/scan_stitch.tcl"
puts $report "# chain position instance domain edge"
set lengths {}

for {set k 0} {$k < 4} {incr k} {
    # Until stitched, the tile's scan_in hangs on the pad's core side.
    set tile [$block findInst u_tile$k]
    set tile_input [$tile findITerm scan_in]
    set pad_net [$tile_input getNet]
    set pad_output [driver_of $pad_net]
    while {$pad_output ne "" && [string match {sg13g2_[bi][un][fv]_*} [[[$pad_output getInst] getMaster] getName]]} {
        set pad_output [driver_of [[[$pad_output getInst] findITerm A] getNet]]
    }
    if {$pad_output eq "" || ![[[$pad_output getInst] getMaster] isPad]} {
        error "u_tile$k/scan_in is not on the core side of a pad"
    }
    set start [pin_center $pad_output]

    # Falling-edge flops lead, then the event, SPI and core domains; the core domain is
    # walked back from the tile so that the chain ends next to it.
    set groups {}
    foreach key {falling ev spi clk} {
        dict set groups $key {}
    }
    foreach unit [lindex $chain_quarters $k] {
        set key [expr {[dict get $unit falling] ? "falling" : [dict get $unit domain]}]
        dict lappend groups $key $unit
    }
    set order {}
    set position $start
    foreach key {falling ev spi} {
        set walked [walk [dict get $groups $key] $position]
        if {[llength $walked]} {
            lappend order {*}$walked
            set last [lindex $walked end]
            set position [list [dict get $last x] [dict get $last y]]
        }
    }
    lappend order {*}[lreverse [walk [dict get $groups clk] [pin_center $tile_input]]]

    set net $pad_net
    set previous ""
    set latches 0
    set index 0

    foreach unit $order {
        set domain [dict get $unit domain]
        if {$previous ne "" && $domain ne [dict get $previous domain]} {
            set from [lindex [dict get $previous flops] end]
            set net [lockup_latch scan_lockup_${k}_$latches [output_net $from Q] \
                [[$from findITerm CLK] getNet] [box_center [$from getBBox]]]
            puts $report "$k [incr index] scan_lockup_${k}_$latches latch low"
            incr latches
        }
        foreach flop [dict get $unit flops] {
            connect_scan_input $flop $net
            set net [output_net $flop Q]
            set edge [expr {[dict get $unit falling] ? "falling" : "rising"}]
            puts $report "$k [incr index] [$flop getName] $domain $edge"
        }
        set previous $unit
    }

    # Into the tile behind a lockup latch, since the top's and the tile's trees meet
    # only at the tile's clock pin.
    set from [lindex [dict get $previous flops] end]
    set net [lockup_latch scan_lockup_${k}_$latches [output_net $from Q] [[$from findITerm CLK] getNet] \
        [box_center [$from getBBox]]]
    puts $report "$k [incr index] scan_lockup_${k}_$latches latch low"
    incr latches
    $tile_input disconnect
    $tile_input connect $net
    puts $report "$k [incr index] u_tile$k/scan_in tile -"

    set flop_count [expr {$index - $latches - 1}]
    lappend lengths "chain $k: $flop_count top flops, $latches lockup latches, then u_tile$k"
}
foreach line $lengths {
    puts $report "# $line"
    puts "Scan: $line"
}
close $report
