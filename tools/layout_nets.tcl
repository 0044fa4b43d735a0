# NET LAYERS AND WIRING
# laypnr's own commands for per-net routing layers and for a check of a net's wires. Sourced by
# flow/timing.tcl where the settings name low-layer nets, and by the metal-only change's routing
# and final stages (flow/eco_metal_route.tcl and flow/eco_metal_final.tcl).

# Holds the nets (timing objects) to a range of routing layers, for the routers and repairs alike.
proc hold_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# The number of wiring faults in the routed nets: opens, loops and wire ends that join nothing.
proc wiring_faults {} {
    return [check_wiring]
}
