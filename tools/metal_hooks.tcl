# ==========================================================================
# metal_hooks.tcl
# Router commands of the layout tool's own for the metal ECO
# ==========================================================================
# Kept apart from pnr_hooks.tcl, whose content the earlier stages read.

# Detailed routing of an edit's nets alone, first and on their guides'
# layers, with every other net's wires loaded as they are
proc layout_route_changed_nets {nets drc bottom top seed} {
    detailed_route -output_drc $drc -verbose 1 -bottom_routing_layer $bottom -top_routing_layer $top \
        -first_nets $nets -no_timing -or_seed $seed
}
