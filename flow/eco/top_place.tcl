# ECO top placement: new cells among the locked start cells, the new flops in the top's
# four scan chains, clocks from leaves of the built tree, and diodes at the new tile pins
source [file join [file dirname [info script]] eco_lib.tcl]

eco_read_design $::env(ECO_IN) 0

eco_lock_start
eco_remove_fillers $::env(ECO_FILLERS)

# New cells
# The changed logic joins registers up to a millimetre apart, such as the two survivors
# of the final compare, and cells seeded at the mean of their neighbours zigzag between
# such ends. A global placement of the new cells alone, from their seeds and among the
# locked start cells, packs each cone along its path.
set seeded [eco_seed_places]
puts "ECO: $seeded new cells seeded"
global_placement -incremental -density $::env(ECO_PLACE_DENSITY) -skip_routability
detailed_placement

# Scan chains
# Each chain of the top runs from an input pad through a quarter of the core and ends in
# its tile's scan_in, with lockup latches between clock domains and in front of the tile.
# The new flops are core clock flops, so a run of them may only go in front of a start
# flop on the rising core clock, as the frozen stitching recorded it, and never between
# the two stages of a synchronizer.
proc chain_candidates {path chains} {
    set block [eco_block]
    set candidates [dict create]
    set previous ""
    set file [open $path r]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line]} continue
        lassign $line chain position name domain edge
        set behind_first_stage [string match "*first_stage*" $previous]
        set previous $name
        if {$domain ne "clk" || $edge ne "rising" || $behind_first_stage} continue
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
            dict lappend candidates $chain $inst
        }
    }
    close $file
    if {[dict size $candidates] != $chains} {
        error "$path gives core clock flops for [dict size $candidates] chains, not $chains"
    }
    return $candidates
}

proc run_cost {run flop} {
    set link [[$flop findITerm SCD] getNet]
    expr {[eco_distance [eco_place_of_net_driver $link] [eco_centre [lindex $run 0]]] \
        + [eco_distance [eco_centre [lindex $run end]] [eco_centre $flop]]}
}

proc best_break {run flops} {
    set best ""
    foreach flop $flops {
        set cost [run_cost $run $flop]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $flop]
        }
    }
    return $best
}

proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [linsert $rest 0 $item]
        }
    }
    return $result
}

# The top's part of a chain, traced back from its tile's scan input to the pad
proc trace_back {tile} {
    set net [[[eco_find_inst $tile] findITerm $::env(ECO_SCAN_IN_PIN)] getNet]
    set flops 0
    set latches 0
    for {set steps 0} {$steps < 100000} {incr steps} {
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
            error "the chain into $tile breaks after $flops flops at [$net getName]"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isPad]} {
            return [list $flops $latches]
        }
        if {[$inst findITerm SCD] ne "NULL"} {
            incr flops
            set net [[$inst findITerm SCD] getNet]
        } elseif {[$inst findITerm GATE_N] ne "NULL"} {
            incr latches
            set net [[$inst findITerm D] getNet]
        } elseif {[eco_is_tree_cell $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "the chain into $tile runs through [$inst getName] ([$master getName])"
        }
    }
    error "the chain into $tile does not end"
}

set tiles $::env(ECO_SCAN_TILES)
set chains [llength $tiles]
set candidates [chain_candidates $::env(ECO_START_CHAINS) $chains]
set new {}
foreach inst [eco_new_insts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend new $inst
    }
}
set new [eco_scan_order $new]

