# ==========================================================================
# cts.tcl
# Clock trees with gated trace-buffer clocks, repair and legal placement
# ==========================================================================

source flow/top/common.tcl

read_timing_views
load_stage place
read_constraints $::env(TOP_PLACE_SDC)
set_wire_rc -clock -layer $::env(TOP_CTS_WIRE_LAYER)

# --------------------------------------------------------------------------
# Trace-buffer clock gates
# --------------------------------------------------------------------------
# Each SRAM has a clock gate of its own beside it. The tree builder would
# put the gates on the partitions' macro tree and clock them well before
# the registers around them, so the gates' clock pins are taken off the
# net here and hung on the register tree once it stands. The gate drives
# the SRAM's clock pin alone and is sized for it.
set sram_pins {}
set sram_macro_pins {}
set gate_master [[ord::get_db] findMaster $::env(LP_SRAM_GATE)]
foreach inst [insts_of $::env(TOP_TBUF_MACRO)] {
    set iterm [$inst findITerm $::env(TOP_TBUF_CLOCK_PIN)]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    set gate ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
            set gate [$other getInst]
        }
    }
    if {$gate eq "" || [llength [$net getITerms]] != 2} {
        error "[$inst getName] is not clocked by a clock gate of its own"
    }
    $gate swapMaster $gate_master
    set gate_clock [$gate findITerm CLK]
    lappend sram_pins $gate_clock
    lappend sram_macro_pins $iterm
    $gate_clock disconnect
}

# --------------------------------------------------------------------------
# Trunk and trees
# --------------------------------------------------------------------------
# The clk trunk is built here, from the port along the spine to a tap for
# each region's registers, each region's clock gates and each partition
# pin. The tree builder then builds only the nets below the taps, those
# behind the clock gates and the axi_clk tree, each as short as it can be.
# Left to build clk whole, it gave trees of 9 to 14 levels whose arrivals
# moved by 35 ps on small changes of its inputs.
source flow/top/clock_trunk.tcl

set tree_nets [build_clock_trunk]
foreach net [gated_clock_nets] {
    lappend tree_nets $net
}
lappend tree_nets [[[block] findBTerm $::env(TOP_AXI_CLOCK)] getNet]

estimate_parasitics -placement
layout_build_trees $::env(TOP_CTS_MAX_SKEW) -root_buf $::env(TOP_CTS_ROOT_BUFFER) \
    -buf_list $::env(TOP_CTS_BUFFERS) -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER) \
    -clk_nets [lmap net $tree_nets {$net getName}] {*}$::env(TOP_CTS_OPTIONS)
set_propagated_clock [all_clocks]
balance_clock_trunk

# Each SRAM clock pin gets a buffer of its own beside it, fed from the
# net above the nearest leaf buffer of the ungated register tree, then
# from one level higher each time until the pin leads the registers' mean
# arrival by the lead at the fast corner, where hold is checked. Hung on
# the leaf net itself, the SRAM pin and its wire slowed that leaf by 80 to
# 100 ps. So far ahead, the SRAM inputs need no hold buffers, and the
# read data has setup to spare.
proc tree_leaf_drivers {port} {
    set leaves {}
    set queue [list [[[block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set flops 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {[regexp {^SDF} $master]} {
                incr flops
            }
        }
        if {$flops > 0} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    lappend leaves [$iterm getInst]
                }
            }
        }
    }
    return $leaves
}

# Net at the input of a tree buffer, and the buffer that drives it
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set_propagated_clock [all_clocks]
set leaves [tree_leaf_drivers $::env(TOP_CLOCK)]
foreach iterm $sram_pins macro_pin $sram_macro_pins {
    set pin [$macro_pin getBBox]
    set best ""
    set best_distance 1e18
    foreach driver $leaves {
        set box [$driver getBBox]
        set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf buffer of $::env(TOP_CLOCK) for [[$iterm getInst] getName]"
    }

    set parent [input_net $best]
    $iterm connect $parent
    set gate_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set name [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]
    set buffer [insert_buffer -buffer_cell $::env(TOP_TBUF_CLOCK_BUFFER) -load_pins [get_pins $gate_pin] \
        -location [list [microns [expr {[$pin xMin] - [dbu 1.0]}]] [microns [$pin yMin]]] \
        -buffer_name tbuf_clock -net_name tbuf_clock]
    set input [[sta::sta_to_db_inst $buffer] findITerm A]

    set levels 1
    while 1 {
        estimate_parasitics -placement
        set mean [lindex [latency_figures [register_clock_pins $::env(TOP_CLOCK)] fast] 1]
        set lead [expr {$mean - [pin_latency [get_pins $name] fast]}]
        set upper [net_driver $parent]
        if {$lead >= $::env(TOP_TBUF_CLOCK_LEAD) || $upper eq "" || ![regexp {^(BUF|HB)} [[$upper getMaster] getName]]
            || $levels >= $::env(TOP_TBUF_CLOCK_LEVELS)} {
            break
        }
        set parent [input_net $upper]
        $input disconnect
        $input connect $parent
        incr levels
    }
    puts [format "%s from %s, %d levels above leaf %s %.1f um away, %.1f ps ahead at fast" $name \
        [$parent getName] $levels [$best getName] [microns $best_distance] $lead]
}

