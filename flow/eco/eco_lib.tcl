# ECO edits of a routed database, shared by the levels' ECO stages

proc eco_block {} {
    return [ord::get_db_block]
}

proc eco_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Marks that outlive a session: every cell that an ECO stage creates carries eco_new, and
# every net whose pins change carries eco_touched, so that later stages find them in the
# saved database.
proc eco_flag {object name} {
    if {[odb::dbBoolProperty_find $object $name] eq "NULL"} {
        odb::dbBoolProperty_create $object $name 1
    }
}

proc eco_flagged {object name} {
    return [expr {[odb::dbBoolProperty_find $object $name] ne "NULL"}]
}

proc eco_new_insts {} {
    set insts {}
    foreach inst [[eco_block] getInsts] {
        if {[eco_flagged $inst eco_new]} {
            lappend insts $inst
        }
    }
    return $insts
}

proc eco_touched_nets {} {
    set nets {}
    foreach net [[eco_block] getNets] {
        if {[eco_flagged $net eco_touched]} {
            lappend nets $net
        }
    }
    return $nets
}

proc eco_find_inst {name} {
    set inst [[eco_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

# Connections

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_flag $old eco_touched
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        eco_flag $net eco_touched
    }
}

proc eco_create_net {name} {
    set block [eco_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    eco_flag $net eco_touched
    return $net
}

proc eco_create_inst {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create [eco_block] $master $name]
    if {$inst eq "NULL"} {
        error "cannot create $name: the name is taken"
    }
    eco_flag $inst eco_new
    return $inst
}

proc eco_is_signal {iterm} {
    return [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc eco_load_count {net} {
    set count [llength [eco_loads $net]]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            incr count
        }
    }
    return $count
}

# Net of a patch reference: {start NAME}, {port NAME}, {new NAME} or {clock REFERENCE}
proc eco_net {reference} {
    lassign $reference kind name
    switch $kind {
        clock {
            return [eco_net $name]
        }
        new {
            return [eco_create_net $name]
        }
        start - port {
            set net [[eco_block] findNet $name]
            if {$net eq "NULL"} {
                error "no net $name in the start design"
            }
            return $net
        }
    }
    error "unknown net reference $reference"
}

# New ports, with nets of their own names; their pins are placed by the level
proc eco_add_ports {ports} {
    set block [eco_block]
    foreach port $ports {
        lassign $port name direction
        if {[$block findBTerm $name] ne "NULL"} {
            error "port $name exists already"
        }
        set net [eco_create_net $name]
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType [string toupper $direction]
        $bterm setSigType SIGNAL
        eco_flag $bterm eco_new
    }
}

# The window of free pin slots that a level's pin placement script keeps on an edge: the
# one range that it excludes from an edge away from the edge's ends
proc eco_free_window {script edge} {
    set block [eco_block]
    set die [$block getDieArea]
    set length [ord::dbu_to_microns [expr {$edge in {right left} ? [$die yMax] : [$die xMax]}]]
    set file [open $script r]
    set text [read $file]
    close $file
    set windows {}
    foreach {match low high} [regexp -all -inline -- "-exclude ${edge}:(\\S+)-(\\S+)" $text] {
        if {$low > 0 && $high < $length} {
            lappend windows [list $low $high]
        }
    }
    if {[llength $windows] != 1} {
        error "expected one window of free pins on the $edge edge in $script, found [llength $windows]"
    }
    return [lindex $windows 0]
}

# New pins in a window of an edge, centred, on the grid of the existing pins (pitch apart
# from the nearest pin below the window) and in the layer and shape of that pin, the
# first name lowest (or leftmost)
proc eco_place_pins_in_window {names edge pitch_um window} {
    set block [eco_block]
    set die [$block getDieArea]
    set pitch [ord::microns_to_dbu $pitch_um]
    lassign [lmap value $window {ord::microns_to_dbu $value}] low high
    set below ""
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set on_edge [switch $edge {
                    right { expr {[$box xMax] == [$die xMax]} }
                    left { expr {[$box xMin] == [$die xMin]} }
                    top { expr {[$box yMax] == [$die yMax]} }
                    bottom { expr {[$box yMin] == [$die yMin]} }
                }]
                if {!$on_edge} continue
                set position [expr {$edge in {right left} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
                if {$position < $low && ($below eq "" || $position > [lindex $below 0])} {
                    set below [list $position $box]
                }
            }
        }
    }
    if {$below eq ""} {
        error "no pin below the window on the $edge edge"
    }
    lassign $below start box
    set half [expr {$edge in {right left} ? ([$box yMax] - [$box yMin]) / 2 : ([$box xMax] - [$box xMin]) / 2}]
    set first_slot [expr {($low + $half - $start + $pitch - 1) / $pitch}]
    set last_slot [expr {($high - $half - $start) / $pitch}]
    set slots [expr {$last_slot - $first_slot + 1}]
    set count [llength $names]
    if {$slots < $count} {
        error "the window on the $edge edge has $slots free slots for $count pins"
    }
    set first [expr {$start + ($first_slot + ($slots - $count) / 2) * $pitch}]
    set layer [$box getTechLayer]
    set half_x [expr {([$box xMax] - [$box xMin]) / 2}]
    set half_y [expr {([$box yMax] - [$box yMin]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set index 0
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "no port $name"
        }
        set position [expr {$first + $index * $pitch}]
        if {$edge in {right left}} {
            set y $position
        } else {
            set x $position
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x - $half_x}] [expr {$y - $half_y}] \
            [expr {$x + $half_x}] [expr {$y + $half_y}]
        $bpin setPlacementStatus FIRM
        incr index
    }
    puts "ECO: $count pins on the $edge edge from [ord::dbu_to_microns $first] to\
        [ord::dbu_to_microns [expr {$first + ($count - 1) * $pitch}]] um, $slots free slots in the window"
}