# A new flop on a clock net that start flops share joins the chain right after one of them,
# so that a flop of the falling edge shifts among its own kind and not between two of the
# rising edge, where it would pass its bit on in the same cycle.
set beside {}
foreach inst $new {
    set clock [[$inst findITerm CLK] getNet]
    foreach iterm [$clock getITerms] {
        set neighbour [$iterm getInst]
        if {$neighbour eq $inst || [eco_flagged $neighbour eco_new] || [$neighbour findITerm SCD] eq "NULL"} continue
        set link [[$neighbour findITerm Q] getNet]
        set next ""
        foreach load [$link getITerms] {
            if {[[$load getMTerm] getName] eq "SCD" && [$load getInst] ne $inst} {
                set next [$load getInst]
            }
        }
        if {$next eq ""} continue
        set output [[$inst findITerm Q] getNet]
        if {$output eq "NULL"} {
            set output [eco_create_net "scan_[$inst getName]"]
            eco_connect $inst Q $output
        }
        eco_connect $inst SCD $link
        eco_connect $next SCD $output
        lappend beside $inst
        puts "ECO: new flop [$inst getName] in its chain after [$neighbour getName], on the same\
            clock net [$clock getName]"
        break
    }
}
set new [lmap inst $new {if {$inst in $beside} continue; set inst}]
set size [expr {([llength $new] + $chains - 1) / $chains}]
set runs {}
for {set index 0} {$index < $chains} {incr index} {
    lappend runs [lrange $new [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
}

# Runs go to the chains in the order that costs the least wire in all
set best ""
foreach order [permutations [dict keys $candidates]] {
    set total 0
    set breaks {}
    foreach run $runs chain $order {
        if {![llength $run]} {
            lappend breaks {}
            continue
        }
        set choice [best_break $run [dict get $candidates $chain]]
        set total [expr {$total + [lindex $choice 0]}]
        lappend breaks $choice
    }
    if {$best eq "" || $total < [lindex $best 0]} {
        set best [list $total $order $breaks]
    }
}
lassign $best total order breaks
foreach run $runs chain $order choice $breaks {
    if {![llength $run]} continue
    lassign $choice cost flop
    set previous [[$flop findITerm SCD] getNet]
    foreach inst $run {
        eco_connect $inst SCD $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [eco_create_net "scan_[$inst getName]"]
            eco_connect $inst Q $previous
        }
    }
    eco_connect $flop SCD $previous
    puts "ECO: [llength $run] new flops in chain $chain before [$flop getName],\
        [format %.1f [ord::dbu_to_microns $cost]] um of links"
}

set file [open $::env(ECO_CHAIN_LENGTHS) w]
puts $file "# chain top_flops lockup_latches tile"
set chain 0
foreach tile $tiles {
    lassign [trace_back $tile] flops latches
    puts $file "$chain $flops $latches $tile"
    puts "ECO: chain $chain of $flops top flops and $latches lockup latches into $tile"
    incr chain
}
close $file

# Clock branches of the new flops
# A new leaf buffer on a start net slows the start leaves that the net drives, and the
# search branch's 192 new flops filled such nets up to inverters of size 2, whose late
# leaves then missed hold on start paths. The new flops get a small tree of their own
# instead, copied from the start tree so that they are clocked at its depth: groups of up
# to eight nearby flops each take a copy of a leaf buffer, and up to eight such groups
# share a copy of the driver path above the nearest start leaf, hung on the first net up
# that path that has room and a driver of size 4 or more. A start net so gets one load
# for every 64 new flops.
proc driver_input {net} {
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![eco_is_tree_cell [$driver getInst]]} {
        return ""
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc strong_driver {net} {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
        return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [$master isPad]} {
        return 1
    }
    return [expr {[regexp {_(\d+)$} [$master getName] -> size] && $size >= 4}]
}

# A root that drives start flops itself, such as an inverted clock that is one leaf, counts
# as a leaf although the new flops' pins on it mark it touched.
proc start_leaves {root} {
    set leaves {}
    dict for {net polarity} [eco_tree $root] {
        if {$polarity || ($net ne $root && [eco_flagged $net eco_touched])} continue
        foreach iterm [eco_loads $net] {
            set inst [$iterm getInst]
            if {![eco_is_tree_cell $inst] && ![eco_flagged $inst eco_new]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

# Groups of up to size items in placement order, each the first item left and its nearest
proc near_groups {items places size} {
    set groups {}
    while {[llength $items]} {
        set first [dict get $places [lindex $items 0]]
        set near [lsort -real -index 0 [lmap item $items {
            list [eco_distance $first [dict get $places $item]] $item
        }]]
        set group [lmap pair [lrange $near 0 [expr {$size - 1}]] {lindex $pair 1}]
        lappend groups $group
        set items [lmap item $items {if {$item in $group} continue; set item}]
    }
    return $groups
}

proc copy_driver {net input place} {
    set driver [[eco_driver $net] getInst]
    set buffer [eco_create_inst "eco_clock_branch_[incr ::branch_cells]" [[$driver getMaster] getName]]
    lappend ::branch_names [$buffer getName]
    set output [eco_create_net "eco_clock_branch_net_$::branch_cells"]
    $output setSigType CLOCK
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            eco_connect $buffer [[$iterm getMTerm] getName] $input
        } elseif {[$iterm isOutputSignal]} {
            eco_connect $buffer [[$iterm getMTerm] getName] $output
        }
    }
    lassign $place x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $output
}

proc clock_branch {groups places leaves limit} {
    set centre [eco_mean [lmap group $groups {dict get $places $group}]]
    set best ""
    foreach leaf $leaves {
        set distance [eco_distance $centre [eco_centre [[eco_driver $leaf] getInst]]]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
        }
    }
    set leaf [lindex $best 1]
    set path [list [driver_input $leaf]]
    set input [driver_input [lindex $path 0]]
    while {$input ne "" && ([eco_load_count $input] >= $limit || ![strong_driver $input])} {
        lappend path $input
        set input [driver_input $input]
    }
    if {[lindex $path 0] eq "" || $input eq ""} {
        error "no net above [$leaf getName] has room for a clock branch"
    }
    foreach net [lreverse $path] {
        set input [copy_driver $net $input $centre]
    }
    foreach group $groups {
        set output [copy_driver $leaf $input [dict get $places $group]]
        foreach pin $group {
            eco_connect [$pin getInst] [[$pin getMTerm] getName] $output
        }
    }
}

set limit $::env(ECO_FANOUT_LIMIT)
set ::branch_cells 0
set ::branch_names {}
set clock_pins [dict create]
foreach inst [eco_new_insts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm isClocked] && [$iterm getNet] ne "NULL"} {
            dict lappend clock_pins [$iterm getNet] $iterm
        }
    }
}
dict for {root pins} $clock_pins {
    set leaves [start_leaves $root]
    if {![llength $leaves]} {
        error "the clock net [$root getName] of new flops has no tree"
    }
    if {$leaves eq [list $root] && [eco_load_count $root] <= $limit} {
        puts "ECO: [llength $pins] new flops of [$root getName] stay on it, a leaf with room"
        continue
    }
    set places [dict create]
    foreach pin $pins {
        dict set places $pin [eco_centre [$pin getInst]]
    }
    set pins [lmap inst [eco_scan_order [lmap pin $pins {$pin getInst}]] {$inst findITerm CLK}]
    set groups [near_groups $pins $places $limit]
    foreach group $groups {
        dict set places $group [eco_mean [lmap pin $group {dict get $places $pin}]]
    }
    set branches [near_groups $groups $places $limit]
    foreach branch $branches {
        clock_branch $branch $places $leaves $limit
    }
    puts "ECO: [llength $pins] new flops of [$root getName] on [llength $groups] new leaves in\
        [llength $branches] new branches"
}
puts "ECO: $::branch_cells clock buffers in the new branches"

