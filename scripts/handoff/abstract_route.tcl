# ==========================================================================
# abstract_route.tcl
# Route a test die against a block abstract
# ==========================================================================

foreach name {ROUTE_TECH_LEF ROUTE_ABSTRACT ROUTE_DEF ROUTE_TRACKS ROUTE_LAYER_MIN ROUTE_LAYER_MAX \
              ROUTE_DRC ROUTE_CHECK ROUTE_RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "ABSTRACT_ROUTE setting $name is empty"
    }
}

# --------------------------------------------------------------------------
# Test die
# --------------------------------------------------------------------------
read_lef $::env(ROUTE_TECH_LEF)
read_lef $::env(ROUTE_ABSTRACT)
read_def $::env(ROUTE_DEF)
source $::env(ROUTE_TRACKS)

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------
set bottom $::env(ROUTE_LAYER_MIN)
set top    $::env(ROUTE_LAYER_MAX)
set_routing_layers -signal $bottom-$top

global_route -verbose
detailed_route -output_drc $::env(ROUTE_DRC) -verbose 1
puts "ABSTRACT_ROUTE router_violations [detailed_route_num_drvs]"

# A second count on the finished wires, apart from the router's own
drt::check_drc -output_file $::env(ROUTE_CHECK)

write_def $::env(ROUTE_RESULT)
puts "ABSTRACT_ROUTE done"