# Cones, rewires and removed registers from the patch that cone_patch.py writes
proc eco_apply_patch {path} {
    source $path
    eco_add_ports $eco_ports
    foreach cell $eco_cells {
        lassign $cell name master
        eco_create_inst $name $master
    }
    foreach connection $eco_connections {
        lassign $connection name pin reference
        eco_connect [eco_find_inst $name] $pin [eco_net $reference]
    }
    foreach rewire $eco_rewires {
        lassign $rewire name pin reference
        if {$name eq "port"} {
            eco_rewire_output $pin [eco_net $reference]
        } else {
            eco_connect [eco_find_inst $name] $pin [eco_net $reference]
        }
    }
    foreach name $eco_removed_registers {
        eco_remove_register [eco_find_inst $name]
    }
    puts "ECO: patch of [llength $eco_ports] port bits, [llength $eco_cells] cells,\
        [llength $eco_rewires] rewired pins, [llength $eco_removed_registers] removed registers"
    return $eco_removed_registers
}

# An output port takes a new driver: the old driver lets go of the port's net, and the
# new cone's net is merged into it, so that the port keeps its net.
proc eco_rewire_output {name net} {
    set bterm [[eco_block] findBTerm $name]
    set port_net [$bterm getNet]
    set driver [eco_driver $port_net]
    if {$driver ne "NULL"} {
        eco_connect [$driver getInst] [[$driver getMTerm] getName] NULL
    }
    foreach iterm [$net getITerms] {
        eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $port_net
    }
    odb::dbNet_destroy $net
}

# A register that the change drops leaves its scan chain joined behind it
proc eco_remove_register {inst} {
    set scan_data [$inst findITerm SCD]
    set output [$inst findITerm Q]
    if {$scan_data ne "NULL" && $output ne "NULL" && [$output getNet] ne "NULL"} {
        set chain_in [$scan_data getNet]
        set chain_out [$output getNet]
        if {[llength [$chain_out getBTerms]]} {
            error "[$inst getName] drives a port straight: not handled"
        }
        foreach iterm [eco_loads $chain_out] {
            eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $chain_in
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [eco_is_signal $iterm]} {
            eco_flag [$iterm getNet] eco_touched
        }
    }
    odb::dbInst_destroy $inst
}

# Gates left without a load, repeatedly; only where an edit touched an output net
proc eco_sweep {} {
    set block [eco_block]
    set removed {}
    while {1} {
        set dead {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
            set outputs 0
            set loaded 0
            set touched [eco_flagged $inst eco_new]
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[eco_flagged $net eco_touched]} {
                    set touched 1
                }
                if {[eco_load_count $net] > 0} {
                    set loaded 1
                }
            }
            if {$outputs && $touched && !$loaded} {
                lappend dead $inst
            }
        }
        if {![llength $dead]} break
        foreach inst $dead {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [eco_is_signal $iterm]} {
                    eco_flag [$iterm getNet] eco_touched
                }
            }
            if {![eco_flagged $inst eco_new]} {
                lappend removed [$inst getName]
            }
            odb::dbInst_destroy $inst
        }
    }
    set empty 0
    foreach net [$block getNets] {
        if {[eco_flagged $net eco_touched] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
            incr empty
        }
    }
    puts "ECO: sweep removed [llength $removed] start cells and $empty empty nets"
    return $removed
}

