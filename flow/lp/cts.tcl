# ==========================================================================
# cts.tcl
# Clock tree, gated SRAM clock taps and timing repair
# ==========================================================================

source flow/common.tcl

read_timing_views
load_stage place
read_constraints $::env(PLACE_SDC)

set db [ord::get_db]

# --------------------------------------------------------------------------
# SRAM clock gates off the tree
# --------------------------------------------------------------------------
# Each macro has a clock gate of its own beside it. The tree builder would
# put the gates on a branch of their own, clocked well before the
# registers, so their clock pins are taken off and tapped from the
# register tree once it stands. The gate drives the macro's 25 fF pin
# alone and is sized for it.
set sram_pins {}
set gate_master [$db findMaster $::env(LP_SRAM_GATE)]
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "macro [$inst getName] has no connected $::env(SRAM_CLOCK_PIN) pin"
    }
    set gate ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
            set gate [$other getInst]
        }
    }
    if {$gate eq "" || [llength [[$iterm getNet] getITerms]] != 2} {
        error "macro [$inst getName] is not clocked by a clock gate of its own"
    }
    $gate swapMaster $gate_master
    set gate_clock [$gate findITerm CLK]
    lappend sram_pins [list $gate_clock [[$gate_clock getNet] getName] $iterm]
    $gate_clock disconnect
}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    {*}$::env(CTS_ARGS)

# Port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints $::env(PLACE_SDC)
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Leaf buffers sized to their loads
# --------------------------------------------------------------------------
# The tree builder gives leaves of a few sinks the largest buffer, which
# then draws most of the tree's power. Each leaf takes the smallest buffer
# that keeps the slew at its sinks within the aim.
proc worst_sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        foreach property {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $pin $property])}]
        }
    }
    return $worst
}

proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set sizes $::env(LP_LEAF_BUFFERS)
set resized 0
set leaves 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    set rank [lsearch -exact $sizes $master]
    if {$rank < 0} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![is_leaf $net]} {
        continue
    }
    incr leaves
    for {set smaller 0} {$smaller < $rank} {incr smaller} {
        $inst swapMaster [$db findMaster [lindex $sizes $smaller]]
        if {[worst_sink_slew $net] <= $::env(LP_LEAF_SLEW)} {
            break
        }
    }
    if {$smaller == $rank} {
        $inst swapMaster [$db findMaster $master]
    } else {
        incr resized
    }
}
puts "clock leaves: $resized of $leaves buffers made smaller"
estimate_parasitics -placement

# --------------------------------------------------------------------------
# SRAM clock taps
# --------------------------------------------------------------------------
# Each macro pin gets a buffer of its own, fed from the tree net that
# brings it SRAM_CLOCK_OFFSET before the registers' mean at the fast
# corner, where hold is checked. The buffer keeps the pin's 25 fF off the
# tree net. A delay at the slow corner would grow to nearly twice that
# offset and cost the write paths their setup.
proc fast_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# Tree nets that reach the registers through buffers alone, no clock gate
proc ungated_tree_drivers {} {
    set drivers {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $::env(CTS_BUFFERS)} {
            continue
        }
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set gated 0
        set net [[$inst findITerm A] getNet]
        while {[llength [$net getBTerms]] == 0} {
            set upstream ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set upstream [$iterm getInst]
                }
            }
            if {$upstream eq "" || [[$upstream getMaster] getName] ni $::env(CTS_BUFFERS)} {
                set gated 1
                break
            }
            set net [[$upstream findITerm A] getNet]
        }
        if {!$gated} {
            lappend drivers $inst
        }
    }
    return $drivers
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set drivers [ungated_tree_drivers]
set buffer_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set halo [dbu $::env(MACRO_HALO)]
set die [[block] getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

# One buffer a macro, just past the halo on the pin side
set taps {}
set index 0
foreach entry $sram_pins {
    lassign $entry iterm old_net macro_pin
    lassign [centre [$macro_pin getBBox]] pin_x pin_y
    set step [expr {$halo + [dbu 1.0]}]
    set buffer [odb::dbInst_create [block] $buffer_master "sram_clock_buffer_$index"]
    $buffer setLocation [expr {$pin_x < $middle ? $pin_x + $step : $pin_x - $step}] \
        [expr {min($pin_y, [$die yMax] - [dbu 1.0])}]
    $buffer setPlacementStatus PLACED
    set tap_net [odb::dbNet_create [block] "sram_clock_$index"]
    $tap_net setSigType CLOCK
    [$buffer findITerm Y] connect $tap_net
    $iterm connect $tap_net
    [$buffer findITerm A] connect [[[lindex $drivers 0] findITerm Y] getNet]
    lappend taps [list $macro_pin $buffer $old_net]
    incr index
}

# Every driver that is early enough is tried, the earliest few if none
# is, and the timer picks the one that lands closest to the target. The
# taps load the tree and move the mean, so the choice is made twice.
proc tap_to {buffer driver} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[$driver findITerm Y] getNet]
    estimate_parasitics -placement
}