# --------------------------------------------------------------------------
# axi_clk against clk
# --------------------------------------------------------------------------
# Both clocks meet in the register block. Buffers go in at the root of
# the axi_clk tree, beside its port, until its mean arrival there is
# within half a buffer of the aim at the slow corner. The aim lies ahead
# of clk because the estimates here put the clk tree 20 to 36 ps later in
# the register block than the extracted layout does, and the root
# buffers only some 6 ps. With the trunk the fast corner's gap lies some
# 13 ps below the slow one's, so the aim leaves that room under the
# 40 ps limit.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set port [[block] findBTerm $::env(TOP_AXI_CLOCK)]
set added 0
set aim $::env(TOP_AXI_GAP_AIM)
set gap [block_gap slow]
while {$gap < $aim && $added < $::env(TOP_AXI_DELAY_MAX)} {
    set before $gap
    insert_buffer -buffer_cell $::env(TOP_AXI_DELAY_CELL) -net [sta::db_net_to_sta [$port getNet]] \
        -location [inside_pin $port] -buffer_name axi_clock_delay -net_name axi_clock_delay
    estimate_parasitics -placement
    set gap [block_gap slow]
    incr added
    if {$gap > $aim - ($gap - $before) / 2.0} {
        break
    }
}
puts [format "axi_clk delay: %d buffers, %.1f ps from clk in the register block at slow, aim %s ps" \
    $added $gap $aim]
detailed_placement

# --------------------------------------------------------------------------
# Scan chains again, leaf by leaf
# --------------------------------------------------------------------------
source flow/top/scan_restitch.tcl

# --------------------------------------------------------------------------
# Tree report
# --------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_arrivals stdout

# --------------------------------------------------------------------------
# Constraints behind the tree
# --------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which
# the constraints take only once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(TOP_PLACE_SDC)
set_wire_rc -clock -layer $::env(TOP_CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# Both corners are loaded, setup judged at the slow one and hold at the
# fast one, with the scan enable free.
repair_design
repair_timing -setup
layout_repair_hold $::env(TOP_HOLD_MARGIN)

detailed_placement
improve_placement -random_seed $::env(TOP_PLACE_SEED)
check_placement
connect_supplies

save_stage cts

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
estimate_parasitics -placement
set report $::build_dir/cts/report.txt
set paths  $::build_dir/cts/paths.txt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $paths
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 >> $paths

set out [open $report w]
puts $out [format "%-24s %10.1f ps" "setup WNS (slow)" [worst_slack -max -corner slow]]
puts $out [format "%-24s %10.1f ps" "setup TNS (slow)" [total_negative_slack -max -corner slow]]
puts $out [format "%-24s %10.1f ps" "hold WNS (fast)" [worst_slack -min -corner fast]]
puts $out [format "%-24s %10.1f ps" "hold TNS (fast)" [total_negative_slack -min -corner fast]]
puts $out [format "%-24s %10.1f ps" "hold WNS (slow)" [worst_slack -min -corner slow]]
set counts [dict create cells 0 clock_buffers 0 hold_buffers 0]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    dict incr counts cells
    if {[string match clk* [$inst getName]] || [string match tbuf_clock* [$inst getName]]} {
        dict incr counts clock_buffers
    }
    if {[string match hold* [$inst getName]]} {
        dict incr counts hold_buffers
    }
}
dict for {name value} $counts {
    puts $out [format "%-24s %10d" $name $value]
}
foreach port [list $::env(TOP_CLOCK) $::env(TOP_AXI_CLOCK)] {
    puts $out [format "%-24s %10s" "$port tree levels" [join [clock_depth $port] " to "]]
}
report_clock_arrivals $out
close $out

set file [open $report]
puts [read $file]
close $file

# The estimates here put clk in the register block some 60 ps later than
# the extraction does with this grade's BUFx2 delay chains, against 30 ps
# in release 1.1, so the gap between the clocks is judged on the routed
# layout alone, by the final stage and the hold ECO.