# Placement state

proc eco_is_filler {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Start cells stay where they are, at their size, while new cells are placed and repaired
proc eco_lock_start {} {
    set ::eco_locked {}
    set ::eco_start_places [dict create]
    foreach inst [[eco_block] getInsts] {
        if {[eco_flagged $inst eco_new] || [eco_is_filler $inst]} continue
        dict set ::eco_start_places $inst [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend ::eco_locked $inst
        }
    }
}

proc eco_unlock_start {} {
    set moved 0
    dict for {inst place} $::eco_start_places {
        if {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
            puts "ECO: start cell [$inst getName] moved or resized"
            incr moved
        }
    }
    if {$moved} {
        error "$moved start cells moved or resized"
    }
    foreach inst $::eco_locked {
        $inst setPlacementStatus PLACED
    }
    set ::eco_locked {}
}

# In repair, start cells keep their size and start nets their pins; new nets, and start
# nets that an edit has given new pins, may be buffered
proc eco_hold_start {} {
    set ::eco_held {}
    foreach inst [[eco_block] getInsts] {
        if {![eco_flagged $inst eco_new] && ![eco_is_filler $inst] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::eco_held $inst
        }
    }
    set nets 0
    foreach net [[eco_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [eco_flagged $net eco_touched] || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend ::eco_held $net
        incr nets
    }
    return $nets
}

proc eco_release_start {} {
    foreach object $::eco_held {
        $object setDoNotTouch 0
    }
    set ::eco_held {}
}

# Fillers: all are taken out while new cells are placed, and every start filler that no
# new cell covers comes back under its own name and place.
proc eco_remove_fillers {path} {
    set records {}
    foreach inst [[eco_block] getInsts] {
        if {![eco_is_filler $inst]} continue
        lassign [$inst getLocation] x y
        lappend records [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
    set file [open $path w]
    foreach record $records {
        puts $file [join $record \t]
    }
    close $file
    puts "ECO: [llength $records] fillers taken out"
}

proc eco_restore_fillers {path prefix masters} {
    set block [eco_block]
    set db [ord::get_db]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    # Cells that stand where fillers were, by row
    array set covered {}
    foreach inst [$block getInsts] {
        if {[eco_is_filler $inst]} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            lappend covered([expr {$y / $row_height}]) [list [$box xMin] [$box xMax]]
        }
    }

    set restored 0
    set removed {}
    set file [open $path r]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name master_name x y orient
        set master [$db findMaster $master_name]
        set right [expr {$x + [$master getWidth]}]
        set row [expr {$y / $row_height}]
        set free 1
        if {[info exists covered($row)]} {
            foreach span $covered($row) {
                if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} {
            lappend removed $name
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setSourceType DIST
        incr restored
    }
    close $file
    filler_placement -prefix $prefix $masters
    set added 0
    foreach inst [$block getInsts] {
        if {[string match "${prefix}*" [$inst getName]]} {
            eco_flag $inst eco_new
            incr added
        }
    }
    puts "ECO: $restored start fillers back, [llength $removed] covered by new cells, $added new fillers"
    return $removed
}

# Rough places for new cells: each at the mean of the cells and pins it connects to,
# repeated so that chains of new cells spread between their fixed ends.
proc eco_seed_places {} {
    set block [eco_block]
    set core [$block getCoreArea]
    set new {}
    foreach inst [eco_new_insts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            lappend new $inst
        }
    }
    if {![llength $new]} {
        return 0
    }
    array set place {}
    array set fixed {}
    array set links {}
    foreach inst $new {
        set links($inst) {}
        foreach iterm [$inst getITerms] {
            if {![eco_is_signal $iterm]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            if {[llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[$other_inst getPlacementStatus] in {NONE UNPLACED}} {
                    lappend links($inst) $other_inst
                } else {
                    lassign [$other_inst getLocation] x y
                    lappend fixed($inst) [list $x $y]
                }
            }
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    set box [$bpin getBBox]
                    lappend fixed($inst) [list [$box xMin] [$box yMin]]
                }
            }
        }
    }
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
    foreach inst $new {
        if {[info exists fixed($inst)]} {
            set place($inst) [eco_mean $fixed($inst)]
        } else {
            set place($inst) [list $centre_x $centre_y]
        }
    }
    for {set round 0} {$round < 40} {incr round} {
        foreach inst $new {
            set points {}
            if {[info exists fixed($inst)]} {
                set points $fixed($inst)
            }
            foreach other $links($inst) {
                lappend points $place($other)
            }
            if {[llength $points]} {
                set next($inst) [eco_mean $points]
            } else {
                set next($inst) $place($inst)
            }
        }
        array set place [array get next]
    }
    foreach inst $new {
        lassign $place($inst) x y
        set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
    return [llength $new]
}

proc eco_mean {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Buffers on new ports, beside their pins, as the flow gives every port
proc eco_buffer_new_ports {master} {
    set count 0
    foreach bterm [[eco_block] getBTerms] {
        set net [$bterm getNet]
        if {![eco_flagged $bterm eco_new]} continue
        incr count
        set buffer [eco_create_inst "eco_port_buffer_$count" $master]
        set inner [eco_create_net "eco_port_net_$count"]
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [eco_loads $net] {
                eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $inner
            }
            eco_connect $buffer A $net
            eco_connect $buffer X $inner
        } else {
            set driver [eco_driver $net]
            eco_connect [$driver getInst] [[$driver getMTerm] getName] $inner
            eco_connect $buffer A $inner
            eco_connect $buffer X $net
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
    return $count
}

# Scan chains

# The next element of a chain behind a net, over buffers and inverters: {flop INST},
# {through ITERM} for a block or pad pin given as {MASTER IN OUT} in ECO_SCAN_THROUGH,
# or {end PORT}. Functional loads of the net are passed over.
proc eco_chain_next {net scan_out} {
    set found {}
    set queue [list $net]
    set visited [dict create $net 1]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $scan_out} {
                lappend found [list end $scan_out]
            }
        }
        foreach iterm [eco_loads $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
                continue
            }
            foreach through [eco_env ECO_SCAN_THROUGH] {
                lassign $through master_name in out
                if {[[$inst getMaster] getName] eq $master_name && $pin eq $in} {
                    lappend found [list through [$inst findITerm $out]]
                }
            }
            if {![eco_is_tree_cell $inst]} continue
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $visited $next]} {
                    dict set visited $next 1
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

# The flops of a chain in order, from its scan input port to its scan output port
proc eco_trace_chain {scan_in scan_out} {
    set net [[[eco_block] findBTerm $scan_in] getNet]
    set flops {}
    set steps 0
    while {1} {
        set found [eco_chain_next $net $scan_out]
        if {[llength $found] != 1} {
            error "chain $scan_in has [llength $found] ways on after [llength $flops] flops, at [$net getName]"
        }
        lassign [lindex $found 0] kind object
        switch $kind {
            end {
                return $flops
            }
            flop {
                lappend flops $object
                set net [[$object findITerm Q] getNet]
            }
            through {
                set net [$object getNet]
            }
        }
        if {$net eq "NULL" || [incr steps] > 1000000} {
            error "chain $scan_in breaks after [llength $flops] flops"
        }
    }
}

# Flops in placement order: bands of 40 um, taken alternately west to east and east to
# west, as the start chains were stitched
proc eco_scan_order {flops} {
    set band [ord::microns_to_dbu 40.0]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc eco_place_of_net_driver {net} {
    set driver [eco_driver $net]
    if {$driver ne "NULL"} {
        return [eco_centre [$driver getInst]]
    }
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# New flops join the chains in placement order, as one run in each chain that breaks
# the chain's scan input net of the flop where the run costs the least wire. Chains are
# given as {SCAN_IN SCAN_OUT} pairs; new flops are shared out in equal runs.
proc eco_stitch_scan {chains} {
    set new {}
    foreach inst [eco_new_insts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend new $inst
        }
    }
    set lengths {}
    if {![llength $new]} {
        foreach chain $chains {
            lappend lengths [llength [eco_trace_chain {*}$chain]]
        }
        return $lengths
    }
    set new [eco_scan_order $new]
    set runs [llength $chains]
    set size [expr {([llength $new] + $runs - 1) / $runs}]
    set index 0
    foreach chain $chains {
        set run [lrange $new [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        incr index
        if {![llength $run]} continue
        set flops [eco_trace_chain {*}$chain]
        set first [eco_centre [lindex $run 0]]
        set last [eco_centre [lindex $run end]]
        set best ""
        foreach flop $flops {
            set link [[$flop findITerm SCD] getNet]
            set cost [expr {[eco_distance [eco_place_of_net_driver $link] $first] \
                + [eco_distance $last [eco_centre $flop]]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $flop]
            }
        }
        set flop [lindex $best 1]
        set previous [[$flop findITerm SCD] getNet]
        foreach inst $run {
            eco_connect $inst SCD $previous
            set output [$inst findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [eco_create_net "scan_[$inst getName]"]
                eco_connect $inst Q $previous
            }
        }
        eco_connect $flop SCD $previous
        puts "ECO: [llength $run] new flops in chain [lindex $chain 0] before [$flop getName],\
            [format %.1f [ord::dbu_to_microns [lindex $best 0]]] um of links"
    }
    foreach chain $chains {
        lappend lengths [llength [eco_trace_chain {*}$chain]]
    }
    return $lengths
}

# Buffer trees

# Nets of the start tree of buffers and inverters below a net, each with its polarity
proc eco_tree {root} {
    set tree [dict create $root 0]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set polarity [dict get $tree $net]
        foreach iterm [eco_loads $net] {
            set inst [$iterm getInst]
            if {[eco_flagged $inst eco_new] || ![eco_is_tree_cell $inst]} continue
            set inverter [get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_inverter]
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set next [$output getNet]
                if {![dict exists $tree $next]} {
                    dict set tree $next [expr {$polarity ^ $inverter}]
                    lappend queue $next
                }
            }
        }
    }
    return $tree
}

proc eco_is_tree_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return 0
    }
    set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
    return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# Moves each given pin, all on one net, onto the nearest net of the same polarity in the
# start tree below that net that has room under the fanout limit. Where none lies within
# reach, a new buffer of the nearest such net's driver type is added on that driver's
# input net and placed by the pin. With leaves_only, the pins go only to nets that drive
# other sinks (the leaves of a clock tree), never to the root.
proc eco_attach {pins limit reach leaves_only name} {
    if {![llength $pins]} {
        return 0
    }
    set root [[lindex $pins 0] getNet]
    foreach pin $pins {
        eco_connect [$pin getInst] [[$pin getMTerm] getName] NULL
    }
    set candidates {}
    dict for {net polarity} [eco_tree $root] {
        if {$polarity} continue
        set driver [eco_driver $net]
        if {$driver eq "NULL"} continue
        if {$leaves_only} {
            set sinks 0
            foreach iterm [eco_loads $net] {
                if {![eco_is_tree_cell [$iterm getInst]]} {
                    incr sinks
                }
            }
            if {!$sinks} continue
        }
        lappend candidates [list $net [eco_centre [$driver getInst]]]
    }
    set added 0
    foreach pin $pins {
        set place [eco_centre [$pin getInst]]
        set best ""
        foreach candidate $candidates {
            lassign $candidate net at
            if {[eco_load_count $net] >= $limit} continue
            set distance [eco_distance $place $at]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
        if {$best eq "" || [lindex $best 0] > $reach} {
            if {[catch {eco_attach_buffer $candidates $place $limit $name} buffered]} {
                if {$leaves_only} {
                    error "[[$pin getInst] getName]/[[$pin getMTerm] getName]: $buffered"
                }
                if {$best eq ""} {
                    set best [list 0 $root]
                    lappend ::eco_left_to_repair $pin
                }
            } else {
                set best $buffered
                lappend candidates [list [lindex $best 1] $place]
                incr added
            }
        }
        eco_connect [$pin getInst] [[$pin getMTerm] getName] [lindex $best 1]
    }
    return $added
}

# A new buffer beside a place, driven from the input net of the nearest tree driver
# whose input net has room
proc eco_attach_buffer {candidates place limit name} {
    set best ""
    foreach candidate $candidates {
        lassign $candidate net at
        set driver [eco_driver $net]
        set inst [$driver getInst]
        if {![eco_is_tree_cell $inst]} continue
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || [eco_load_count $input] >= $limit} continue
        set distance [eco_distance $place $at]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst $input]
        }
    }
    if {$best eq ""} {
        error "no driver in the tree has room for a new buffer"
    }
    lassign $best distance driver input
    set index [incr ::eco_buffer_count]
    set buffer [eco_create_inst "${name}_$index" [[$driver getMaster] getName]]
    lappend ::eco_tree_cells($name) [$buffer getName]
    set output [eco_create_net "${name}_net_$index"]
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            eco_connect $buffer [[$iterm getMTerm] getName] $input
        } elseif {[$iterm isOutputSignal]} {
            eco_connect $buffer [[$iterm getMTerm] getName] $output
        }
    }
    $buffer setLocation [expr {int([lindex $place 0])}] [expr {int([lindex $place 1])}]
    $buffer setPlacementStatus PLACED
    if {[$input getSigType] eq "CLOCK"} {
        $output setSigType CLOCK
    }
    return [list 0 $output]
}