foreach pass {1 2} {
    set target [expr {[mean_clock_arrival clk fast] - $::env(SRAM_CLOCK_OFFSET)}]
    set early {}
    foreach driver $drivers {
        lappend early [list [fast_arrival [$driver getName]/Y] $driver]
    }
    set early [lsort -real -index 0 $early]
    set candidates {}
    foreach timed $early {
        if {[lindex $timed 0] < $target} {
            lappend candidates $timed
        }
    }
    if {[llength $candidates] == 0} {
        set candidates [lrange $early 0 2]
    }
    foreach tap $taps {
        lassign $tap iterm buffer old_net
        set pin "[[$iterm getInst] getName]/$::env(SRAM_CLOCK_PIN)"
        set best ""
        foreach candidate $candidates {
            set driver [lindex $candidate 1]
            tap_to $buffer $driver
            set arrival [fast_arrival $pin]
            if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
                set best [list $arrival $driver]
            }
        }
        lassign $best arrival driver
        tap_to $buffer $driver
        puts [format "pass %d: %-24s tapped from %-20s %6.1f ps at fast, target %6.1f ps (was on %s)" \
            $pass $pin [[[$driver findITerm Y] getNet] getName] $arrival $target $old_net]
    }
}
detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Scan chains again, leaf by leaf
# --------------------------------------------------------------------------
# The chains were stitched by location before the tree existed, so most
# hops joined flops on different leaf nets, and nearly every such hop took
# hold buffers in shift mode, while no hop inside one leaf net needed any.
# Each chain is now rebuilt from whole leaf groups, with the same ports
# and the same number of chains. Chain c takes the c-th share of the flops
# in the order of their groups' centres from west to east, and runs north
# through the groups of its west half and back south through the rest,
# through each group from flop to nearest flop.
proc is_scan_flop {inst} {
    return [string match $::env(SCAN_FLOP)* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    # Spare buffers drive nothing and must outlast the idle-buffer sweep
    if {[string match spare_* [$inst getName]]} {
        return 0
    }
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Net that feeds the first flop of a chain: the scan input's net, or the
# output of the buffers that the flow put behind the port
proc chain_head {port_name} {
    set port [[block] findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan input $port_name is not connected"
    }
    set net [$port getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            error "no scan flop behind $port_name"
        }
        set net $next
    }
    error "no scan flop within 16 buffers of $port_name"
}

# Input pin that the last flop of a chain drives toward the scan output
proc chain_tail {port_name} {
    set port [[block] findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan output $port_name is not connected"
    }
    set net [$port getNet]
    set reader ""
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "$port_name has no driver"
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            if {$reader eq ""} {
                error "$port_name is driven by a flop with no buffer"
            }
            return $reader
        }
        if {![is_buffer $inst]} {
            error "$port_name is driven through [$inst getName], which is no buffer"
        }
        set reader [$inst findITerm A]
        set net [$reader getNet]
    }
    error "no scan flop within 16 buffers of $port_name"
}

proc flop_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_scan_QN"]
        $iterm connect $net
    }
    return $net
}

