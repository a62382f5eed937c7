# ==========================================================================
# scan_restitch.tcl
# The top's own scan chains again, leaf net by leaf net
# ==========================================================================

# --------------------------------------------------------------------------
# Cells and pins
# --------------------------------------------------------------------------
proc is_scan_flop {inst} {
    return [string match $::env(TOP_SCAN_FLOP)* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_loaded {net} {
    return [expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0}]
}

proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Clock port above a leaf net, through tree buffers and clock gates
proc leaf_clock {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            error "leaf net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[repeater_input $inst] getNet]
        } else {
            error "leaf net [$net getName] comes from [$inst getName] ($master)"
        }
        if {$net eq "NULL"} {
            error "clock of [$inst getName] is not connected"
        }
    }
    error "leaf net [$net getName] is deeper than 40 stages"
}

# --------------------------------------------------------------------------
# Chain ends
# --------------------------------------------------------------------------
# Net into the first SI, behind the port buffer of the scan input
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
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[$iterm isInputSignal] && [is_repeater $inst]} {
                set next [[repeater_output $inst] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            error "no scan flop behind $port_name"
        }
        set net $next
    }
    error "no scan flop within 16 cells of $port_name"
}

# Buffer input that the last QN drives toward the scan output. A chain
# ends on the buffers that the stitch and the port buffering left, never
# on the port itself.
proc chain_tail {port_name} {
    set port [[block] findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan output $port_name is not connected"
    }
    set net [$port getNet]
    set reader ""
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [scan_driver $net]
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
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            error "$port_name is driven through [$inst getName], which is no buffer"
        }
        set reader [repeater_input $inst]
        set net [$reader getNet]
    }
    error "no scan flop within 16 buffers of $port_name"
}

proc head_point {net} {
    set driver [scan_driver $net]
    if {$driver ne ""} {
        return [centre_of [[$driver getInst] getBBox]]
    }
    return [centre_of [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]]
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

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------
# A flop is {inst x y leaf}, a group {leaf x y flops}
proc group_of {leaf flops} {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        set sum_x [expr {$sum_x + [lindex $flop 1]}]
        set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    set count [llength $flops]
    return [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}] $flops]
}

proc group_size {groups} {
    set size 0
    foreach group $groups {
        incr size [llength [lindex $group 3]]
    }
    return $size
}

# Height of each group in its column, 0 at the south and 1 at the north,
# the columns cut from west to east with equal flops. The spine's flops
# sit lower in the east, so shares cut by y over the whole die left the
# southmost chain 150 um from its ports. Cut by height, every share
# reaches into the westmost column.
proc column_heights {groups columns} {
    set total [group_size $groups]
    set ranked {}
    set column {}
    set size 0
    set cut 1
    set remaining [llength $groups]
    foreach group [lsort -integer -index 1 $groups] {
        lappend column $group
        incr size [llength [lindex $group 3]]
        incr remaining -1
        if {$size * $columns < $cut * $total && $remaining > 0} {
            continue
        }
        set column_size [group_size $column]
        set below 0
        foreach member [lsort -integer -index 2 $column] {
            set count [llength [lindex $member 3]]
            lappend ranked [list [expr {($below + $count / 2.0) / $column_size}] $member]
            incr below $count
        }
        set column {}
        incr cut
    }
    return $ranked
}

# Groups from south to north cut into one share a chain, each near an
# equal part of the flops left. A group goes whole to one chain, and only
# a group over the limit by itself is split.
proc chain_shares {ranked chains limit} {
    set queue [lsort -real -index 0 $ranked]
    set shares {}
    for {set index 0} {$index < $chains} {incr index} {
        set left [expr {$chains - $index}]
        set target [expr {([group_size [lmap entry $queue {lindex $entry 1}]] + $left - 1) / $left}]
        set share {}
        set size 0
        while {[llength $queue] > 0} {
            lassign [lindex $queue 0] height group
            set count [llength [lindex $group 3]]
            if {$size == 0 && $count > $limit} {
                set flops [lsort -integer -index 2 [lindex $group 3]]
                set cut [expr {min($target, $limit)}]
                lappend share [list $height [group_of [lindex $group 0] [lrange $flops 0 [expr {$cut - 1}]]]]
                lset queue 0 [list $height [group_of [lindex $group 0] [lrange $flops $cut end]]]
                incr size $cut
                break
            }
            if {$left > 1 && ($size + $count > $limit || ($size > 0 && $size + $count - $target > $target - $size))} {
                break
            }
            lappend share [lindex $queue 0]
            set queue [lrange $queue 1 end]
            incr size $count
        }
        if {$size > $limit} {
            error "a chain of $size flops is over the limit of $limit"
        }
        lappend shares $share
    }
    return $shares
}

