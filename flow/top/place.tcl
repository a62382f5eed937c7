# ==========================================================================
# place.tcl
# Port buffers, repair and legal placement of the top
# ==========================================================================

source [file dirname [info script]]/common.tcl

read_timing_views
load_stage $::env(TOP_PLACE_START)
read_constraints $::env(TOP_PLACE_SDC)

estimate_parasitics -placement

# --------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------
buffer_ports -buffer_cell $::env(TOP_PORT_BUFFER)

# buffer_ports passes over ports whose only other pin is on a partition,
# which has no Liberty yet. Those get their buffer here, a micron inside
# the die edge, in the strip between the pin and the partition.
set clocks [list $::env(TOP_CLOCK) $::env(TOP_AXI_CLOCK)]
set added 0

foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clocks || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set cells [lmap iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set iterm
    }]
    if {[llength $cells] || [llength [$net getITerms]] == 0} {
        continue
    }
    insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) -net [sta::db_net_to_sta $net] \
        -location [inside_pin $bterm] -buffer_name port_buffer -net_name port_net
    incr added
}

# A net between a port buffer and a partition's ret_ pin carries nothing
# else. Spine loads on it, such as the event counters on ret_valid, go
# behind a buffer of their own beside the port buffer. The partition pin
# is no timing end while the partition has no Liberty, so repair would
# otherwise undo this and shrink the port buffer: the port buffer and its
# net to the partition stay untouched.
proc is_port_buffer {inst} {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
            return 1
        }
    }
    return 0
}

set split 0
set kept 0
foreach inst [insts_of $::env(TOP_PARTITION)] {
    foreach pin [get_pins -quiet [$inst getName]/ret_*] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        # A port still wired straight to the pin gets its buffer first
        set ports [[sta::sta_to_db_net $net] getBTerms]
        if {[llength $ports]} {
            insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) -net $net \
                -location [inside_pin [lindex $ports 0]] -buffer_name port_buffer -net_name port_net
            incr added
            set net [get_nets -of_objects $pin]
        }
        set anchor ""
        set loads {}
        foreach other [get_pins -quiet -of_objects $net] {
            set iterm [sta::sta_to_db_pin $other]
            set cell [$iterm getInst]
            if {[[$cell getMaster] isBlock]} {
                continue
            }
            if {$anchor eq "" && [is_port_buffer $cell]} {
                set anchor $cell
            } elseif {[$iterm isInputSignal]} {
                lappend loads $other
            }
        }
        if {$anchor eq ""} {
            error "[get_full_name $pin] has no port buffer"
        }
        if {[llength $loads]} {
            set box [$anchor getBBox]
            insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) -load_pins $loads \
                -location [list [microns [$box xMin]] [microns [$box yMin]]] \
                -buffer_name spine_buffer -net_name spine_net
            incr split
        }
        $anchor setDoNotTouch 1
        [sta::sta_to_db_net $net] setDoNotTouch 1
        incr kept
    }
}
puts "port buffers: $added added, retirement port nets: $kept kept, $split split from the spine"

repair_design

# --------------------------------------------------------------------------
# Setup repair
# --------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup

# --------------------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------------------
detailed_placement
improve_placement -random_seed $::env(TOP_PLACE_SEED)
optimize_mirroring
check_placement

connect_supplies

save_stage place
