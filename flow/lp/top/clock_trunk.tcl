# ==========================================================================
# clock_trunk.tcl
# The top's clk trunk along the spine
# ==========================================================================

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------
proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [box_centre [[$iterm getInst] getBBox]] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set count [llength $iterms]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# A buffer at a point, fed from a net, driving a new clock net. The net
# gets a name of its own, since a netlist can't hold a cell and a wire of
# one name.
proc trunk_buffer {name master point input} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    lassign $point x y
    $inst setLocation [snap_near $x [dbu 0.054]] [snap_near $y [dbu 0.27]]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create [block] ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

proc move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Latest register latency inside a partition, from the max_clock_tree_path
# arc of its clock pin in the fast Liberty view, at the pin's slew
proc view_insertion {lib_file pin slew} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set at [string first "pin(\"$pin\")" $text]
    if {$at < 0} {
        set at [string first "pin($pin)" $text]
    }
    if {$at < 0} {
        error "$lib_file has no pin $pin"
    }
    set arc [string first "max_clock_tree_path" $text $at]
    if {$arc < 0} {
        error "$lib_file has no max_clock_tree_path on $pin"
    }
    set pattern {cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"\)}
    if {![regexp -start $arc $pattern $text -> template values]} {
        error "$lib_file: unreadable max_clock_tree_path on $pin"
    }
    set at [string first "lu_table_template($template)" $text]
    set pattern {index_1\s*\("([^"]+)"\)}
    if {$at < 0 || ![regexp -start $at $pattern $text -> index]} {
        error "$lib_file: no index of $template"
    }
    set slews [split [string map {" " ""} $index] ,]
    set delays [split [string map {" " ""} $values] ,]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    set d0 [lindex $delays [expr {$i - 1}]]
    set d1 [lindex $delays $i]
    return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

# Mean fast latency of the register clock pins behind a net, through
# buffers and clock gates
proc registers_behind {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|ICG)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}