# --------------------------------------------------------------------------
# Order
# --------------------------------------------------------------------------
# Index of the flop or group nearest a point
proc nearest {items point} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
        set step [distance [lrange $item 1 2] $point]
        if {$best_distance < 0 || $step < $best_distance} {
            set best $index
            set best_distance $step
        }
        incr index
    }
    return $best
}

# Each next flop the nearest to the last, from the one nearest a point.
# Walked by one coordinate alone, a group zig-zags and its QN wires grow.
proc nearest_tour {flops start} {
    set tour {}
    set here $start
    while {[llength $flops] > 0} {
        set index [nearest $flops $here]
        set flop [lindex $flops $index]
        lappend tour $flop
        set flops [lreplace $flops $index $index]
        set here [lrange $flop 1 2]
    }
    return $tour
}

# Group sequence between two fixed points, shortened by reversing runs of
# it while a reversal gains
proc shorten_path {groups start end} {
    set points [list $start]
    foreach group $groups {
        lappend points [lrange $group 1 2]
    }
    lappend points $end
    set last [llength $groups]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $last} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                set before [expr {[distance [lindex $points $i-1] [lindex $points $i]]
                                  + [distance [lindex $points $j] [lindex $points $j+1]]}]
                set after [expr {[distance [lindex $points $i-1] [lindex $points $j]]
                                 + [distance [lindex $points $i] [lindex $points $j+1]]}]
                if {$after < $before} {
                    set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
                    set groups [lreplace $groups $i-1 $j-1 {*}[lreverse [lrange $groups $i-1 $j-1]]]
                    set improved 1
                }
            }
        }
    }
    return $groups
}

# A chain starts on the group nearest its scan input and ends on the one
# nearest its scan output. Between them it runs east through the south
# half of the rest and back west through the north half, in an order then
# shortened with both ends held. Left free, the shorter order ended some
# chains on a group 100 um east of the ports.
proc chain_order {share start end} {
    set groups [lmap entry [lsort -real -index 0 $share] {lindex $entry 1}]
    set index [nearest $groups $start]
    set sequence [list [lindex $groups $index]]
    set groups [lreplace $groups $index $index]

    if {[llength $groups] > 0} {
        set index [nearest $groups $end]
        set last [lindex $groups $index]
        set groups [lreplace $groups $index $index]

        set half [expr {[group_size $groups] / 2}]
        set south {}
        set north {}
        set size 0
        foreach group $groups {
            if {$size < $half} {
                lappend south $group
            } else {
                lappend north $group
            }
            incr size [llength [lindex $group 3]]
        }
        set middle [concat [lsort -integer -index 1 $south] [lsort -integer -decreasing -index 1 $north]]
        lappend sequence {*}[shorten_path $middle [lrange [lindex $sequence 0] 1 2] [lrange $last 1 2]] $last
    }

    set order {}
    set here $start
    foreach group $sequence {
        foreach flop [nearest_tour [lindex $group 3] $here] {
            lappend order $flop
        }
        set here [lrange [lindex $order end] 1 2]
    }
    return $order
}

proc tour_length {order} {
    set length 0
    for {set index 1} {$index < [llength $order]} {incr index} {
        set length [expr {$length + [distance [lrange [lindex $order $index-1] 1 2] \
                                               [lrange [lindex $order $index] 1 2]]}]
    }
    return $length
}

