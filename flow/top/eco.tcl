# ==========================================================================
# eco.tcl
# Hold buffers for the flat reference on the routed top
# ==========================================================================

source [file dirname [info script]]/common.tcl

read_timing_views
load_stage final

# The wires are read ahead of the constraints, whose port budgets count
# from the clock arrivals
foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/final/final.spef
}
set ::clock_tree_built 1
read_constraints $::env(TOP_JUDGE_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(TOP_ROUTING_LAYER_MIN)-$::env(TOP_ROUTING_LAYER_MAX) \
    -clock $::env(TOP_CLOCK_LAYER_MIN)-$::env(TOP_ROUTING_LAYER_MAX)
file mkdir $::build_dir/eco

# --------------------------------------------------------------------------
# Flat reference
# --------------------------------------------------------------------------
# Seen alone, the top counts its clk port budgets from the register of its
# own nearest the mean arrival. Timed flat with the partitions, the mean
# takes in their registers as well. Sign-off times the top alone and the
# flat check times it flat, so the min input delays of the clk ports are
# moved to the earlier of the two references at the fast corner, where
# hold is judged, and the min output delays to the later. With the
# partitions clocked after the top's registers the flat reference lies
# later, so the top's own is the stricter for the inputs and the flat one
# for the outputs, where fnl_data missed hold by up to 8.9 ps (run 020).
# Flat, the output registers share only the root buffer with the
# partition register of the reference, whose late arrival then counts in
# full against them. The ECO cannot time that register, so the outputs'
# hold is judged TOP_ECO_OUTPUT_HOLD stricter than the top's own.
proc early_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):} $text -> early]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return $early
}

# The flat stage writes the flat view's reference arrival
proc read_flat_reference {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp -line {^reference_ps (-?[0-9.]+)$} $text -> value]} {
        error "no reference_ps line in $path"
    }
    return $value
}
set flat_reference [read_flat_reference $::env(TOP_FLATREF_FILE)]

set reference [lindex [at_mean_arrival $::env(TOP_CLOCK)] 3]
set own_arrival [early_arrival $reference fast]
set flat_shift [expr {$own_arrival - $flat_reference}]
puts [format "flat reference: %.1f ps at fast, own reference %s at %.1f ps, input holds %.1f ps earlier" \
    $flat_reference [get_full_name $reference] $own_arrival $flat_shift]

set clock_inputs {}
foreach port [get_ports $::env(TOP_ECO_FLAT_INPUTS)] {
    if {[get_property $port direction] eq "input"} {
        lappend clock_inputs $port
    }
}
for {set chain 0} {$chain < $::env(TOP_SCAN_AXI_CHAIN)} {incr chain} {
    lappend clock_inputs [get_ports "$::env(TOP_SCAN_IN)\\\[$chain\\\]"]
}

set clock_outputs {}
foreach port [get_ports $::env(TOP_ECO_FLAT_OUTPUTS)] {
    if {[get_property $port direction] eq "output"} {
        lappend clock_outputs $port
    }
}
for {set chain 0} {$chain < $::env(TOP_SCAN_AXI_CHAIN)} {incr chain} {
    lappend clock_outputs [get_ports "$::env(TOP_SCAN_OUT)\\\[$chain\\\]"]
}

# Same clock, edge and reference pin as the constraints, so only the min
# value of their entry is replaced. An input delay with a reference pin
# must never be removed, or the timer fails later.
proc set_input_hold {value} {
    set_input_delay -clock $::env(TOP_CLOCK) -reference_pin $::reference -min $value $::clock_inputs
}

proc set_output_hold {value} {
    set_output_delay -clock $::env(TOP_CLOCK) -reference_pin $::reference -min $value $::clock_outputs
}

# Hold ends at the fast corner as {pin slack}
proc hold_ends {args} {
    with_output_to_variable text {
        report_checks -path_delay min -corner fast -endpoint_path_count 1 -format end -digits 3 {*}$args
    }
    set ends {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \(} $line -> pin slack]} {
            lappend ends [list $pin $slack]
        }
    }
    return $ends
}

proc short_ends {margin} {
    return [hold_ends -group_path_count 10000 -slack_max $margin]
}

# An end is a cell pin, or an output port of the top
proc pin_named {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    if {[string first / $name] < 0} {
        return [get_ports $pattern]
    }
    return [get_pins $pattern]
}

