# Metal-only change of the grade's routed top: the hand-written delta on spare cells
# Each gate of the delta takes a free spare of its kind, the nearest to the pins that it
# joins, from the clusters within reach of the delta's anchor (the cells that METAL_ANCHOR
# matches), or the nearest to the instance that the gate names to be near, within reach of it. A flop takes a spare on the clock tree of its clock: input where one is free, and
# otherwise the nearest spare flop, whose clock pin then moves to the nearest leaf of that tree
# with room for one more sink, and the delta's scan links put spare flops into a chain. No
# cell is added, removed,
# moved or resized. The spare's inputs leave their tie nets, and every net whose pins
# change is marked, so that the routing stage rewires those nets alone.
source [file join [file dirname [info script]] .. eco eco_lib.tcl]
# The router's Tcl has no library path of its own.
lappend auto_path {*}$::env(TCLLIBPATH)
package require json

eco_read_design $::env(ECO_IN)
set block [eco_block]
set delta [::json::json2dict [read [open $::env(METAL_DELTA)]]]
set reach [ord::microns_to_dbu $::env(METAL_REACH_UM)]
set masters [dict create inv1 sg13g2_inv_1 inv2 sg13g2_inv_2 buf2 sg13g2_buf_2 buf4 sg13g2_buf_4 \
    nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 nand4 sg13g2_nand4_1 nor4 sg13g2_nor4_1 \
    a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1 \
    delay sg13g2_dlygate4sd3_1 flop sg13g2_sdfrbpq_1]
set anchor_pattern [eco_env METAL_ANCHOR u_spi_registers.u_register_file.*]

# Nets that lose a pin (the old nets of moved loads, the used spares' tie nets) are marked
# metal_cut and are routed anew. Nets that only gain a pin keep their wire, and the router
# adds the branch.

