# Metal-only change: the touched nets routed on Metal2 to Metal4, every other wire held
# A net that loses a pin is routed anew, and stops the stage if it has wire above Metal4,
# because rerouting it would change the masks from Via4 up. METAL_REROUTE_TOP_LAYER lets
# such a net be routed anew up to that layer instead, and those masks then change.
# METAL_LET_MOVE lets the router move other nets up to that layer to make way. Antennas are cured with metal
# alone, and the stage stops if the router added or changed a cell or changed any other
# net's wire. Hold through the change is repaired with spare delay gates alone; a setup
# miss, or a hold miss with no spare delay gate in reach, stops the stage.
source [file join [file dirname [info script]] .. eco eco_lib.tcl]
source $::env(METAL_ROUTER_EDITS)

eco_read_design $::env(ECO_IN)
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $::env(METAL_TOP_LAYER)] getRoutingLevel]
set reroute_top_layer [eco_env METAL_REROUTE_TOP_LAYER $::env(METAL_TOP_LAYER)]
set reroute_level [[$tech findLayer $reroute_top_layer] getRoutingLevel]

# Shapes of a net's wire, in a fixed order, and the highest routing level that they use
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            lappend shapes [list via [[$shape getTechVia] getName] $x $y]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}

proc highest_level {shapes} {
    set tech [[ord::get_db] getTech]
    set level 0
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            set layer [[$tech findVia [lindex $shape 1]] getTopLayer]
        } else {
            set layer [$tech findLayer [lindex $shape 0]]
        }
        set level [expr {max($level, [$layer getRoutingLevel])}]
    }
    return $level
}

proc upper_shapes {shapes top_level} {
    set upper {}
    foreach shape $shapes {
        if {[highest_level [list $shape]] > $top_level} {
            lappend upper $shape
        }
    }
    return [lsort $upper]
}