# --------------------------------------------------------------------------
# Sinks by region
# --------------------------------------------------------------------------
# The spine is cut into TOP_TRUNK_REGIONS equal lengths. Each region gets
# one tap for its free registers and one for its clock gates, and each
# partition pin a tap of its own, all fed from one trunk buffer a region.
proc build_clock_trunk {} {
    set port [[block] findBTerm $::env(TOP_CLOCK)]
    set root_net [$port getNet]
    set die [[block] getDieArea]
    set regions $::env(TOP_TRUNK_REGIONS)
    set width [expr {double([$die xMax] - [$die xMin]) / $regions}]

    set partitions {}
    set spine_y 0
    for {set r 0} {$r < $regions} {incr r} {
        dict set free $r {}
        dict set gates $r {}
    }
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {[$master getName] ne $::env(TOP_PARTITION)} {
                error "[$inst getName] is a block on $::env(TOP_CLOCK) that the trunk does not know"
            }
            lappend partitions $iterm
            set spine_y [expr {$spine_y + [lindex [box_centre [$iterm getBBox]] 1]}]
            continue
        }
        lassign [box_centre [$inst getBBox]] x y
        set r [expr {min($regions - 1, int(($x - [$die xMin]) / $width))}]
        if {[string match ICG* [$master getName]]} {
            dict lappend gates $r $iterm
        } else {
            dict lappend free $r $iterm
        }
    }
    if {[llength $partitions] != 4} {
        error "expected 4 partition clock pins on $::env(TOP_CLOCK), found [llength $partitions]"
    }
    set spine_y [expr {round($spine_y / 4.0)}]

    # Root and centre
    lassign [box_centre [[lindex [$port getBPins] 0] getBBox]] port_x port_y
    set root [trunk_buffer clk_trunk_root $::env(TOP_TRUNK_ROOT_BUFFER) \
        [list [expr {$port_x + [dbu 2.0]}] $port_y] $root_net]
    set centre [trunk_buffer clk_trunk_centre $::env(TOP_TRUNK_BUFFER) \
        [list [expr {([$die xMin] + [$die xMax]) / 2}] $spine_y] $root]

    # The four partition taps hang on one buffer midway between the west
    # and east pins, fed from the root net: their registers follow the pin
    # by some 140 ps at the fast corner, two trunk levels more than a gated
    # register of the top. Equal wires to all four keep them together at
    # both corners, where delay cells on some would not.
    lassign [mean_point $partitions] partition_x partition_y
    set partition_feed [trunk_buffer clk_trunk_partitions $::env(TOP_TRUNK_BUFFER) \
        [list $partition_x $spine_y] $root]

    # One trunk buffer a region, at the mean of its sinks
    set tap_nets {}
    set ::trunk_groups {}
    for {set r 0} {$r < $regions} {incr r} {
        set sinks [concat [dict get $free $r] [dict get $gates $r]]
        foreach iterm $partitions {
            lassign [box_centre [$iterm getBBox]] x y
            if {min($regions - 1, int(($x - [$die xMin]) / $width)) == $r} {
                lappend sinks $iterm
            }
        }
        if {![llength $sinks]} {
            continue
        }
        lassign [mean_point $sinks] x y
        set region_net [trunk_buffer clk_trunk_region$r $::env(TOP_TRUNK_BUFFER) [list $x $spine_y] $centre]
        set region_name clk_trunk_region$r

        # Free registers get a tap, and the tree builder builds below it.
        # The clock gates hang on the region net itself: a tap and a tree
        # of their own in front of the gated trees made those registers
        # about 100 ps later than the free ones.
        set group [dict get $free $r]
        if {[llength $group]} {
            set name clk_tap_free_$r
            set net [trunk_buffer $name $::env(TOP_TRUNK_TAP_BUFFER) [mean_point $group] $region_net]
            move_sinks $group $net
            lappend tap_nets $net
            lappend ::trunk_groups [list tap $name $name $region_name]
        }
        # The clock gates share a feed buffer behind the region net, so
        # that one delay chain there serves every gate of the region
        set group [dict get $gates $r]
        if {[llength $group]} {
            set name clk_gate_feed_$r
            set net [trunk_buffer $name $::env(TOP_TRUNK_TAP_BUFFER) [mean_point $group] $region_net]
            foreach iterm $group {
                move_sinks [list $iterm] $net
                lappend ::trunk_groups [list gate [[$iterm getInst] getName] [[$iterm getInst] getName] $name]
            }
        }

        # Each partition pin gets a tap just inside the spine
        foreach iterm $partitions {
            lassign [box_centre [$iterm getBBox]] x y
            if {min($regions - 1, int(($x - [$die xMin]) / $width)) != $r} {
                continue
            }
            set instance [[$iterm getInst] getName]
            set step [expr {$y > $spine_y ? -[dbu 2.0] : [dbu 2.0]}]
            set net [trunk_buffer clk_tap_$instance $::env(TOP_TRUNK_TAP_BUFFER) \
                [list $x [expr {$y + $step}]] $partition_feed]
            move_sinks [list $iterm] $net
            lappend ::trunk_groups [list partition clk_tap_$instance $instance clk_trunk_partitions]
        }
    }
    detailed_placement
    puts [format "clk trunk: %d regions, %d taps, spine at y %.2f um" $regions [llength $::trunk_groups] \
        [microns $spine_y]]
    return $tap_nets
}

# Nets behind the clock gates of clk, which the tree builder must build too
proc gated_clock_nets {} {
    set nets {}
    foreach inst [[block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm GCLK] getNet]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# --------------------------------------------------------------------------
# Balance
# --------------------------------------------------------------------------
# Each group lands where its registers have their mean latency at the fast
# corner, where hold is checked: a free-register tap, each clock gate, and
# each partition, whose registers follow its pin by the latency of its
# Liberty view. The partitions are aimed TOP_TRUNK_PARTITION_LAG after the
# top's registers. Their packet and invalidation outputs leave flops at the
# inner edge some 20 ps after the clock and reach spine registers a few
# microns away, so with equal clocks about 600 of those paths needed hold
# cells, while the spine's paths into the partitions keep over 90 ps of
# hold slack and the retirement inputs gain setup from the lag.
proc group_latency {group} {
    lassign $group kind name target
    if {$kind eq "partition"} {
        set pin [get_pins $target/$::env(TOP_TBUF_CLOCK_PIN)]
        set slew [get_property $pin slew_max_rise]
        set insertion [view_insertion $::env(TOP_PARTITION_FAST_LIB) $::env(TOP_TBUF_CLOCK_PIN) $slew]
        return [expr {[pin_latency $pin fast] + $insertion - $::env(TOP_TRUNK_PARTITION_LAG)}]
    }
    if {$kind eq "tap"} {
        set pins [registers_behind [[block] findNet ${name}_net]]
    } else {
        set pins [registers_behind [[[[block] findInst $name] findITerm GCLK] getNet]]
    }
    return [lindex [latency_figures $pins fast] 1]
}

proc group_input {group} {
    lassign $group kind name target
    if {$kind eq "gate"} {
        return "$name/CLK"
    }
    return "$name/A"
}

proc trunk_latencies {} {
    estimate_parasitics -placement
    set latencies {}
    foreach group $::trunk_groups {
        lappend latencies [group_latency $group]
    }
    return $latencies
}

# Delay cells go in from the top of the trunk down, each at the point
# that serves the most groups: the centre buffer for every top group, the
# partitions' feed for the partitions, each region's buffer for its free
# registers and gates, and each region's gate feed for its gates.
# The gates of a region whose trees are shorter are then moved, in bins of
# like lack, to buffers of their own behind the feed, and each bin is
# padded as one. Each group is last trimmed with fine cells. A trunk
# buffer's large input is driven by a buffer next to it, since a delay
# cell's slow edge there would break the clock slew limit. Every count is floored on a step that a cell was seen
# to reach in place, every lack is taken against the latest group before
# any padding, and a buffer takes the least lack of all the groups below
# it, so that no level overshoots a group.
proc pad_pin {pin count cell} {
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
            -buffer_name clk_trunk_delay -net_name clk_trunk_delay
    }
}

