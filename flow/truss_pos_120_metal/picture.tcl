# Picture of the metal revision around its change, from its DEF, with the new nets
# highlighted

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $::env(METAL_TILE_LEF)
read_def $::env(METAL_DEF)

# The new nets and the box around them, with a margin
set block [ord::get_db_block]
set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
foreach net [$block getNets] {
    if {![string match $::env(METAL_NETS) [$net getName]]} continue
    select -type Net -name [$net getName] -highlight 0
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
set margin [ord::microns_to_dbu 40]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
    ord::dbu_to_microns $value
}]

# The cells and the new nets alone: the other wires would hide them
save_image -resolution 0.5 -area $area \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(METAL_IMAGE)