proc cell_list {} {
    set cells {}
    foreach inst [[eco_block] getInsts] {
        lassign [$inst getLocation] x y
        lappend cells [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return [lsort $cells]
}

proc touched_names {} {
    lmap net [eco_touched_nets] {$net getName}
}

# The delta's new nets, by the prefixes of their names
proc is_new_net {name} {
    foreach pattern [eco_env METAL_NEW_NETS metal_*] {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc new_net_names {} {
    set names {}
    foreach name [touched_names] {
        if {[is_new_net $name]} {
            lappend names $name
        }
    }
    return $names
}

proc eco_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc worst_slack {through delay corner} {
    set slack none
    foreach path [find_timing_paths -through $through -path_delay $delay -corner $corner -group_path_count 1] {
        set path_slack [get_property $path slack]
        if {$slack eq "none" || $path_slack < $slack} {
            set slack $path_slack
        }
    }
    return $slack
}

# Every other net's wire and every cell, before any routing
set held {}
foreach net [[eco_block] getNets] {
    if {[$net isSpecial] || [lsearch -exact [touched_names] [$net getName]] >= 0} continue
    dict set held [$net getName] [wire_shapes $net]
}
set cells_before [cell_list]

# One routing pass over the touched nets
# Nets that lost a pin are routed anew, on Metal2 to Metal4 alone. Nets that only gained
# one keep their wire, which the router may change below Metal5 to add the branch; those
# without wire above Metal4 are held to the lower layers too, and the others keep their
# upper shapes. Returns the wire length routed anew.
proc route_touched {held cells_before top_level} {
    global reroute_top_layer reroute_level
    set block [eco_block]
    set cut {}
    set upper_cut {}
    set grown {}
    foreach net [eco_touched_nets] {
        if {[eco_flagged $net metal_cut] || [$net getWire] eq "NULL"} {
            set level [highest_level [wire_shapes $net]]
            if {$level > $reroute_level} {
                error "net [$net getName] loses a pin and has wire above $reroute_top_layer, so rerouting it would change the masks above"
            }
            lappend cut $net
            if {$level > $top_level} {
                lappend upper_cut $net
                puts "ECO: net [$net getName] loses a pin and has wire above $::env(METAL_TOP_LAYER); it is routed anew up to $reroute_top_layer"
            }
        } else {
            dict set grown [$net getName] [wire_shapes $net]
        }
    }
    set low_nets {}
    foreach net $cut {
        if {[lsearch -exact $upper_cut $net] < 0} {
            lappend low_nets $net
        }
    }
    if {[llength $upper_cut]} {
        route_nets_on_layers $::env(METAL_BOTTOM_LAYER)-$reroute_top_layer $upper_cut
    }
    dict for {name shapes} $grown {
        if {[highest_level $shapes] <= $top_level} {
            lappend low_nets [$block findNet $name]
        }
    }
    route_nets_on_layers $::env(METAL_BOTTOM_LAYER)-$::env(METAL_TOP_LAYER) $low_nets
    global_route -start_incremental
    foreach net $cut {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
    }
    global_route -end_incremental
    puts "ECO: [llength $cut] nets that lost a pin lost their wires, [dict size $grown] nets keep theirs and gain a branch"
    route_in_detail_metal_only $::env(ECO_DRC_REPORT)
    set antennas [check_antennas]
    puts "ECO: $antennas antenna violations after detailed route"

    # Nothing else moved
    set touched [touched_names]
    set changed {}
    dict for {name shapes} $held {
        if {[lsearch -exact $touched $name] < 0 && [wire_shapes [$block findNet $name]] ne $shapes} {
            lappend changed $name
        }
    }
    # With METAL_LET_MOVE, a held net that the router moved to make way stands if its wire
    # above the layer that nets may be routed anew up to is as it was.
    if {[llength $changed] && [eco_env METAL_LET_MOVE 0]} {
        set kept {}
        foreach name $changed {
            if {[upper_shapes [dict get $held $name] $reroute_level] eq [upper_shapes [wire_shapes [$block findNet $name]] $reroute_level]} {
                eco_flag [$block findNet $name] metal_moved
            } else {
                lappend kept $name
            }
        }
        puts "ECO: the router moved [expr {[llength $changed] - [llength $kept]}] held nets up to $reroute_top_layer to make way: [lrange $changed 0 9]"
        set changed $kept
    }
    if {[llength $changed]} {
        puts "ECO: the router moved [llength $changed] held nets: [lrange $changed 0 9]"
        return $changed
    }
    if {[cell_list] ne $cells_before} {
        error "the router added, removed, moved or changed cells"
    }
    dict for {name shapes} $grown {
        if {[upper_shapes $shapes $reroute_level] ne [upper_shapes [wire_shapes [$block findNet $name]] $reroute_level]} {
            error "net $name changed its wire above $reroute_top_layer"
        }
    }
    set length 0
    foreach net $cut {
        set shapes [wire_shapes $net]
        if {![llength $shapes] && [eco_load_count $net] == 0} {
            # a tie net whose every spare input was taken
            continue
        }
        if {![llength $shapes]} {
            error "net [$net getName] is not routed"
        }
        set limit [expr {[lsearch -exact $upper_cut $net] < 0 ? $top_level : $reroute_level}]
        if {[highest_level $shapes] > $limit} {
            error "net [$net getName] was routed above its layers"
        }
        incr length [[$net getWire] getLength]
    }
    if {$antennas} {
        error "$antennas antenna violations remain"
    }
    set held_count 0
    set moved_count 0
    dict for {name shapes} $held {
        if {[lsearch -exact $touched $name] >= 0} continue
        if {[eco_flagged [$block findNet $name] metal_moved]} {
            incr moved_count
        } else {
            incr held_count
        }
    }
    puts "ECO: [llength $cut] nets routed anew on $::env(METAL_BOTTOM_LAYER) to $::env(METAL_TOP_LAYER)\
        ([llength $upper_cut] of them up to $reroute_top_layer), [format %.1f [ord::dbu_to_microns $length]] um of wire,\
        [dict size $grown] nets with a branch added, $moved_count nets moved to make way;\
        $held_count other nets and every cell held"
    return {}
}

# Hold repair with spare delay gates
# A load pin of a new net that drives no new net itself, and whose extracted hold slack at
# either corner is under the margin, gets the nearest free spare delay gate, within reach
# of the load, in front of it. The routing is then taken back to the state before it, every repair so far is
# applied, and the touched nets are routed again in one pass, so that no held wire moves
# for a second pass. At most three rounds of repair are taken.
proc apply_repair {index inst_name pin gate_name} {
    set inst [eco_find_inst $inst_name]
    set gate [eco_find_inst $gate_name]
    set net [[$inst findITerm $pin] getNet]
    set tie [[$gate findITerm A] getNet]
    set delayed [eco_create_net metal_hold_$index]
    $gate setDoNotTouch 0
    eco_connect $gate A $net
    eco_connect $gate X $delayed
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    eco_connect $inst $pin $delayed
    $inst setDoNotTouch $kept
    $gate setDoNotTouch 1
    eco_flag $net metal_cut
    eco_flag $tie metal_cut
}

proc free_delay_gate {place reach taken} {
    set best ""
    set best_distance inf
    foreach inst [[eco_block] getInsts] {
        if {![string match spare_*_delay [$inst getName]] || [lsearch -exact $taken [$inst getName]] >= 0} continue
        set input [$inst findITerm A]
        if {[$input getNet] eq "NULL" || ![string match spare_*_low* [[$input getNet] getName]]} continue
        set centre [eco_centre $inst]
        if {[eco_distance $centre $place] > $reach} continue
        set distance [eco_distance $centre $place]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

set reach [ord::microns_to_dbu $::env(METAL_REACH_UM)]
set hold_margin $::env(METAL_HOLD_MARGIN)
define_process_corner -ext_model_index 0 X
keep_design_state unrouted
set repairs {}
set banned {}
set round 1
set retries 0
while {1} {
    if {[llength $repairs]} {
        return_to_design_state unrouted
        set index 0
        foreach {inst_name pin gate_name} $repairs {
            apply_repair [incr index] $inst_name $pin $gate_name
        }
    }
    set moved [route_touched $held $cells_before $top_level]

    # A held wire that a repair's routing moved: the delay gate nearest to that net gives
    # way to the next nearest, and the pass is made again.
    if {[llength $moved]} {
        if {![llength $repairs]} {
            error "the router changed [llength $moved] held nets: [lrange $moved 0 9]"
        }
        if {[incr retries] > 6} {
            error "the router moved held nets after every choice of delay gates tried: [lrange $moved 0 9]"
        }
        set places [lmap iterm [[[eco_block] findNet [lindex $moved 0]] getITerms] {eco_centre [$iterm getInst]}]
        set place [eco_mean $places]
        set nearest -1
        set nearest_distance inf
        for {set index 0} {$index < [llength $repairs]} {incr index 3} {
            set distance [eco_distance [eco_centre [eco_find_inst [lindex $repairs [expr {$index + 2}]]]] $place]
            if {$distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
        }
        lassign [lrange $repairs $nearest [expr {$nearest + 2}]] inst_name pin gate_name
        lappend banned $gate_name
        return_to_design_state unrouted
        set taken [concat $banned [lmap {a b gate} $repairs {set gate}]]
        set gate [free_delay_gate [eco_centre [eco_find_inst $inst_name]] $reach $taken]
        if {$gate eq ""} {
            error "no other spare delay gate in reach for $inst_name/$pin"
        }
        lset repairs [expr {$nearest + 2}] [$gate getName]
        puts "ECO: hold repair of $inst_name/$pin moves from $gate_name to [$gate getName]"
        continue
    }

    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    set late {}
    foreach name [new_net_names] {
        foreach iterm [eco_loads [[eco_block] findNet $name]] {
            # a load that drives a new net itself passes its path on, and is not delayed
            set output [eco_output_net [$iterm getInst]]
            if {$output ne "NULL" && [is_new_net [$output getName]]} continue
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            foreach corner {slow fast} {
                set slack [worst_slack [get_pins $pin] min $corner]
                if {$slack ne "none" && $slack < $hold_margin} {
                    lappend late $iterm $slack $corner
                    break
                }
            }
        }
    }
    if {![llength $late]} break
    if {[incr round] > 4} {
        error "hold through the change is still under [format %.3f $hold_margin] ns after three rounds of repair"
    }
    set taken [concat $banned [lmap {a b gate} $repairs {set gate}]]
    foreach {iterm slack corner} $late {
        set inst [$iterm getInst]
        set gate [free_delay_gate [eco_centre $inst] $reach $taken]
        if {$gate eq ""} {
            error "hold of [$inst getName]/[[$iterm getMTerm] getName] is [format %.3f $slack] ns at $corner and no spare delay gate is in reach"
        }
        lappend repairs [$inst getName] [[$iterm getMTerm] getName] [$gate getName]
        lappend taken [$gate getName]
        puts [format "ECO: hold repair: %s in front of %s/%s (%.3f ns at %s)" [$gate getName] [$inst getName] \
            [[$iterm getMTerm] getName] $slack $corner]
    }
}

# Timing through the change, extracted, at both corners
set new_nets [get_nets [new_net_names]]
foreach corner {slow fast} {
    foreach {delay kind} {max setup min hold} {
        set slack [worst_slack $new_nets $delay $corner]
        puts [format "ECO: worst %s slack through the new nets at %s: %s" $kind $corner \
            [expr {$slack eq "none" ? "no path" : [format %.3f $slack]}]]
        report_checks -through $new_nets -path_delay $delay -corner $corner -digits 3
        if {$slack ne "none" && $slack < 0} {
            error "$kind misses by [format %.3f $slack] ns at $corner through the change"
        }
    }
}
puts "ECO: [expr {[llength $repairs] / 3}] spare delay gates used for hold"

write_db $::env(ECO_OUT)
write_sdc $::env(ECO_OUT_SDC)
