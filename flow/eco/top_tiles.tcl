# ECO top: the frozen routed top on the changed tile's abstract
# The changed tile has more pins, so its master can't be swapped in place. The top is read
# again from its frozen DEF with the new LEF instead: the four tiles come back under the
# same names, origins and orientations, joined to their nets by pin name, and the new
# pins stay open until the patch connects them.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $::env(ECO_TILE_LEF)
read_def $::env(ECO_START_DEF)

# Supply connections of the frozen pad ring and grid, which the DEF doesn't carry, for
# the cells that the ECO adds
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Tiles
set block [ord::get_db_block]
set tiles 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "score_tile"} continue
    set open {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend open [[$iterm getMTerm] getName]
        }
    }
    puts "ECO: [$inst getName] at [$inst getLocation] [$inst getOrient], [llength $open] open pins"
    incr tiles
}
if {$tiles != 4} {
    error "expected four tiles, found $tiles"
}

write_db $::env(ECO_OUT)