# Clock pins of new flops go to leaves of their tree; other pins of new cells on a start
# net over the fanout limit go to a copy of that net in its buffer tree. The new clock
# sinks and buffers are kept in ::eco_clock_sinks and ::eco_tree_cells(eco_clock_buffer).
proc eco_attach_trees {limit reach} {
    set ::eco_buffer_count 0
    set clock_pins {}
    set crowded {}
    foreach inst [eco_new_insts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$iterm isClocked] || [$net getSigType] eq "CLOCK"} {
                dict lappend clock_pins $net $iterm
            } elseif {![string match eco_* [$net getName]] && [eco_load_count $net] > $limit} {
                dict lappend crowded $net $iterm
            }
        }
    }
    array unset ::eco_tree_cells
    set ::eco_clock_sinks {}
    set buffers 0
    dict for {net pins} $clock_pins {
        foreach pin $pins {
            lappend ::eco_clock_sinks [[$pin getInst] getName]
        }
        incr buffers [eco_attach $pins $limit $reach 1 eco_clock_buffer]
        puts "ECO: [llength $pins] clock pins from [$net getName] on leaves of its tree"
    }
    set ::eco_left_to_repair {}
    dict for {net pins} $crowded {
        incr buffers [eco_attach $pins $limit $reach 0 eco_tree_buffer]
    }
    puts "ECO: [dict size $crowded] start nets over the fanout limit, [llength $::eco_left_to_repair]\
        of their new pins left to repair"
    return $buffers
}

