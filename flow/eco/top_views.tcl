# ==========================================================================
# top_views.tcl
# Timing view of the changed top at one corner
# ==========================================================================

source [file dirname [info script]]/../top/common.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)
set design $::env(TOP_DESIGN)

# --------------------------------------------------------------------------
# One corner alone
# --------------------------------------------------------------------------
# With several corners loaded, every view would get the slow corner's
# clock-to-output. The partitions take the changed partition's model of
# the same corner.
define_corners $corner
foreach lib [concat $::env(VIEW_LIBS) $::env(VIEW_PARTITION_LIB)] {
    read_liberty -corner $corner $lib
}
load_stage eco

# --------------------------------------------------------------------------
# Wires and constraints without drivers
# --------------------------------------------------------------------------
# The kit has one set of RC rules, so the top's one extraction stands for
# every corner. It is read ahead of the constraints, whose port budgets
# count from the clock arrivals.
read_spef $::build_dir/eco/eco.spef

# The driving cells would add their delay to every arc, which the
# cluster's own drivers supply at the pins. The SDC is read without them,
# and without the layout's tighter axi_clk output holds, which are no
# constraint of the block.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(TOP_JUDGE_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $views/$design.$corner.lib

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------
# Each layer of the top is closed beyond a micron of its edge, and the
# edge band stays as drawn, as in the partition's abstract. The wire that
# leaves each pin is then joined to the pin by the hand-off, so no pin
# lies inside an obstruction of its own layer.
if {$corner eq "slow"} {
    layout_write_abstract $views/${design}_edge.lef $::env(TOP_ABSTRACT_EDGE)
}