set_input_hold [expr {min(0.0, -$flat_shift)}]
set_output_hold [expr {-$::env(TOP_ECO_OUTPUT_HOLD)}]
set before [dict create setup [worst_slack -max -corner slow] hold [worst_slack -min -corner fast] \
    hold_slow [worst_slack -min -corner slow] ends [short_ends $::env(TOP_ECO_HOLD_MARGIN)]]
puts "flat view before: [llength [dict get $before ends]] ends under $::env(TOP_ECO_HOLD_MARGIN) ps"
foreach end [dict get $before ends] {
    puts [format "  %-60s %7.1f ps" {*}$end]
}

# --------------------------------------------------------------------------
# Delay buffers
# --------------------------------------------------------------------------
# Each short end gets delay cells right before its pin, one at a time
# until it meets the margin. The new wires have no parasitics yet, so the
# driver's own wire delay drops out and the estimate errs towards more
# delay.
remove_fillers
global_route -start_incremental

set placed_before [dict create]
foreach inst [[block] getInsts] {
    dict set placed_before [$inst getName] [$inst getPlacementStatus]
}

set touched {}
set added 0
# The retirement nets and port buffers between a port and its partition
# pin are kept as placed, so those ends are padded on the port's own net.
proc padding_target {name pin} {
    if {[string first / $name] < 0} {
        # An output port whose buffer is kept as placed is padded ahead
        # of that buffer
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            set input [get_pins -quiet [get_full_name $cell]/A]
            if {[[sta::sta_to_db_inst $cell] isDoNotTouch] && $input ne ""} {
                return [list -net [get_nets -of_objects $input]]
            }
        }
        return [list -net $net]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![[sta::sta_to_db_net $net] isDoNotTouch]} {
        return [list -load_pins $pin]
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        set input [get_pins -quiet [get_full_name $cell]/A]
        if {[regexp {^(BUF|HB)} [get_property $cell ref_name]] && $input ne ""} {
            return [list -net [get_nets -of_objects $input]]
        }
    }
    error "[get_full_name $pin] sits on a kept net with no buffer to pad ahead of"
}

foreach end [dict get $before ends] {
    puts [format "  %-60s %7.1f ps" {*}$end]
}

# --------------------------------------------------------------------------
# Delay buffers
# --------------------------------------------------------------------------
# Each short end gets delay cells right before its pin, one at a time
# until it meets the margin. The new wires have no parasitics yet, so the
# driver's own wire delay drops out and the estimate errs towards more
# delay.
remove_fillers
global_route -start_incremental

set placed_before [dict create]
foreach inst [[block] getInsts] {
    dict set placed_before [$inst getName] [$inst getPlacementStatus]
}

set touched {}
set added 0
# The retirement nets between a port buffer and its partition pin are
# kept as placed, so their ends are padded ahead of the port buffer.
proc padding_pin {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![[sta::sta_to_db_net $net] isDoNotTouch]} {
        return $pin
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
            return [get_pins [get_full_name $cell]/A]
        }
    }
    error "[get_full_name $pin] sits on a kept net with no buffer to pad ahead of"
}

foreach end [dict get $before ends] {
    lassign $end name slack
    set pin [pin_named $name]
    set target [padding_target $name $pin]
    set count 0
    while {$slack < $::env(TOP_ECO_HOLD_MARGIN) + $::env(TOP_ECO_HOLD_AIM) && $count < $::env(TOP_ECO_DELAY_MAX)} {
        set buffer [insert_buffer -buffer_cell $::env(TOP_ECO_DELAY_CELL) {*}$target \
            -buffer_name eco_hold -net_name eco_hold]
        set db_buffer [sta::sta_to_db_inst $buffer]
        foreach iterm [$db_buffer getITerms] {
            if {[$iterm getSigType] eq "SIGNAL"} {
                lappend touched [$iterm getNet]
            }
        }
        incr count
        incr added
        set slack [lindex [hold_ends -to $pin] 0 1]
        if {$slack eq ""} {
            error "no hold path to $name after [incr count 0] delay cells"
        }
    }
    puts [format "  %-60s %d delay cells, %7.1f ps estimated" $name $count $slack]
}
puts "delay cells: $added $::env(TOP_ECO_DELAY_CELL)"

# Only the new cells move in legalization
foreach inst [[block] getInsts] {
    if {[dict exists $placed_before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name]} {
        $inst setPlacementStatus [dict get $placed_before $name]
    }
}
check_placement