# Spares that are still free: every input but a flop's clock on a tie net of their cluster
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_low* [$net getName]] && ![string match spare_*_high* [$net getName]]} {
            return 0
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# The anchor's place, which the reach is measured from
set points {}
foreach inst [$block getInsts] {
    if {[string match $anchor_pattern [$inst getName]]} {
        lappend points [eco_centre $inst]
    }
}
if {![llength $points]} {
    error "no cells match $anchor_pattern"
}
set anchor [eco_mean $points]

# An instance's pin from INSTANCE/PIN, with the instance named as in the netlist (a
# Verilog escaped name loses its backslash here)
proc delta_pin {path} {
    set split [string last / $path]
    set name [string trim [string range $path 0 [expr {$split - 1}]]]
    set inst [eco_find_inst [string trimleft $name \\]]
    set iterm [$inst findITerm [string range $path [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "delta: no pin $path"
    }
    return $iterm
}

# A driver pin or a new net of the delta
proc delta_net {reference new_nets} {
    if {[string match pin:* $reference]} {
        set path [string range $reference 4 end]
        set iterm [delta_pin $path]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            error "delta: $path is not a connected output pin"
        }
        return [$iterm getNet]
    }
    if {[string match netof:* $reference] || [string match clock:* $reference]} {
        set path [string range $reference [expr {[string first : $reference] + 1}] end]
        set net [[delta_pin $path] getNet]
        if {$net eq "NULL"} {
            error "delta: $path is not connected"
        }
        return $net
    }
    if {[string match net:* $reference]} {
        set name [string range $reference 4 end]
        if {![dict exists $new_nets $name]} {
            error "delta: net $name is used before a gate drives it"
        }
        return [dict get $new_nets $name]
    }
    error "delta: $reference is not pin:, net:, netof: or clock:"
}

# The output that drives a net, followed back through buffers
proc tree_root {net} {
    set seen {}
    while {1} {
        set driver [eco_driver $net]
        if {$driver eq "NULL" || $driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [dict exists $seen [$net getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        dict set seen [$net getName] 1
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
}

# The buffered net of a tree, or its root's own net, nearest to an instance, among those with fewer than
# METAL_LEAF_FANOUT loads: a clock tree's leaves, whose every load is a clock pin, or any
# net of a buffer tree such as the scan enable's
proc nearest_leaf {root inst {clocked 1}} {
    set limit [eco_env METAL_LEAF_FANOUT 8]
    set place [eco_centre $inst]
    set best ""
    set best_distance inf
    foreach net [[eco_block] getNets] {
        set driver [eco_driver $net]
        if {$driver eq "NULL" || $driver eq ""} continue
        # the root's own net is a leaf too, as an inverted clock of one inverter is
        if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
            && "[[$driver getInst] getName]/[[$driver getMTerm] getName]" ne $root} continue
        set loads [eco_loads $net]
        if {![llength $loads] || [llength $loads] >= $limit} continue
        set leaf 1
        foreach load $loads {
            if {$clocked && ![$load isClocked]} {
                set leaf 0
                break
            }
        }
        if {!$leaf || [tree_root $net] ne $root} continue
        set distance [eco_distance [eco_centre [$driver getInst]] $place]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "delta: no leaf of $root with room for a sink"
    }
    return $best
}

# A tie of the spares or of the logic, of value 0 or 1
proc is_tie {net value} {
    set name [$net getName]
    if {[string match spare_*_[expr {$value ? "high" : "low"}]* $name]} {
        return 1
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL" || $driver eq ""} {
        return 0
    }
    string equal [[[$driver getInst] getMaster] getName] [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
}

proc pin_place {iterm} {
    eco_centre [$iterm getInst]
}

# Gates onto spares
set new_nets {}
set used {}
set report {}
set clock_moves {}
set placed {}
set gates [dict get $delta gates]
foreach gate $gates {
    set output_net [dict get $gate output net]
    dict set new_nets $output_net [eco_create_net $output_net]
}
foreach gate $gates {
    set name [dict get $gate name]
    set kind [dict get $gate kind]
    if {![dict exists $masters $kind]} {
        error "delta: gate $name has no spare kind $kind"
    }

    # Where the gate's pins are: its input drivers and its loads
    set places {}
    set clock_root ""
    dict for {pin reference} [dict get $gate inputs] {
        if {[string match tie:* $reference]} continue
        if {[string match clock:* $reference]} {
            set clock_root [tree_root [delta_net $reference $new_nets]]
            continue
        }
        set net [delta_net $reference $new_nets]
        set driver [eco_driver $net]
        if {$driver ne "NULL" && $driver ne ""} {
            lappend places [pin_place $driver]
        }
    }
    foreach load [dict get $delta loads] {
        if {[dict get $load net] eq [dict get $gate output net]} {
            lappend places [eco_centre [[delta_pin [dict get $load pin]] getInst]]
        }
    }
    # gates of the delta that take this output and already sit on their spares
    foreach other $gates {
        if {![dict exists $placed [dict get $other name]]} continue
        dict for {pin reference} [dict get $other inputs] {
            if {$reference eq "net:[dict get $gate output net]"} {
                lappend places [eco_centre [dict get $placed [dict get $other name]]]
            }
        }
    }
    set target [expr {[llength $places] ? [eco_mean $places] : $anchor}]
    # A gate may name an instance to be near instead, such as a flop whose clock leaf is far
    # from its pins, and then takes a spare within reach of that instance.
    set origin $anchor
    if {[dict exists $gate near]} {
        set target [eco_centre [eco_find_inst [string trimleft [dict get $gate near] \\]]]
        set origin $target
    }

    set best ""
    set best_distance inf
    foreach inst [$block getInsts] {
        if {![string match spare_*_$kind [$inst getName]] || [dict exists $used [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne [dict get $masters $kind] || ![spare_is_free $inst]} continue
        set place [eco_centre $inst]
        if {[eco_distance $place $origin] > $reach} continue
        set distance [eco_distance $place $target]
        # a spare on another clock's tree comes after every spare on the right one
        if {$clock_root ne "" && [$inst findITerm CLK] ne "NULL"
            && [tree_root [[$inst findITerm CLK] getNet]] ne $clock_root} {
            set distance [expr {$distance + 100 * $reach}]
        }
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "delta: no free spare $kind within [ord::dbu_to_microns $reach] um of [expr {[dict exists $gate near] ? [dict get $gate near] : $anchor_pattern}] for $name"
    }
    if {$best_distance >= 100 * $reach} {
        set best_distance [expr {$best_distance - 100 * $reach}]
    }
    dict set used [$best getName] $name
    dict set placed $name $best

    # Off the ties and onto the delta's nets
    $best setDoNotTouch 0
    # A tie: input stays on the spare's tie and a clock: input on the spare's leaf.
    dict for {pin reference} [dict get $gate inputs] {
        set iterm [$best findITerm $pin]
        if {[string match tie:* $reference]} {
            if {![is_tie [$iterm getNet] [string range $reference 4 end]]} {
                error "delta: input $pin of $name ([$best getName]) is not on a $reference net"
            }
            continue
        }
        if {[string match clock:* $reference]} {
            if {[$iterm getNet] eq "NULL"} {
                error "delta: clock pin $pin of $name ([$best getName]) is not connected"
            }
            set root [tree_root [delta_net $reference $new_nets]]
            if {[tree_root [$iterm getNet]] ne $root} {
                set old [$iterm getNet]
                set leaf [nearest_leaf $root $best]
                eco_flag $old metal_cut
                eco_connect $best $pin $leaf
                lappend clock_moves "  $name ([$best getName]) from [$old getName] to [$leaf getName]"
            }
            continue
        }
        eco_flag [$iterm getNet] metal_cut
        eco_connect $best $pin [delta_net $reference $new_nets]
    }
    eco_connect $best [dict get $gate output pin] [dict get $new_nets [dict get $gate output net]]
    foreach iterm [$best getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_* [[$iterm getNet] getName]]
            && ![string match tie:* [dict get [dict get $gate inputs] $pin]]} {
            error "delta: input $pin of $name ([$best getName]) is left on its tie"
        }
    }
    $best setDoNotTouch 1
    lappend report [format "%-22s %-6s %-28s %6.1f um from its pins" $name $kind [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Loads onto the new nets
foreach load [dict get $delta loads] {
    set path [dict get $load pin]
    set iterm [delta_pin $path]
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal]} {
        error "delta: $path is not an input pin"
    }
    set was [dict get $load was]
    set present [$iterm getNet]
    if {[string match tree:* $was]} {
        if {[tree_root $present] ne [string trimleft [string range $was 5 end] \\]} {
            error "delta: $path is driven from [tree_root $present], not from [string range $was 5 end]"
        }
    } elseif {[string match tie:* $was]} {
        if {![is_tie $present [string range $was 4 end]]} {
            error "delta: $path is not on a $was net"
        }
    } elseif {$present ne [delta_net $was {}]} {
        error "delta: $path is not on the net of $was"
    }
    set net [dict get $load net]
    if {[string match netof:* $net]} {
        set target [delta_net $net {}]
    } else {
        set net [string range $net [expr {[string match net:* $net] ? 4 : 0}] end]
        if {![dict exists $new_nets $net]} {
            error "delta: load $path goes to $net, which no gate drives"
        }
        set target [dict get $new_nets $net]
    }
    if {$present eq $target} {
        error "delta: $path is already on [$target getName]"
    }
    eco_flag $present metal_cut
    eco_connect $inst $pin $target
}

# Scan links: each spare flop goes into a chain right after the named flop (or gate of the
# delta), with the scan enable of that flop's tree, and the flop that followed it now follows
# the spare.
set scan_report {}
if {[dict exists $delta scan]} {
    foreach link [dict get $delta scan] {
        set gate [dict get $link gate]
        if {![dict exists $placed $gate]} {
            error "delta: scan link of $gate, which is no gate of the delta"
        }
        set spare [dict get $placed $gate]
        set after [dict get $link after]
        if {[dict exists $placed $after]} {
            set before [dict get $placed $after]
        } else {
            set before [eco_find_inst [string trimleft $after \\]]
        }
        set chain_net [[$before findITerm Q] getNet]
        set enable_net [[$before findITerm SCE] getNet]
        if {$chain_net eq "NULL" || $enable_net eq "NULL" || [string match spare_* [$enable_net getName]]} {
            error "delta: [$before getName] is not a flop of a scan chain"
        }
        # the scan enable from the nearest net of its tree with room for a load
        set enable_net [nearest_leaf [tree_root $enable_net] $spare 0]
        set next {}
        foreach iterm [$chain_net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $spare} {
                lappend next $iterm
            }
        }
        if {[llength $next] != 1} {
            error "delta: [$before getName] feeds [llength $next] scan inputs, not one"
        }
        set next [lindex $next 0]
        set spare_q [[$spare findITerm Q] getNet]
        foreach pin {SCD SCE} net [list $chain_net $enable_net] {
            eco_flag [[$spare findITerm $pin] getNet] metal_cut
            $spare setDoNotTouch 0
            eco_connect $spare $pin $net
            $spare setDoNotTouch 1
        }
        eco_flag $chain_net metal_cut
        eco_connect [$next getInst] SCD $spare_q
        lappend scan_report "  $gate ([$spare getName]) after [$before getName], before [[$next getInst] getName], scan enable from [$enable_net getName]"
    }
}

# Every new net drives something
dict for {name net} $new_nets {
    if {[eco_load_count $net] == 0} {
        error "delta: net $name has no load"
    }
}

# The touched nets, and the layers that their present wires use
set file [open $::env(METAL_REPORT) w]
puts $file "Spares used ([llength $report])"
foreach line $report {
    puts $file "  $line"
}
if {[llength $clock_moves]} {
    puts $file "Clock pins moved to another tree ([llength $clock_moves])"
    foreach line $clock_moves {
        puts $file $line
    }
}
if {[llength $scan_report]} {
    puts $file "Spare flops put into scan chains ([llength $scan_report])"
    foreach line $scan_report {
        puts $file $line
    }
}
puts $file "Nets changed"
foreach net [eco_touched_nets] {
    set change [expr {[eco_flagged $net metal_cut] ? "rerouted" : "branch added"}]
    if {[eco_driver $net] ne "NULL" && [dict exists $new_nets [$net getName]]} {
        set change new
    }
    puts $file "  [$net getName] ([eco_load_count $net] loads, $change)"
}
close $file

write_db $::env(ECO_OUT)
puts "ECO: [llength $report] delta gates on spares, [llength [eco_touched_nets]] nets touched"
