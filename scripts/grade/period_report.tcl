# ==========================================================================
# period_report.tcl
# Ends short of slack at one level
# ==========================================================================

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "PERIOD_REPORT setting $name is empty"
    }
    return [string trim $::env($name)]
}

proc files {name} {
    set paths [setting $name]
    foreach path $paths {
        if {![file readable $path]} {
            error "PERIOD_REPORT $name: no file $path"
        }
    }
    return $paths
}

set level   [setting PERIOD_LEVEL]
set corners {slow fast}
if {$level ni {flat partition}} {
    error "PERIOD_REPORT level $level is neither flat nor partition"
}

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
    foreach lib [files PERIOD_LIBS_[string toupper $corner]] {
        read_liberty -corner $corner $lib
    }
}

# --------------------------------------------------------------------------
# Netlists and parasitics
# --------------------------------------------------------------------------
read_verilog [files PERIOD_PARTITION_NETLIST]
if {$level eq "flat"} {
    read_verilog [files PERIOD_TOP_NETLIST]
    link_design [setting PERIOD_TOP]
} else {
    link_design [setting PERIOD_PARTITION]
}

foreach corner $corners {
    set partition_spef [files PERIOD_PARTITION_SPEF_[string toupper $corner]]
    if {$level eq "flat"} {
        read_spef -corner $corner [files PERIOD_TOP_SPEF]
        foreach instance [setting PERIOD_INSTANCES] {
            read_spef -corner $corner -path $instance $partition_spef
        }
    } else {
        read_spef -corner $corner $partition_spef
    }
}

report_parasitic_annotation

# An unannotated output that drives no load (an unused carry of a full
# adder, say) has no wire, so such outputs are counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set dangling 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL"} {
        incr dangling
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] == 0 && [llength $outputs] == 0} {
        incr dangling
    }
}
puts "PERIOD_DANGLING $dangling"

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, as at sign-off
set ::clock_tree_built 1
read_sdc [files PERIOD_SDC]
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
    puts [format "PERIOD_CLOCK name=%s period=%.1f" [get_name $clock] [get_property $clock period]]
}

# --------------------------------------------------------------------------
# Worst paths
# --------------------------------------------------------------------------
report_checks -path_delay max -corner slow -format full_clock -digits 1
report_checks -path_delay min -corner fast -format full_clock -digits 1

# --------------------------------------------------------------------------
# Ends within the margin
# --------------------------------------------------------------------------
# One path to each end, the worst, with its start and both clocks. The
# summary line lets the reader match the list against the tool's own
# worst slack and total negative slack.
proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return none
    }
    return [get_name $clock]
}

foreach {check delay corner} {setup max slow hold min fast} {
    set margin [setting PERIOD_[string toupper $check]_MARGIN]
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 10000000 \
                   -endpoint_path_count 1 -slack_max $margin]
    foreach path $paths {
        puts [format "PERIOD_END check=%s corner=%s slack=%.3f start_clock=%s end_clock=%s start=%s end=%s" \
                  $check $corner [get_property $path slack] \
                  [clock_name [get_property $path startpoint_clock]] \
                  [clock_name [get_property $path endpoint_clock]] \
                  [get_full_name [get_property $path startpoint]] \
                  [get_full_name [get_property $path endpoint]]]
    }
    puts [format "PERIOD_SUMMARY check=%s corner=%s worst=%.3f tns=%.3f listed=%d" $check $corner \
              [sta::worst_slack -corner $corner -$delay] \
              [sta::total_negative_slack -corner $corner -$delay] [llength $paths]]
}
