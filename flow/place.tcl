# ==========================================================================
# place.tcl
# Port buffers, repair and legal placement
# ==========================================================================

source [file dirname [info script]]/common.tcl

read_timing_views
load_stage $::env(PLACE_START)
read_constraints $::env(PLACE_SDC)

estimate_parasitics -placement

# --------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------
buffer_ports
repair_design

# --------------------------------------------------------------------------
# Setup repair
# --------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup

# --------------------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------------------
detailed_placement
improve_placement -random_seed $::env(PLACE_SEED)
optimize_mirroring
check_placement

connect_supplies

save_stage place

# Netlist for the equivalence check and the scan shift simulation
write_verilog -remove_cells [list $::env(TAP_CELL)] $::build_dir/place/place.v
