# Drawn metal of the supply nets for the current-density check

foreach lef $::env(EM_LEFS) {
    read_lef $lef
}
read_def $::env(EM_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output [open $::env(EM_SHAPES) w]
puts $output "net\tkind\tlayer\tcuts\txmin\tymin\txmax\tymax\towner"

proc write_rect {net kind layer cuts rect owner} {
    puts $::output [format "%s\t%s\t%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f\t%s" $net $kind $layer $cuts \
        [expr {[$rect xMin] / double($::dbu)}] [expr {[$rect yMin] / double($::dbu)}] \
        [expr {[$rect xMax] / double($::dbu)}] [expr {[$rect yMax] / double($::dbu)}] $owner]
}

if {[llength $::env(EM_NETS)] == 0} {
    puts "em_shapes: no supply nets given"
    exit 1
}

set pad_count 0
set obstructed [dict create]
foreach net_name $::env(EM_NETS) {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "em_shapes: no net $net_name"
        exit 1
    }

    # special wires, each via with its cuts
    set via_count 0
    set wire_count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                write_rect $net_name wire [[$box getTechLayer] getName] 0 $box "special wire [$box getWireShapeType]"
                incr wire_count
                continue
            }
            incr via_count
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            set owner "via$via_count [$via getName]"
            lassign [$box getViaXY] x y
            set cuts 0
            foreach via_box [$via getBoxes] {
                set layer [$via_box getTechLayer]
                set rect [odb::Rect]
                $rect init [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
                    [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]
                if {[$layer getType] eq "CUT"} {
                    incr cuts
                    set cut_layer [$layer getName]
                    write_rect $net_name cut $cut_layer 1 $rect $owner
                } else {
                    write_rect $net_name wire [$layer getName] 0 $rect $owner
                }
            }
            set origin [odb::Rect]
            $origin init $x $y $x $y
            write_rect $net_name via $cut_layer $cuts $origin $owner
        }
    }
    if {$wire_count == 0} {
        puts "em_shapes: net $net_name has no special wires in $::env(EM_DEF)"
        exit 1
    }

    # pins of the design
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                write_rect $net_name pin [[$box getTechLayer] getName] 0 $box "port [$port getName]"
            }
        }
    }

    # pins of every cell, macro and pad on the net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isPlaced]} continue
        set master [$inst getMaster]
        set transform [$inst getTransform]
        set owner "[$inst getName]/[[$iterm getMTerm] getName]"
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set rect [$box getBox]
                $transform apply $rect
                write_rect $net_name pin [$layer getName] 0 $rect $owner
            }
        }
        # Obstructions of pad ring cells and bond pads only name the cell that a segment without
        # metal runs through. They cover whole cells, so they never stand for a conductor.
        if {([$master isPad] || [$master isCover]) && ![dict exists $obstructed [$inst getName]]} {
            dict set obstructed [$inst getName] 1
            incr pad_count
            foreach box [$master getObstructions] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set rect [$box getBox]
                $transform apply $rect
                write_rect * obstruction [$layer getName] 0 $rect "[$inst getName] ([$master getName])"
            }
        }
    }
    puts "em_shapes: $net_name: $wire_count special wires, $via_count vias"
}
close $output
puts "em_shapes: $pad_count pad cells; wrote $::env(EM_SHAPES)"