# Flops of one group, each next the nearest to the last, from the flop
# nearest to a given point. Ordered by one coordinate alone, a group some
# 30 um across zig-zags, and the longer QN wires slow the function too.
proc nearest_tour {flops start} {
    set tour {}
    lassign $start x y
    while {[llength $flops] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend tour $flop
        set flops [lreplace $flops $best $best]
        set x [lindex $flop 1]
        set y [lindex $flop 2]
    }
    return $tour
}

proc restitch_by_leaf {chains limit} {
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend heads [chain_head "$::env(SCAN_IN)\[$chain\]"]
        lappend tails [chain_tail "$::env(SCAN_OUT)\[$chain\]"]
    }

    # Flops by leaf net, with each group's centre
    set groups [dict create]
    set count 0
    foreach inst [[block] getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set leaf [[[$inst findITerm CLK] getNet] getName]
        set box [$inst getBBox]
        dict lappend groups $leaf [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
        incr count
    }
    if {$count > $chains * $limit} {
        error "$count flops do not fit $chains chains of $limit"
    }
    set centres {}
    dict for {leaf flops} $groups {
        set sum_x 0
        set sum_y 0
        foreach flop $flops {
            set sum_x [expr {$sum_x + [lindex $flop 1]}]
            set sum_y [expr {$sum_y + [lindex $flop 2]}]
        }
        set n [llength $flops]
        lappend centres [list $leaf [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
    }
    set centres [lsort -integer -index 1 $centres]

    # Flops in group order, west to east, each group kept together
    set ordered {}
    foreach centre $centres {
        lassign $centre leaf x y
        foreach flop [dict get $groups $leaf] {
            lappend ordered [list {*}$flop $leaf $x $y]
        }
    }

    set start 0
    set crossings 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {(($chain + 1) * $count) / $chains}]
        set share [lrange $ordered $start [expr {$end - 1}]]
        set start $end

        # Groups of the share, north through the west half, south back
        set share_groups [dict create]
        foreach flop $share {
            dict lappend share_groups [lindex $flop 3] $flop
        }
        set keys {}
        dict for {leaf flops} $share_groups {
            lappend keys [list $leaf [lindex $flops 0 4] [lindex $flops 0 5]]
        }
        set keys [lsort -integer -index 1 $keys]
        set half [expr {[llength $keys] / 2}]
        set north [lsort -integer -index 2 [lrange $keys 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 2 [lrange $keys $half end]]
        set order {}
        set here [list [lindex $share 0 1] [lindex $share 0 2]]
        foreach key [concat $north $south] {
            foreach flop [nearest_tour [dict get $share_groups [lindex $key 0]] $here] {
                lappend order $flop
            }
            set here [list [lindex $order end 1] [lindex $order end 2]]
        }

        set previous [lindex $heads $chain]
        set previous_leaf ""
        foreach flop $order {
            set inst [lindex $flop 0]
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            if {$previous_leaf ne "" && $previous_leaf ne [lindex $flop 3]} {
                incr crossings
            }
            set previous_leaf [lindex $flop 3]
            set previous [flop_output_net $inst]
        }
        set tail [lindex $tails $chain]
        $tail disconnect
        $tail connect $previous
        set length 0
        for {set i 1} {$i < [llength $order]} {incr i} {
            set length [expr {$length + abs([lindex $order $i 1] - [lindex $order $i-1 1]) \
                + abs([lindex $order $i 2] - [lindex $order $i-1 2])}]
        }
        puts [format "chain %2d: %3d flops on %2d leaf nets, %.0f um between flops" $chain \
            [llength $order] [llength $keys] [microns $length]]
    }

    # Buffers left driving nothing, then nets left with no pins
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [[block] getInsts] {
            if {![is_buffer $inst]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    foreach net [[block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts "scan restitch: $count flops, $crossings hops between leaf nets, $removed buffers left idle and removed"
}

restitch_by_leaf $::env(SCAN_CHAINS) $::env(SCAN_MAX_LENGTH)
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# Both corners are loaded, so setup is repaired at the slow one and hold at
# the fast one. The flow's constraints leave scan_en free, so shift paths
# into gated registers get their hold buffers too.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_MAX_PCT)

detailed_placement
check_placement
connect_supplies

save_stage cts
