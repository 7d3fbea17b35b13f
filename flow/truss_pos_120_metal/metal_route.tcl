# Metal-only change: the touched nets routed on Metal2 to Metal4, every other wire held
# A net that loses a pin is routed anew, and stops the stage if it has wire above Metal4,
# because rerouting it would change the masks from Via4 up. Antennas are cured with metal
# alone, and the stage stops if the router added or changed a cell or changed any other
# net's wire.
source [file join [file dirname [info script]] .. eco eco_lib.tcl]

eco_read_design $::env(ECO_IN)
set block [eco_block]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $::env(METAL_TOP_LAYER)] getRoutingLevel]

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

proc cell_list {} {
    set cells {}
    foreach inst [[eco_block] getInsts] {
        lassign [$inst getLocation] x y
        lappend cells [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return [lsort $cells]
}

# Nets that lost a pin are routed anew, on Metal2 to Metal4 alone. Nets that only gained
# one keep their wire, which the router may change below Metal5 to add the branch.
set touched [eco_touched_nets]
set touched_names {}
set cut {}
set grown {}
foreach net $touched {
    lappend touched_names [$net getName]
    if {[eco_flagged $net metal_cut] || [$net getWire] eq "NULL"} {
        if {[highest_level [wire_shapes $net]] > $top_level} {
            error "net [$net getName] loses a pin and has wire above $::env(METAL_TOP_LAYER), so rerouting it would change the masks above"
        }
        lappend cut $net
    } else {
        dict set grown [$net getName] [wire_shapes $net]
    }
}

# Every other net's wire before
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $touched_names [$net getName]] >= 0} continue
    dict set held [$net getName] [wire_shapes $net]
}
set cells_before [cell_list]

# Global and detailed route of the touched nets
# Every touched net is held to Metal2 to Metal4, except a grown net that already has wire
# above, whose upper shapes must stay where they are.
set low_nets $cut
dict for {name shapes} $grown {
    if {[highest_level $shapes] <= $top_level} {
        lappend low_nets [$block findNet $name]
    }
}
set_net_routing -layers $::env(METAL_BOTTOM_LAYER)-$::env(METAL_TOP_LAYER) $low_nets
global_route -start_incremental
foreach net $cut {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}
global_route -end_incremental
puts "ECO: [llength $cut] nets that lost a pin lost their wires, [dict size $grown] nets keep theirs and gain a branch"
detailed_route -output_drc $::env(ECO_DRC_REPORT) -bridge_antennas -verbose 1
set antennas [check_antennas]
puts "ECO: $antennas antenna violations after detailed route"

# Nothing else moved
set changed {}
dict for {name shapes} $held {
    if {[wire_shapes [$block findNet $name]] ne $shapes} {
        lappend changed $name
    }
}
if {[llength $changed]} {
    error "the router changed [llength $changed] held nets: [lrange $changed 0 9]"
}
if {[cell_list] ne $cells_before} {
    error "the router added, removed, moved or changed cells"
}
# A net that gained a pin may be rerouted below the held layers, but keeps every shape
# above them.
proc upper_shapes {shapes top_level} {
    set upper {}
    foreach shape $shapes {
        if {[highest_level [list $shape]] > $top_level} {
            lappend upper $shape
        }
    }
    return [lsort $upper]
}
dict for {name shapes} $grown {
    set before [upper_shapes $shapes $top_level]
    set after [upper_shapes [wire_shapes [$block findNet $name]] $top_level]
    if {$before ne $after} {
        error "net $name changed its wire above $::env(METAL_TOP_LAYER)"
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
    if {[highest_level $shapes] > $top_level} {
        error "net [$net getName] was routed above $::env(METAL_TOP_LAYER)"
    }
    incr length [[$net getWire] getLength]
}
foreach net $touched {
    if {![dict exists $grown [$net getName]] && [lsearch -exact $cut $net] < 0} {
        error "net [$net getName] is neither cut nor grown"
    }
}
if {$antennas} {
    error "$antennas antenna violations remain"
}
puts "ECO: [llength $cut] nets routed anew on $::env(METAL_BOTTOM_LAYER) to $::env(METAL_TOP_LAYER),\
    [format %.1f [ord::dbu_to_microns $length]] um of wire, [dict size $grown] nets with a branch added;\
    [dict size $held] other nets and every cell held"

# Timing through the change, extracted, at both corners. Only a spare may repair it, and
# the stage has none to offer, so a miss stops it here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set new_nets {}
foreach net $touched {
    if {[string match metal_* [$net getName]]} {
        lappend new_nets [$net getName]
    }
}
foreach corner {slow fast} {
    foreach {delay kind} {max setup min hold} {
        set slack none
        foreach path [find_timing_paths -through [get_nets $new_nets] -path_delay $delay -corner $corner \
                -group_path_count 1] {
            set path_slack [get_property $path slack]
            if {$slack eq "none" || $path_slack < $slack} {
                set slack $path_slack
            }
        }
        puts [format "ECO: worst %s slack through the new nets at %s: %s" $kind $corner \
            [expr {$slack eq "none" ? "no path" : [format %.3f $slack]}]]
        report_checks -through [get_nets $new_nets] -path_delay $delay -corner $corner -digits 3
        if {$slack ne "none" && $slack < 0} {
            error "$kind misses by [format %.3f $slack] ns at $corner through the change"
        }
    }
}

write_db $::env(ECO_OUT)
write_sdc $::env(ECO_OUT_SDC)
