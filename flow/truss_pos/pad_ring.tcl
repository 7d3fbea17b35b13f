# Pad ring of the chip top

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# I/O rows
# The rows start at the bond pads' and the seal ring's offset from the die edge.
set pad_height $::env(TRUSS_POS_PAD_HEIGHT)
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset $::env(TRUSS_POS_IO_OFFSET)

# Signal pads are found by the port that their pad pin drives or reads, supply pads by
# their instance name and cell.
proc signal_pad {port} {
    set term [[ord::get_db_block] findBTerm $port]
    if {$term eq "NULL"} {
        error "no port $port"
    }
    foreach iterm [[$term getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [[[$iterm getInst] getMaster] isPad]} {
            return [[$iterm getInst] getName]
        }
    }
    error "no pad cell on port $port"
}

# The hook runs inside a procedure, so the table of supply cells is global.
set ::truss_pos_supply_cells {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

proc side_pads {side slots} {
    set block [ord::get_db_block]
    set free {}
    foreach inst [$block getInsts] {
        if {[regexp "^u_supply_${side}_(\\d+)\$" [$inst getName] -> index]} {
            lappend free [list $index [$inst getName] [[$inst getMaster] getName]]
        }
    }
    set free [lsort -integer -index 0 $free]
    set names {}
    foreach slot $slots {
        if {![dict exists $::truss_pos_supply_cells $slot]} {
            lappend names [signal_pad $slot]
            continue
        }
        set at [lsearch -index 2 $free [dict get $::truss_pos_supply_cells $slot]]
        if {$at < 0} {
            error "the $side side has no $slot pad left for its slot"
        }
        lappend names [lindex $free $at 1]
        set free [lreplace $free $at $at]
    }
    if {[llength $free]} {
        error "supply pads without a slot on the $side side: [lmap pad $free {lindex $pad 1}]"
    }
    return $names
}

# Pad order
# West and east run south to north, north and south run west to east. Each link's clock
# sits among its data pads next to the channel, the east side's I/O supply pair among the
# ten strong outputs, and the core supply pads are spread along every side.
set west_slots {
    VDD IOVDD ev_data[0] ev_data[1] ev_data[2] ev_data[3] ev_clk
    ev_frame ev_data[4] ev_data[5] ev_data[6] ev_data[7] ev_ready VSS
}
set east_slots {
    VSS res_data[0] res_data[1] res_data[2] res_data[3] IOVDD res_clk
    res_valid IOVSS res_data[4] res_data[5] res_data[6] res_data[7] res_stall
}
set north_slots {
    VDD VSS IOVDD IOVSS spi_sck spi_cs_n spi_mosi
    spi_miso stat_irq stat_busy IOVSS IOVDD VSS VDD
}
set south_slots {
    VDD IOVSS VSS IOVDD IOVSS scan_en clk
    rst_n test_mode VDD IOVSS IOVDD VSS VDD
}

# Pads, spread evenly along each row
place_pads -row IO_WEST {*}[side_pads west $west_slots]
place_pads -row IO_EAST {*}[side_pads east $east_slots]
place_pads -row IO_NORTH {*}[side_pads north $north_slots]
place_pads -row IO_SOUTH {*}[side_pads south $south_slots]

# Corners and I/O fillers
# A filler between every two pads also keeps the supply pads from abutting another pad,
# which breaks the kit's rules for some of them.
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Bond pads over each pad's outer edge
set bond_pad $::env(TRUSS_POS_BOND_PAD)
set pad_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pad_cells [$inst getName]
    }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] {*}$pad_cells

remove_io_rows

# Port pins on TopMetal1
# Signals stay on TopMetal1 and below; TopMetal2 carries power only. The bond pad holds
# the whole metal stack, so each signal port's pin moves from its TopMetal2 shape to the
# TopMetal1 shape under it, which the bond pad joins to the pad opening.
set tech [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] ne $top_metal2} {
                continue
            }
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbBox_destroy $box
            odb::dbBox_create $pin $top_metal1 {*}$rect
        }
    }
}