# Reset and scan enable from nearby buffers of their trees
set reach [ord::microns_to_dbu $::env(ECO_TREE_REACH)]
set crowded [dict create]
foreach inst [eco_new_insts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || [$iterm isClocked] || $net eq "NULL"} continue
        if {![string match eco_* [$net getName]] && [eco_load_count $net] > $limit} {
            dict lappend crowded $net $iterm
        }
    }
}
set ::eco_buffer_count 0
set ::eco_left_to_repair {}
set buffers 0
dict for {net pins} $crowded {
    incr buffers [eco_attach $pins $limit $reach 0 eco_tree_buffer]
}
puts "ECO: [dict size $crowded] start nets over the fanout limit, $buffers new buffers in their trees,\
    [llength $::eco_left_to_repair] new pins left to repair"

set file [open $::env(ECO_CLOCK_CELLS) w]
dict for {root pins} $clock_pins {
    foreach pin $pins {
        puts $file [[$pin getInst] getName]
    }
}
foreach name $::branch_names {
    puts $file $name
}
close $file

# Antenna diodes at the tiles' edges
# As in the frozen top, every tile input and every gate that a tile output drives has a
# diode beside it, because the tile's abstract carries no diffusion of its own. The new
# tile inputs and any new gate on a tile output get theirs here.
proc has_diode {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::env(ECO_DIODE_CELL)} {
            return 1
        }
    }
    return 0
}

proc add_diode {net x y} {
    set diode [eco_create_inst "antenna_eco_[incr ::diodes]" $::env(ECO_DIODE_CELL)]
    eco_connect $diode A $net
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
}

set diodes 0
set halo [ord::microns_to_dbu [expr {$::env(ECO_TILE_PIN_HALO) + 1.0}]]
set width [[[ord::get_db] findMaster $::env(ECO_DIODE_CELL)] getWidth]
foreach tile [[eco_block] getInsts] {
    if {![[$tile getMaster] isBlock]} continue
    set box [$tile getBBox]
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![eco_is_signal $iterm] || ![eco_flagged $net eco_touched]} continue
        if {[$iterm isInputSignal]} {
            if {[has_diode $net]} continue
            set pin [$iterm getBBox]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set x [expr {[$tile getOrient] eq "MY" ? [$box xMin] - $halo - $width : [$box xMax] + $halo}]
            add_diode $net $x $y
            continue
        }
        foreach load [eco_loads $net] {
            set gate [$load getInst]
            if {[eco_flagged $gate eco_new] && ![[$gate getMaster] isBlock]} {
                lassign [$gate getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "ECO: $diodes antenna diodes beside the tiles"

detailed_placement
check_placement

eco_unlock_start
write_db $::env(ECO_OUT)
