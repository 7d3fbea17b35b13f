# After global placement, 120 MHz grade: the top's scan chains, then the spare cells
source [file join [file dirname [info script]] .. truss_pos scan_stitch.tcl]

# Spine between the tile columns and the channel's two arms between the tile rows, each
# less the tiles' halos
set block [ord::get_db_block]
set pin_halo $::env(TRUSS_POS_TILE_PIN_HALO)
set halo $::env(TRUSS_POS_TILE_HALO)
proc tile_box {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "spare cells: no tile $name"
    }
    set box [$inst getBBox]
    lmap edge {xMin yMin xMax yMax} {ord::dbu_to_microns [$box $edge]}
}
lassign [tile_box u_tile0] west_x0 south_y0 west_x1 south_y1
lassign [tile_box u_tile3] east_x0 north_y0 east_x1 north_y1
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set spine_x0 [expr {$west_x1 + $pin_halo}]
set spine_x1 [expr {$east_x0 - $pin_halo}]
set channel_y0 [expr {$south_y1 + $halo}]
set channel_y1 [expr {$north_y0 - $halo}]
set spare_regions [list \
    spine $spine_x0 $core_y0 $spine_x1 $core_y1 \
    west $core_x0 $channel_y0 $spine_x0 $channel_y1 \
    east $spine_x1 $channel_y0 $core_x1 $channel_y1]

# Spare flops on the free-running clk, except in the clusters nearest the event receiver
# and the SPI slave, whose flops are on ev_clk and spi_sck. Each clock net is taken from a
# rising-edge register of its domain.
proc reference_clock {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set net [[$inst findITerm CLK] getNet]
            if {$net ne "NULL"} {
                return $net
            }
        }
    }
    error "spare cells: no register $pattern"
}
proc unit_centre {pattern} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
            incr count
        }
    }
    if {$count == 0} {
        error "spare cells: no cells in $pattern"
    }
    list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]
}
set spare_clock_net [reference_clock u_spi_registers.u_register_file.drop_seen*]
set spare_clock_near [list \
    [reference_clock u_event_receiver.u_fifo.write_pointer_gray*] [unit_centre u_event_receiver.*] \
    [reference_clock u_spi_registers.u_spi_slave.edge_count*] [unit_centre u_spi_registers.u_spi_slave.*]]

source [file join [file dirname [info script]] .. common spare_cells.tcl]
