# Layout picture from a DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $::env(TRUSS_POS_TILE_LEF)
read_def $::env(TRUSS_POS_DEF)

# Cells and pads show best without the supply straps and the top layers
save_image -resolution 4.0 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
    $::env(TRUSS_POS_IMAGE)
