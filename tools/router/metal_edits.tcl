# The metal revision's routing stage: the router commands of laypnr's own that it uses

# Routing layers of some nets alone, kept by the global and detailed routers
proc route_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Detailed route that cures antennas with metal bridges only, never with a new cell
proc route_in_detail_metal_only {drc_report} {
    detailed_route -output_drc $drc_report -bridge_antennas -verbose 1
}

# The design, its wiring and parasitics kept under a name, and taken back to it
proc keep_design_state {name} {
    save_snapshot $name
}

proc return_to_design_state {name} {
    restore_snapshot $name
}
