# Supply shapes for the current-density check: wires, vias with their cut counts, and macro pins

foreach lef $::env(EM_LEFS) {
    read_lef $lef
}
read_def $::env(EM_DEF)

set block [ord::get_db_block]
set output [open $::env(EM_SHAPES) w]
puts $output "net\tkind\tlayer\tcuts\txmin\tymin\txmax\tymax"
set dbu [$block getDbUnitsPerMicron]

proc write_box {output net kind layer cuts box dbu} {
    puts $output [format "%s\t%s\t%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f" $net $kind $layer $cuts \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

foreach net_name $::env(EM_NETS) {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "em_shapes: no net $net_name"
        exit 1
    }

    # special wires and their vias
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                write_box $output $net_name wire [[$box getTechLayer] getName] 0 $box $dbu
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            set cuts 0
            set cut_layer ""
            foreach via_box [$via getBoxes] {
                set layer [$via_box getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    incr cuts
                    set cut_layer [$layer getName]
                }
            }
            write_box $output $net_name via $cut_layer $cuts $box $dbu
        }
    }

    # pins of the design and of macros
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                write_box $output $net_name pin [[$box getTechLayer] getName] 0 $box $dbu
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set rect [$box getBox]
                $transform apply $rect
                write_box $output $net_name pin [$layer getName] 0 $rect $dbu
            }
        }
    }
}
close $output
puts "em_shapes: wrote $::env(EM_SHAPES)"