# --------------------------------------------------------------------------
# Restitch
# --------------------------------------------------------------------------
# Stitched by location before the tree, most hops joined flops on two leaf
# nets and took hold buffers in shift mode for the skew between them. The
# chains are rebuilt from whole leaf groups on the same ports, the clk
# chains as one pool and the axi_clk chain alone.
proc restitch_scan_chains {} {
    set limit $::env(TOP_SCAN_MAX_LENGTH)
    set first $::env(TOP_SCAN_CHAIN_FIRST)
    set pools [dict create $::env(TOP_CLOCK) {} $::env(TOP_AXI_CLOCK) [list $::env(TOP_SCAN_AXI_CHAIN)]]
    for {set chain $first} {$chain < $first + $::env(TOP_SCAN_CLK_CHAINS)} {incr chain} {
        dict lappend pools $::env(TOP_CLOCK) $chain
    }

    # Chain ends
    set heads [dict create]
    set tails [dict create]
    dict for {clock chains} $pools {
        foreach chain $chains {
            dict set heads $chain [chain_head "$::env(TOP_SCAN_IN)\[$chain\]"]
            dict set tails $chain [chain_tail "$::env(TOP_SCAN_OUT)\[$chain\]"]
        }
    }

    # Flops by clock and leaf net
    set clocks [dict create]
    set leaves [dict create]
    set placed [dict create]
    set count 0
    foreach inst [[block] getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} {
            error "[$inst getName] has no clock"
        }
        set leaf [$net getName]
        if {![dict exists $clocks $leaf]} {
            set clock [leaf_clock $net]
            if {![dict exists $pools $clock]} {
                error "[$inst getName] is clocked from '$clock'"
            }
            dict set clocks $leaf $clock
        }
        lassign [centre_of [$inst getBBox]] x y
        dict lappend leaves $leaf [list $inst $x $y $leaf]
        dict set placed [$inst getName] [list $x $y $leaf]
        incr count
    }

    # Old hops, and the repeaters on them that may fall idle
    set hops_before 0
    set length_before 0
    set suspects {}
    dict for {leaf flops} $leaves {
        foreach flop $flops {
            set net [[[lindex $flop 0] findITerm SI] getNet]
            for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
                set driver [scan_driver $net]
                if {$driver eq ""} {
                    break
                }
                set inst [$driver getInst]
                if {[is_scan_flop $inst]} {
                    lassign [dict get $placed [$inst getName]] x y from
                    if {$from ne $leaf} {
                        incr hops_before
                    }
                    set length_before [expr {$length_before + [distance [list $x $y] [lrange $flop 1 2]]}]
                    break
                }
                if {![is_repeater $inst]} {
                    break
                }
                lappend suspects $inst
                set net [[repeater_input $inst] getNet]
            }
        }
    }

    # Chains of each clock
    set hops 0
    set length_after 0
    dict for {clock chains} $pools {
        set groups {}
        dict for {leaf flops} $leaves {
            if {[dict get $clocks $leaf] eq $clock} {
                lappend groups [group_of $leaf $flops]
            }
        }
        if {[group_size $groups] > [llength $chains] * $limit} {
            error "[group_size $groups] $clock flops do not fit [llength $chains] chains of $limit"
        }
        set ranked [column_heights $groups [llength $chains]]
        foreach chain $chains share [chain_shares $ranked [llength $chains] $limit] {
            set head [dict get $heads $chain]
            set tail [dict get $tails $chain]
            set order [chain_order $share [head_point $head] [centre_of [[$tail getInst] getBBox]]]

            set previous $head
            set previous_leaf ""
            foreach flop $order {
                set inst [lindex $flop 0]
                set scan_input [$inst findITerm SI]
                $scan_input disconnect
                $scan_input connect $previous
                if {$previous_leaf ne "" && $previous_leaf ne [lindex $flop 3]} {
                    incr hops
                }
                set previous_leaf [lindex $flop 3]
                set previous [flop_output_net $inst]
            }
            $tail disconnect
            $tail connect $previous

            set length [tour_length $order]
            set length_after [expr {$length_after + $length}]
            puts [format "chain %2d: %3d %s flops on %2d leaf nets, %5.0f um between flops" $chain \
                [llength $order] $clock [llength $share] [microns $length]]
        }
    }

    # Repeaters left driving nothing, then their nets
    set suspects [lsort -unique $suspects]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        set kept {}
        foreach inst $suspects {
            set output [[repeater_output $inst] getNet]
            if {$output ne "NULL" && [is_loaded $output]} {
                lappend kept $inst
                continue
            }
            set input [[repeater_input $inst] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
                odb::dbNet_destroy $input
            }
            incr removed
            set again 1
        }
        set suspects $kept
    }

    puts [format "scan restitch: %d flops, %d hops between leaf nets (%d before)" $count $hops $hops_before]
    puts [format "scan restitch: %.0f um between flops (%.0f before)" [microns $length_after] [microns $length_before]]
    puts "scan restitch: $removed buffers and inverters left idle and removed"
    estimate_parasitics -placement
}

restitch_scan_chains
