# Power grid of the chip top

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and mesh
# The ring sits in the margin between the core and the pad ring and takes the twelve core
# supply pads. TopMetal2 carries power only, so its straps are wide and dense; TopMetal1
# straps cross the spine and the channel and leave tracks for signals between them.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 20.0 -spacings 5.0 \
    -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 90.0 -offset 30.0 -spacing 6.0 \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 12.0 -pitch 60.0 -offset 15.0 -spacing 18.0 \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Tiles
# Each tile brings VDD and VSS out as TopMetal1 straps over its whole area, and the core
# mesh's TopMetal2 straps join them from above.
define_pdn_grid -name tile -macro -cells score_tile -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid tile -layers {TopMetal1 TopMetal2}
