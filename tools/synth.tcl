# ==========================================================================
# synth.tcl
# Synthesis of one level at the slow corner
# ==========================================================================
# Run as: gatesyn tools/synth.tcl OUT_DIR, with the SYNTH_* variables of
# the Makefile in the environment.

set out_dir [lindex $argv 0]
set top     $env(SYNTH_TOP)
file mkdir $out_dir

set_thread_count $env(THREADS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
read_liberty -dont_use $env(SYNTH_DONT_USE) {*}$env(SYNTH_LIBERTY)

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------
set rtl_options [list -top $top -no_translate_off]
foreach folder $env(SYNTH_INCLUDES) {
    lappend rtl_options -include $folder
}
foreach module $env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $module
}
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)

if {[info exists env(SYNTH_HIERARCHY)] && $env(SYNTH_HIERARCHY)} {
    set_keep_hierarchy -all
}

# Modules kept whole with the ports of their text, so that an ECO can
# find their cells by instance name
if {[info exists env(SYNTH_KEEP_MODULES)] && [llength $env(SYNTH_KEEP_MODULES)]} {
    set_keep_hierarchy -ports {*}$env(SYNTH_KEEP_MODULES)
}

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the outline is sized on the registers that layout will see and the
# sign-off RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# A grade's constraints source the shared margins from the folder above
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so the depth
# of the clock tree must not be charged to port paths.
set_clock_latency 0 [all_clocks]

# The wrapper's clock gates stay, the always-enabled ones too
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
if {[info exists env(SYNTH_HIERARCHY)] && $env(SYNTH_HIERARCHY)} {
    write_netlist -flat -paths $out_dir/synth_paths.v
}
write_register_record $out_dir/registers.tsv
report_results          > $out_dir/results.txt
report_cell_usage       > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate         > $out_dir/estimate.txt

# --------------------------------------------------------------------------
# Cell counts
# --------------------------------------------------------------------------
set counts [dict create cells 0 macros 0 flops 0 latches 0 clock_gates 0 buffers 0 inverters 0 logic 0 slvt 0 area 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[string match fakeram* $master] || [string match dte_* $master]} {
        dict incr counts macros
        continue
    }
    dict set counts area [expr {[dict get $counts area] + [get_property $cell area]}]
    if {[string match *_ASAP7_75t_SL $master]} {
        dict incr counts slvt
    }
    if {[string match ICG* $master]} {
        dict incr counts clock_gates
    } elseif {[string match {D[HL]L*} $master]} {
        dict incr counts latches
    } elseif {[string match {*DFF*} $master] || [string match {SDF*} $master]} {
        dict incr counts flops
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    } else {
        dict incr counts logic
    }
}
set standard [expr {[dict get $counts cells] - [dict get $counts macros]}]
dict set counts standard $standard
dict set counts area [format %.1f [dict get $counts area]]
dict set counts slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, $standard)}]]

set handle [open $out_dir/counts.txt w]
dict for {name value} $counts {
    puts $handle [format "%-12s %s" $name $value]
}
close $handle
puts "cell counts: $counts"

# SLVT cells stay within the cluster's leakage share
set slvt_limit $env(SYNTH_SLVT_PCT)
if {[dict get $counts slvt_pct] > $slvt_limit} {
    puts "ERROR: SLVT cells are [dict get $counts slvt_pct]% of standard cells, over $slvt_limit%"
    exit 1
}