# A driver next to the pin, once, and the delay cells ahead of it
proc trunk_pin_driver {pin} {
    if {![dict exists $::trunk_drivers $pin]} {
        set driver [insert_buffer -buffer_cell $::env(LP_TRUNK_DRIVER_CELL) -load_pins [get_pins $pin] \
            -buffer_name clk_trunk_delay -net_name clk_trunk_delay]
        dict set ::trunk_drivers $pin "[get_full_name $driver]/A"
        incr ::trunk_added
    }
    return [dict get $::trunk_drivers $pin]
}

proc pad_shared {pin short} {
    set tolerance $::env(TOP_TRUNK_TOLERANCE)
    if {![dict exists $::trunk_drivers $pin]} {
        set short [expr {$short - $::env(LP_TRUNK_FINE_STEP)}]
    }
    set coarse [expr {int(floor(($short - $tolerance) / $::env(TOP_TRUNK_DELAY_STEP)))}]
    set rest [expr {$short - $tolerance / 2.0 - max(0, $coarse) * $::env(TOP_TRUNK_DELAY_STEP)}]
    set fine [expr {int(floor($rest / $::env(LP_TRUNK_FINE_STEP)))}]
    puts [format "clk trunk pad %-28s lacks %6.1f ps: %d coarse, %d fine" $pin $short $coarse $fine]
    if {$coarse <= 0 && $fine <= 0} {
        return
    }
    set input $pin
    if {![string match ICG* [get_property [get_cells [file dirname $pin]] ref_name]]} {
        set input [trunk_pin_driver $pin]
    }
    if {$coarse > 0} {
        pad_pin $input $coarse $::env(TOP_TRUNK_DELAY_CELL)
        incr ::trunk_added $coarse
    }
    if {$fine > 0} {
        pad_pin $input $fine $::env(LP_TRUNK_FINE_CELL)
        incr ::trunk_added $fine
    }
}

# Trunk buffers above a group, from its own tap up to the centre
proc group_ancestors {group} {
    set key [lindex $group 3]
    if {[lindex $group 0] eq "partition"} {
        return [list $key]
    }
    if {![regexp {(\d+)} $key -> region]} {
        error "no region in $key"
    }
    set chain [list $key]
    if {[regexp {_bin\d+$} $key]} {
        lappend chain clk_gate_feed_$region
    }
    if {[string match clk_gate_feed_* $key]} {
        lappend chain clk_trunk_region$region
    }
    lappend chain clk_trunk_centre
    return $chain
}

# Least lack of the groups below each trunk buffer
proc lack_below {} {
    set latencies [trunk_latencies]
    set lack {}
    foreach group $::trunk_groups latency $latencies {
        set short [expr {$::trunk_target - $latency}]
        foreach node [group_ancestors $group] {
            if {![dict exists $lack $node] || $short < [dict get $lack $node]} {
                dict set lack $node $short
            }
        }
    }
    return $lack
}

proc pad_level {pattern} {
    dict for {node short} [lack_below] {
        if {[string match $pattern $node]} {
            pad_shared $node/A $short
        }
    }
}

