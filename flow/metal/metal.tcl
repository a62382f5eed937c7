# ==========================================================================
# metal.tcl
# Release 1.2 register change on the spare cells of the routed top
# ==========================================================================

source [file dirname [info script]]/../top/common.tcl
source $::env(METAL_HOOKS)

set out $::env(METAL_DIR)
file mkdir $out

read_timing_views
read_db $::env(METAL_START)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(METAL_START_SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(TOP_JUDGE_SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------------
# The plan reads the routed netlist and layout, finds every object by
# query and checks the functions that its edits make before any is made.
write_verilog -remove_cells $::env(TOP_NETLIST_SKIP_CELLS) $out/start.v
write_def $out/start.def
exec $::env(PYTHON) scripts/metal/plan.py --verilog $out/start.v --def $out/start.def \
    --liberty {*}$::env(TOP_SLOW_LIBS) --tcl $out/edits.tcl --report $out/plan.txt \
    --ends $out/ends.txt --avoid $::env(METAL_AVOID) --previous $out/assignment.txt \
    --at-enable {*}$::env(METAL_AT_ENABLE) --at-enable-single {*}$::env(METAL_AT_ENABLE_SINGLE) \
    --single {*}$::env(METAL_SINGLE) --copy-chain {*}$::env(METAL_COPY_CHAIN) \
    --read-island $::env(METAL_READ_ISLAND) --copy-island $::env(METAL_COPY_ISLAND) >@ stdout 2>@ stderr

set ends {}
set file [open $out/ends.txt]
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    set pin [get_pins -quiet $line]
    if {$pin eq ""} {
        error "changed end $line is not in the design"
    }
    lappend ends $line
}
close $file

proc end_slacks {ends} {
    set slacks [dict create]
    foreach end $ends {
        set pin [get_pins $end]
        set setup [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
        set hold [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
        dict set slacks $end [list \
            [expr {$setup eq "" ? "" : [$setup slack] * 1e12}] \
            [expr {$hold eq "" ? "" : [$hold slack] * 1e12}]]
    }
    return $slacks
}
set before [end_slacks $ends]
set before_worst [list [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# --------------------------------------------------------------------------
# Base layers as they stand
# --------------------------------------------------------------------------
proc cell_places {} {
    set places [dict create]
    foreach inst [[block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set places_before [cell_places]

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------
# Spare cells and their tie nets are dont_touch, which keeps repair off
# them. The edit lifts it on the cells it uses and on the tie nets whose
# pins it takes, and puts it back on those nets afterwards.
set changed {}
set tie_nets {}

proc net_named {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc metal_new_net {name} {
    if {[[block] findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    odb::dbNet_create [block] $name
    lappend ::changed $name
}

set changed_cells {}

proc metal_take {name master} {
    lappend ::changed_cells $name
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "${master}_ASAP7_75t_L"} {
        error "spare $name is not a free $master"
    }
    $inst setDoNotTouch 0
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
            lappend ::tie_nets $old
        }
        lappend ::changed [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::changed [$net getName]
}

proc metal_connect {name pin net} {
    set iterm [[[block] findInst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
    }
    reconnect $iterm [net_named $net]
}

proc metal_move {name pin old new} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old} {
        error "$name/$pin is not on $old"
    }
    reconnect $iterm [net_named $new]
    lappend ::changed_cells $name
}

global_route -start_incremental
source $out/edits.tcl
foreach net [lsort -unique $tie_nets] {
    $net setDoNotTouch 1
}
set changed [lsort -unique $changed]
puts "metal: [llength $changed] nets changed"

# The changed nets' global routes keep to the low layers, and the detailed
# router follows their guides' layers without timing, so that the wires of
# every other net and every layer above stay as they are.
set_routing_layers -signal $::env(METAL_LAYER_MIN)-$::env(METAL_LAYER_MAX) \
    -clock $::env(METAL_LAYER_MIN)-$::env(METAL_LAYER_MAX)
global_route -end_incremental
# Every other net is dont_touch while the router runs, so that it cannot
# move their wires to make way, and gets its own flag back afterwards.
set held {}
foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [lsearch -exact -sorted $changed [$net getName]] >= 0} {
        continue
    }
    $net setDoNotTouch 1
    lappend held $net
}
layout_route_changed_nets $changed $out/drc.rpt $::env(TOP_ROUTING_LAYER_MIN) $::env(TOP_ROUTING_LAYER_MAX) \
    $::env(METAL_ROUTE_SEED)
foreach net $held {
    $net setDoNotTouch 0
}
set_routing_layers -signal $::env(TOP_ROUTING_LAYER_MIN)-$::env(TOP_ROUTING_LAYER_MAX) \
    -clock $::env(TOP_CLOCK_LAYER_MIN)-$::env(TOP_ROUTING_LAYER_MAX)

# --------------------------------------------------------------------------
# Base layers kept
# --------------------------------------------------------------------------
set places_after [cell_places]
if {[dict size $places_after] != [dict size $places_before]} {
    error "the cell count changed from [dict size $places_before] to [dict size $places_after]"
}
dict for {name place} $places_before {
    if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
        error "cell $name changed: $place"
    }
}

write_db $out/metal.odb
write_def $out/metal.def
write_verilog -remove_cells $::env(TOP_NETLIST_SKIP_CELLS) $out/metal.v

# --------------------------------------------------------------------------
# Timing of the changed ends
# --------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(TOP_PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/metal.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/metal.spef
}
set after [end_slacks $ends]

set report [open $out/report.txt w]
puts $report [format "%-60s %9s %9s %9s %9s" "changed end" "setup" "" "hold" ""]
puts $report [format "%-60s %9s %9s %9s %9s" "" before after before after]
set worst_setup ""
set worst_hold ""
foreach end $ends {
    lassign [dict get $before $end] setup_before hold_before
    lassign [dict get $after $end] setup_after hold_after
    set cells [list $end]
    foreach value [list $setup_before $setup_after $hold_before $hold_after] {
        lappend cells [expr {$value eq "" ? "-" : [format %.1f $value]}]
    }
    puts $report [format "%-60s %9s %9s %9s %9s" {*}$cells]
    if {$setup_after ne "" && ($worst_setup eq "" || $setup_after < $worst_setup)} {
        set worst_setup $setup_after
    }
    if {$hold_after ne "" && ($worst_hold eq "" || $hold_after < $worst_hold)} {
        set worst_hold $hold_after
    }
}
puts $report ""
puts $report [format "%-40s %9.1f ps" "changed ends, setup WNS (slow)" $worst_setup]
puts $report [format "%-40s %9.1f ps" "changed ends, hold WNS (fast)" $worst_hold]
puts $report [format "%-40s %9.1f %9.1f ps" "design setup WNS (slow) before, after" \
    [lindex $before_worst 0] [worst_slack -max -corner slow]]
puts $report [format "%-40s %9.1f %9.1f ps" "design hold WNS (fast) before, after" \
    [lindex $before_worst 1] [worst_slack -min -corner fast]]
puts $report [format "%-40s %9d" "nets changed" [llength $changed]]
close $report
set file [open $out/report.txt]
puts [read $file]
close $file