# The router keeps wires that exist, so those of nets whose pins changed
# are taken up first.
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# --------------------------------------------------------------------------
# Route and fill
# --------------------------------------------------------------------------
detailed_route -output_drc $::build_dir/eco/drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(TOP_ROUTING_LAYER_MIN) -top_routing_layer $::env(TOP_ROUTING_LAYER_MAX)

filler_placement $::env(TOP_FILL_CELLS)
connect_supplies
check_placement

# Written ahead of extraction, which drops the router's patches
save_stage eco
write_verilog -remove_cells $::env(TOP_NETLIST_SKIP_CELLS) $::build_dir/eco/eco.v

# --------------------------------------------------------------------------
# Placement checks
# --------------------------------------------------------------------------
# Partition pins on M5 tracks, trace-buffer pins facing west on M4 tracks
# and every port with a pin, as the macros and pins stages left them
set tech [[ord::get_db] getTech]
set m5_x [[[block] findTrackGrid [$tech findLayer M5]] getGridX]
set m4_y [[[block] findTrackGrid [$tech findLayer M4]] getGridY]
foreach inst [insts_of $::env(TOP_PARTITION)] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[lsearch -exact -integer -sorted $m5_x $centre] < 0} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is off the M5 tracks at x [microns $centre]"
        }
    }
}
foreach inst [insts_of $::env(TOP_TBUF_MACRO)] {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {[$pin_box xMin] != [$box xMin]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] does not face west"
        }
        if {[lsearch -exact -integer -sorted $m4_y $centre] < 0} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks at y [microns $centre]"
        }
    }
}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has [llength $bpins] placed pins, expected one"
    }
}

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(TOP_PLATFORM_DIR)/rcx_patterns.rules
write_spef $::build_dir/eco/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/eco/eco.spef
}

set after [dict create setup [worst_slack -max -corner slow] hold [worst_slack -min -corner fast] \
    hold_slow [worst_slack -min -corner slow] ends [short_ends $::env(TOP_ECO_HOLD_MARGIN)]]
set after_slacks [dict create]
foreach end [dict get $before ends] {
    set name [lindex $end 0]
    dict set after_slacks $name [lindex [hold_ends -to [pin_named $name]] 0 1]
}
set paths $::build_dir/eco/paths.txt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $paths

# Back to the constraints' own budgets for the top's figures
set_input_hold 0
set_output_hold 0
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 >> $paths

set report $::build_dir/eco/report.txt
set out [open $report w]
puts $out [format "%-32s %10.1f ps" "flat reference (fast)" $flat_reference]
puts $out [format "%-32s %10.1f ps" "own reference (fast)" $own_arrival]
puts $out [format "%-32s %10d" "delay cells" $added]
puts $out [format "%-32s %10s %10s" "flat reference view" before after]
foreach {label key} {"setup WNS (slow)" setup "hold WNS (fast)" hold "hold WNS (slow)" hold_slow} {
    puts $out [format "  %-30s %10.1f %10.1f ps" $label [dict get $before $key] [dict get $after $key]]
}
puts $out [format "  %-30s %10d %10d" "ends under margin (fast)" \
    [llength [dict get $before ends]] [llength [dict get $after ends]]]
foreach end [dict get $before ends] {
    lassign $end name slack
    puts $out [format "  %-50s %7.1f %7.1f ps" $name $slack [dict get $after_slacks $name]]
}
puts $out "own reference view"
puts $out [format "  %-30s %10.1f ps" "setup WNS (slow)" [worst_slack -max -corner slow]]
puts $out [format "  %-30s %10.1f ps" "setup TNS (slow)" [total_negative_slack -max -corner slow]]
puts $out [format "  %-30s %10.1f ps" "hold WNS (fast)" [worst_slack -min -corner fast]]
puts $out [format "  %-30s %10.1f ps" "hold TNS (fast)" [total_negative_slack -min -corner fast]]
puts $out [format "  %-30s %10.1f ps" "hold WNS (slow)" [worst_slack -min -corner slow]]
set cells 0
set fill 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[string match FILLER* [$inst getName]]} {
        incr fill
    } else {
        incr cells
    }
}
puts $out [format "%-32s %10d" cells $cells]
puts $out [format "%-32s %10d" fillers $fill]
report_clock_arrivals $out
close $out

set file [open $report]
puts [read $file]
close $file

check_clock_gaps
if {[llength [dict get $after ends]]} {
    error "[llength [dict get $after ends]] ends stay under the hold margin of $::env(TOP_ECO_HOLD_MARGIN) ps in the flat view"
}