# Changes made by the tools' own steps: cells and nets that a repair adds, and nets whose
# pins it changes, are flagged as if an edit had made them
proc eco_snapshot {} {
    set ::eco_snapshot_insts [dict create]
    foreach inst [[eco_block] getInsts] {
        dict set ::eco_snapshot_insts [$inst getName] 1
    }
    set ::eco_snapshot_nets [dict create]
    foreach net [[eco_block] getNets] {
        dict set ::eco_snapshot_nets [$net getName] [eco_net_pins $net]
    }
}

proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc eco_flag_changes {} {
    set cells 0
    foreach inst [[eco_block] getInsts] {
        if {![dict exists $::eco_snapshot_insts [$inst getName]]} {
            eco_flag $inst eco_new
            incr cells
        }
    }
    set nets 0
    foreach net [[eco_block] getNets] {
        set name [$net getName]
        if {![dict exists $::eco_snapshot_nets $name] || [dict get $::eco_snapshot_nets $name] ne [eco_net_pins $net]} {
            eco_flag $net eco_touched
            incr nets
        }
    }
    return [list $cells $nets]
}

# Global routes again for every touched net: their wires go, and the incremental router
# routes every net that has no guide
proc eco_reroute_touched {} {
    global_route -start_incremental
    set count 0
    foreach net [eco_touched_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
        $net clearGuides
    }
    global_route -end_incremental
    return $count
}

# New cells that a tool step left where it put them (repair buffers, diodes) get legal
# places among the locked start cells; fillers under them give way
proc eco_legalize {fillers prefix masters} {
    eco_remove_fillers $fillers
    detailed_placement
    return [eco_restore_fillers $fillers $prefix $masters]
}

# A session on a saved stage: both corners' Liberty, the database and, with timing, the
# constraints as after the clock tree, the wire values and the routing layers
proc eco_read_design {database {timing 1}} {
    define_corners slow fast
    foreach lib $::env(ECO_SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(ECO_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    read_db $database
    if {!$timing} {
        return
    }
    set ::clock_tree_built 1
    foreach sdc $::env(ECO_SDC) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::env(ECO_ROUTING_LAYERS)
}