# Gates of one feed in bins of like lack, each but the latest bin behind a
# buffer of its own
proc bin_gates {feed} {
    set latencies [trunk_latencies]
    set latest $::trunk_target
    set members {}
    foreach group $::trunk_groups latency $latencies {
        if {[lindex $group 0] eq "gate" && [lindex $group 3] eq $feed} {
            lappend members [list [expr {$latest - $latency}] $group]
        }
    }
    # A gate joins the first bin within the lack range and the span, so
    # that each bin's buffer drives short wires
    set members [lsort -real -index 0 $members]
    set span [dbu $::env(LP_TRUNK_BIN_SPAN)]
    set bins {}
    foreach member $members {
        lassign [box_centre [[[block] findInst [lindex $member 1 1]] getBBox]] x y
        set placed 0
        for {set b 0} {$b < [llength $bins]} {incr b} {
            lassign [lindex $bins $b] first bx by bin
            if {[lindex $member 0] - $first <= $::env(LP_TRUNK_BIN) && abs($x - $bx) + abs($y - $by) <= $span} {
                lappend bin $member
                lset bins $b [list $first $bx $by $bin]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend bins [list [lindex $member 0] $x $y [list $member]]
        }
    }
    set bins [lmap entry $bins {lindex $entry 3}]
    set feed_net [[[[block] findInst $feed] findITerm Y] getNet]
    set index 0
    foreach bin [lrange $bins 1 end] {
        if {[llength $bin] < 2} {
            continue
        }
        set pins {}
        foreach member $bin {
            lappend pins [[[block] findInst [lindex $member 1 1]] findITerm CLK]
        }
        set name ${feed}_bin$index
        puts [format "clk trunk bin %s: %d gates lacking %.1f to %.1f ps" $name [llength $bin] \
            [lindex $bin 0 0] [lindex $bin end 0]]
        set net [trunk_buffer $name $::env(LP_TRUNK_BIN_BUFFER) [mean_point $pins] $feed_net]
        move_sinks $pins $net
        incr ::trunk_added
        set updated {}
        foreach group $::trunk_groups {
            foreach member $bin {
                if {$group eq [lindex $member 1]} {
                    set group [lreplace $group 3 3 $name]
                }
            }
            lappend updated $group
        }
        set ::trunk_groups $updated
        incr index
    }
}

proc balance_clock_trunk {} {
    set tolerance $::env(TOP_TRUNK_TOLERANCE)
    set before [trunk_latencies]
    set ::trunk_spread_before [expr {[tcl::mathfunc::max {*}$before] - [tcl::mathfunc::min {*}$before]}]
    set ::trunk_drivers {}
    set ::trunk_added 0

    set ::trunk_target [tcl::mathfunc::max {*}$before]

    # Shared levels
    pad_level clk_trunk_centre
    pad_level clk_trunk_partitions
    pad_level clk_trunk_region*
    pad_level clk_gate_feed_?
    foreach feed [lsort -unique [lmap group $::trunk_groups {
            expr {[lindex $group 0] eq "gate" ? [lindex $group 3] : [continue]}}]] {
        bin_gates $feed
    }
    pad_level clk_gate_feed_?_bin*

    # Groups, fine
    foreach round {1 2 3} {
        set latencies [trunk_latencies]
        set latest $::trunk_target
        set padded 0
        foreach group $::trunk_groups latency $latencies {
            set short [expr {$latest - $latency}]
            if {$short <= $tolerance} {
                continue
            }
            set count [expr {int(floor(($short - $tolerance / 2.0) / $::env(LP_TRUNK_FINE_STEP)))}]
            set count [expr {max(1, min($count, $::env(TOP_TRUNK_DELAY_MAX)))}]
            set pin [group_input $group]
            if {[lindex $group 0] ne "gate"} {
                if {![dict exists $::trunk_drivers $pin]} {
                    incr count -1
                }
                set pin [trunk_pin_driver $pin]
            }
            if {$count > 0} {
                pad_pin $pin $count $::env(LP_TRUNK_FINE_CELL)
                incr ::trunk_added $count
            }
            incr padded
        }
        if {!$padded} {
            break
        }
    }
    detailed_placement
    set latencies [trunk_latencies]
    foreach group $::trunk_groups latency $latencies {
        puts [format "clk trunk group %-10s %-48s %7.1f ps at fast" [lindex $group 0] [lindex $group 2] $latency]
    }
    set spread [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
    puts [format "clk trunk: %d delay cells and buffers, group spread %.1f ps at fast (%.1f ps before)" \
        $::trunk_added $spread $::trunk_spread_before]
}

# --------------------------------------------------------------------------
# Depth
# --------------------------------------------------------------------------
# Least and most cells between a clock port and its register clock pins
proc clock_depth {port} {
    set least 1000
    set most 0
    set queue [list [list [[[block] findBTerm $port] getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] [expr {$level + 1}]]
                    }
                }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                set least [expr {min($least, $level)}]
                set most [expr {max($most, $level)}]
            }
        }
    }
    return [list $least $most]
}
