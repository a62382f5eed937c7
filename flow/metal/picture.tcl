# ==========================================================================
# picture.tcl
# Register island before and after the metal change
# ==========================================================================

read_lef $::env(TOP_TECH_LEF)
foreach lef [concat $::env(TOP_CELL_LEFS) $::env(TOP_MACRO_LEFS) $::env(TOP_PARTITION_LEF)] {
    read_lef $lef
}
read_def $::env(METAL_PICTURE_DEF)

# The island's spares by name, with a margin round them
set block [[[ord::get_db] getChip] getBlock]
set x0 ""
foreach inst [$block getInsts] {
    if {![string match $::env(METAL_PICTURE_CELLS) [$inst getName]]} continue
    set box [$inst getBBox]
    if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
    if {![info exists y0] || [$box yMin] < $y0} { set y0 [$box yMin] }
    if {![info exists x1] || [$box xMax] > $x1} { set x1 [$box xMax] }
    if {![info exists y1] || [$box yMax] > $y1} { set y1 [$box yMax] }
}
if {$x0 eq ""} {
    error "no cell matches $::env(METAL_PICTURE_CELLS)"
}
set unit [$block getDbUnitsPerMicron]
set margin $::env(METAL_PICTURE_MARGIN)
set area [list [expr {double($x0) / $unit - $margin}] [expr {double($y0) / $unit - $margin}] \
               [expr {double($x1) / $unit + $margin}] [expr {double($y1) / $unit + $margin}]]

# The changed nets alone over the cells, without the supply grid and the
# fill. Every other net's wires are taken out of this drawing session.
set file [open $::env(METAL_PICTURE_NETS)]
set shown [dict create]
foreach name [split [read $file] \n] {
    if {$name ne ""} {
        dict set shown $name 1
    }
}
close $file
set kept 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $shown [$net getName]]} {
        incr kept [expr {![$net isSpecial]}]
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
if {$kept == 0} {
    error "no changed net of $::env(METAL_PICTURE_NETS) is in the design"
}
set options {}
foreach item {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $item false]
}
save_image -area $area -width $::env(METAL_PICTURE_WIDTH) {*}$options $::env(METAL_PICTURE)
