# ==========================================================================
# spares.tcl
# Spare cell islands of the top
# ==========================================================================

source [file dirname [info script]]/common.tcl

load_stage stitch

set db [ord::get_db]

# --------------------------------------------------------------------------
# Islands and mix
# --------------------------------------------------------------------------
set islands {}
foreach entry $::env(TOP_SPARE_ISLANDS) {
    lassign [split $entry :] name patterns
    if {[llength [split $entry :]] != 2 || $name eq "" || $patterns eq ""} {
        error "spare island '$entry' is not NAME:PATTERN\[,PATTERN...\]"
    }
    if {[dict exists $islands $name]} {
        error "spare island $name is given twice"
    }
    dict set islands $name [split $patterns ,]
}

set mix {}
foreach entry $::env(TOP_SPARE_MIX) {
    lassign [split $entry :] name count
    set master [$db findMaster $name]
    if {$master eq "NULL" || ![string is integer -strict $count] || $count < 1} {
        error "spare mix entry '$entry' is not CELL:COUNT of a known cell"
    }
    lappend mix $master $count
}
if {[dict size $islands] > 0 && [llength $mix] == 0} {
    error "spare islands are set but TOP_SPARE_MIX is empty"
}

set tie_master [$db findMaster $::env(TOP_SPARE_TIE_CELL)]
if {$tie_master eq "NULL"} {
    error "no tie cell $::env(TOP_SPARE_TIE_CELL)"
}
set fanout $::env(TOP_SPARE_TIE_FANOUT)

proc clock_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return [$mterm getName]
        }
    }
    return ""
}

set clock_net ""
foreach {master count} $mix {
    if {[clock_pin $master] ne ""} {
        set port [[block] findBTerm $::env(TOP_CLOCK)]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "spare flops need the clock $::env(TOP_CLOCK), which has no net"
        }
        set clock_net [$port getNet]
        set port [[block] findBTerm $::env(TOP_SCAN_ENABLE)]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "spare flops need the scan enable $::env(TOP_SCAN_ENABLE), which has no net"
        }
        set enable_net [$port getNet]
    }
}

# --------------------------------------------------------------------------
# Free sites
# --------------------------------------------------------------------------
# Row spans by row line. The soft blockages keep the channel and the
# margins round the partitions clear, so spares stay out of them too.
set spans [dict create]
foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    set row_height [$box dy]
    set site_width [[$row getSite] getWidth]
}
set blockages {}
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set widest 0
foreach {master count} $mix {
    set widest [expr {max($widest, [$master getWidth])}]
}
set core [[block] getCoreArea]
set pitch_x [expr {max(1, round([dbu $::env(TOP_SPARE_PITCH_X)] / double($site_width))) * $site_width}]
set pitch_y [expr {max(1, round([dbu $::env(TOP_SPARE_PITCH_Y)] / double($row_height))) * $row_height}]

