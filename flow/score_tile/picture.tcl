# Picture of a placed or routed tile from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $::env(TILE_DEF)

# Microns per pixel
set resolution 1.0
if {[info exists ::env(TILE_IMAGE_RESOLUTION)]} {
    set resolution $::env(TILE_IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(TILE_IMAGE)
