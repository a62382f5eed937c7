# ==========================================================================
# liberty_flat.tcl
# Port figures of both levels timed flat
# ==========================================================================

proc env_list {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "LIBERTY_FLAT setting $name is empty"
    }
    set paths [string trim $::env($name)]
    foreach path $paths {
        if {![file readable $path]} {
            error "LIBERTY_FLAT $name: no file $path"
        }
    }
    return $paths
}

set mode      $::env(LIBERTY_FLAT_MODE)
set corner    $::env(LIBERTY_FLAT_CORNER)
set instances $::env(FLAT_INSTANCES)

# --------------------------------------------------------------------------
# Libraries, netlists and parasitics
# --------------------------------------------------------------------------
define_corners $corner
foreach lib [env_list FLAT_LIBS] {
    read_liberty -corner $corner $lib
}

read_verilog [env_list FLAT_PARTITION_NETLIST]
read_verilog [env_list FLAT_TOP_NETLIST]
link_design $::env(FLAT_TOP)

read_spef -corner $corner [env_list FLAT_TOP_SPEF]
foreach instance $instances {
    read_spef -corner $corner -path $instance [env_list FLAT_PARTITION_SPEF]
}
report_parasitic_annotation

# Unannotated outputs that drive no load carry no wire, so they are
# counted apart
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set dangling 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0
        || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
            && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0)} {
        incr dangling
    }
}
puts "LIBERTY_DANGLING $dangling"

# --------------------------------------------------------------------------
# Transitions of the SDC's drivers
# --------------------------------------------------------------------------
# The port budgets are not used here. With the tree taken as not built
# they skip measuring every register's clock arrival.
set ::clock_tree_built 0
if {$mode eq "slews"} {
    read_sdc [env_list FLAT_SDC]
    set_propagated_clock [all_clocks]
    foreach port [get_ports -filter "direction == input"] {
        puts [format "LIBERTY_SLEW %s %.4f %.4f" [get_full_name $port] \
            [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
    }
    puts "LIBERTY_DONE"
    exit
}

# --------------------------------------------------------------------------
# Constraints as the timing model has them
# --------------------------------------------------------------------------
# The model leaves out the drivers, the port budgets, uncertainty and
# source latency. The SDC is read without the first two, and the others
# are set to zero, so that every port figure is the block's own part.
foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} {}
}
read_sdc [env_list FLAT_SDC]
foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command {}
    rename sdc_$command $command
}
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set_clock_latency -source 0 [all_clocks]

source [env_list LIBERTY_POINTS]
set_load $output_load [all_outputs]

# --------------------------------------------------------------------------
# Setup and hold of each input
# --------------------------------------------------------------------------
# Each input is launched with no delay on the clock of its arcs. An input
# without arcs is launched on every clock, to find any path that it has.
dict for {clock transition} $clock_check_transition {
    set_input_transition $transition [get_ports $clock]
}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[dict exists $data_transition $name]} {
        lassign [dict get $data_transition $name] rise fall
        set_input_transition -rise $rise $port
        set_input_transition -fall $fall $port
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set launches {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set clocks [expr {[dict exists $arc_clocks $name] ? [dict get $arc_clocks $name] : [dict keys $clock_check_transition]}]
    set add {}
    foreach clock $clocks {
        set_input_delay 0 -clock [get_clocks $clock] {*}$add $port
        set add -add_delay
    }
    dict set launches $name $clocks
}

dict for {name clocks} $launches {
    set port [get_ports $name]
    foreach edge {rise fall} {
        foreach {delay check} {max setup min hold} {
            set ends [find_timing_paths -${edge}_from $port -path_delay $delay \
                -group_path_count 1 -endpoint_path_count 1]
            foreach end $ends {
                set clock [get_property $end endpoint_clock]
                if {$clock eq "" || $clock eq "NULL"} continue
                set clock_name [get_name $clock]
                set slack [get_property $end slack]
                # A zero-delay launch on the capture clock's own edge, so
                # setup is judged one period later and hold at the edge
                if {$check eq "setup"} {
                    set figure [expr {[get_property $clock period] - $slack}]
                } else {
                    set figure [expr {-$slack}]
                }
                puts [format "LIBERTY_CHECK %s %s %s %s %.4f" $name $clock_name $check $edge $figure]
            }
        }
    }
}

# --------------------------------------------------------------------------
# Clock to output
# --------------------------------------------------------------------------
# The model's clock-to-output arcs carry no derate, unlike its checks.
# The inputs' launches go, so that only registers reach the outputs.
dict for {name clocks} $launches {
    foreach clock $clocks {
        unset_input_delay -clock [get_clocks $clock] [get_ports $name]
    }
}
unset_timing_derate
dict for {clock transition} $clock_output_transition {
    set_input_transition $transition [get_ports $clock]
}
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    with_output_to_variable text {report_arrival -digits 4 $port}
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\((\S+) (\^|v)\) r (-?[0-9.]+):(-?[0-9.]+) f (-?[0-9.]+):(-?[0-9.]+)\s*$} $line \
                -> clock clock_edge rise_early rise_late fall_early fall_late]} {
            puts "LIBERTY_UNREAD $name [string trim $line]"
            continue
        }
        set clock_edge [expr {$clock_edge eq "^" ? "rise" : "fall"}]
        puts [format "LIBERTY_OUTPUT %s %s %s rise %.4f %.4f" $name $clock $clock_edge $rise_early $rise_late]
        puts [format "LIBERTY_OUTPUT %s %s %s fall %.4f %.4f" $name $clock $clock_edge $fall_early $fall_late]
    }
}
puts "LIBERTY_DONE"