proc is_free {x y} {
    global spans blockages widest row_height
    if {![dict exists $spans $y]} {
        return 0
    }
    set inside 0
    foreach span [dict get $spans $y] {
        if {[lindex $span 0] <= $x && $x + $widest <= [lindex $span 1]} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    foreach box $blockages {
        lassign $box x_min y_min x_max y_max
        if {$x < $x_max && $x + $widest > $x_min && $y < $y_max && $y + $row_height > $y_min} {
            return 0
        }
    }
    return 1
}

# Free lattice sites nearest a point, none taken twice across islands
set taken [dict create]
proc island_sites {centre_x centre_y count} {
    global core pitch_x pitch_y taken widest row_height
    set origin_x [$core xMin]
    set origin_y [$core yMin]
    set index_x [expr {round(($centre_x - $origin_x) / double($pitch_x))}]
    set index_y [expr {round(($centre_y - $origin_y) / double($pitch_y))}]
    set step [expr {min($pitch_x, $pitch_y)}]
    set limit [expr {([$core dx] + [$core dy]) / $step}]
    for {set reach 2} {$reach <= $limit} {incr reach 2} {
        set found {}
        set reach_x [expr {$reach * $step / $pitch_x + 1}]
        set reach_y [expr {$reach * $step / $pitch_y + 1}]
        for {set i [expr {-$reach_x}]} {$i <= $reach_x} {incr i} {
            for {set j [expr {-$reach_y}]} {$j <= $reach_y} {incr j} {
                set x [expr {$origin_x + ($index_x + $i) * $pitch_x}]
                set y [expr {$origin_y + ($index_y + $j) * $pitch_y}]
                set distance [expr {hypot($x + $widest / 2.0 - $centre_x, $y + $row_height / 2.0 - $centre_y)}]
                if {$distance > $reach * $step || [dict exists $taken $x,$y] || ![is_free $x $y]} {
                    continue
                }
                lappend found [list $distance $x $y]
            }
        }
        if {[llength $found] >= $count} {
            set found [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
            foreach site $found {
                dict set taken [lindex $site 1],[lindex $site 2] 1
            }
            return $found
        }
    }
    error "no room for $count spares near ([microns $centre_x], [microns $centre_y]) um"
}

# Each type spread evenly from the centre outward
set order {}
foreach {master count} $mix {
    for {set k 0} {$k < $count} {incr k} {
        lappend order [list [expr {($k + 0.5) / $count}] $master]
    }
}
set order [lmap entry [lsort -real -index 0 $order] {lindex $entry 1}]

# --------------------------------------------------------------------------
# Islands
# --------------------------------------------------------------------------
set lines {}
set totals [dict create]
set tie_total 0
dict for {island patterns} $islands {
    set sum_x 0
    set sum_y 0
    set members 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "spare island $island matches no cell ([join $patterns ,])"
    }
    set centre_x [expr {$sum_x / double($members)}]
    set centre_y [expr {$sum_y / double($members)}]

    # Spares
    set spares {}
    set radius 0
    set counts [dict create]
    foreach master $order site [island_sites $centre_x $centre_y [llength $order]] {
        lassign $site distance x y
        set name "spare_${island}_[llength $spares]"
        set inst [odb::dbInst_create [block] $master $name]
        if {$inst eq "NULL"} {
            error "could not create $name"
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        # A spare flop joins the scan chains when they are stitched again
        # by leaf after the tree, so its SE takes the scan enable and its
        # SI stays open until then. Only D is tied.
        if {[clock_pin $master] ne ""} {
            [$inst findITerm [clock_pin $master]] connect $clock_net
            [$inst findITerm SE] connect $enable_net
        }
        lappend spares [list $inst $x $y]
        set radius [expr {max($radius, $distance)}]
        dict incr counts [$master getName]
        dict incr totals [$master getName]
    }

    # Tie cells, each for the next few input pins from south to north
    set pins {}
    foreach spare [lsort -integer -index 2 [lsort -integer -index 1 $spares]] {
        set inst [lindex $spare 0]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ne "SI"} {
                lappend pins [list $iterm [lindex $spare 1] [lindex $spare 2]]
            }
        }
    }
    set ties 0
    for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
        set loads [lrange $pins $first [expr {$first + $fanout - 1}]]
        set tie [odb::dbInst_create [block] $tie_master "spare_${island}_tie_$ties"]
        set net [odb::dbNet_create [block] "spare_${island}_low_$ties"]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            [lindex $load 0] connect $net
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set x [expr {round($sum_x / double([llength $loads]) / $site_width) * $site_width}]
        set y [expr {round($sum_y / double([llength $loads]) / $row_height) * $row_height}]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        incr ties
    }
    incr tie_total $ties

    # dont_touch goes on last, since such a cell takes no new connection.
    # Flops stay free of it, as a dont_touch sink stops the tree builder.
    foreach spare $spares {
        set inst [lindex $spare 0]
        if {[clock_pin [$inst getMaster]] eq ""} {
            $inst setDoNotTouch 1
        }
    }

    lappend lines [list $island $members [microns [expr {round($centre_x)}]] [microns [expr {round($centre_y)}]] \
        [microns [expr {round($radius)}]] [llength $spares] $ties $counts]
}

# --------------------------------------------------------------------------
# Spare flops into the chains
# --------------------------------------------------------------------------
# Each spare flop goes into the chain behind the nearest chained flop, so
# that every flop is scanned from the legal placement on. The stitch by
# leaf after the tree then orders it among its leaf group. The axi_clk
# flops of the register block are passed over, since their chain is
# clocked by axi_clk.
proc chain_successor {flop} {
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match $::env(TOP_SCAN_FLOP)* [[$load getMaster] getName]]} {
            return $iterm
        }
    }
    return ""
}

set chained {}
foreach inst [[block] getInsts] {
    if {![string match $::env(TOP_SCAN_FLOP)* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
        if {[string match $::env(TOP_AXI_BLOCK) [$inst getName]]} {
            continue
        }
    if {[chain_successor $inst] ne ""} {
        set box [$inst getBBox]
        lappend chained [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

set inserted 0
foreach inst [[block] getInsts] {
    if {![string match spare_* [$inst getName]] || [clock_pin [$inst getMaster]] eq ""} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach entry $chained {
        lassign $entry flop flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $flop
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "no chained flop for [$inst getName]"
    }
    set successor [chain_successor $nearest]
    $successor disconnect
    [$inst findITerm SI] connect [[$nearest findITerm QN] getNet]
    set net [odb::dbNet_create [block] "[$inst getName]_scan_QN"]
    [$inst findITerm QN] connect $net
    $successor connect $net
    incr inserted
}
puts "spare flops into chains: $inserted"

connect_supplies

save_stage spares

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
set types [lmap {master count} $mix {$master getName}]
set heading [format "%-10s %7s %9s %9s %7s %6s %5s" island matched "x (um)" "y (um)" "r (um)" spares ties]
foreach type $types {
    append heading [format " %9s" [lindex [split $type _] 0]]
}
set text ""
if {[dict size $islands] == 0} {
    append text "no spare cells: TOP_SPARE_ISLANDS is empty\n"
} else {
    append text $heading\n
    set spare_total 0
    foreach line $lines {
        lassign $line island members x y radius spares ties counts
        append text [format "%-10s %7d %9.2f %9.2f %7.2f %6d %5d" $island $members $x $y $radius $spares $ties]
        foreach type $types {
            append text [format " %9d" [dict get $counts $type]]
        }
        append text \n
        incr spare_total $spares
    }
    append text [format "%-10s %7s %9s %9s %7s %6d %5d" total "" "" "" "" $spare_total $tie_total]
    foreach type $types {
        append text [format " %9d" [dict get $totals $type]]
    }
    append text \n
}
set report [open $::build_dir/spares/spares.txt w]
puts -nonewline $report $text
close $report
puts -nonewline $text
