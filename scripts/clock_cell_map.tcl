# =============================================================================
# clock_cell_map.tcl    Clock-tree cells per tile of the layout
# =============================================================================

read_db $::env(LAYOUT_DB)
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set tile   150.0

# Tree buffers and inverters, the clock gates and the SRAM clock drivers
set counts {}
set areas  {}
set total  0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(clkbuf_|clock_)} $name] && ![string match *_gate.gate $name]} {
        continue
    }
    set box  [$inst getBBox]
    set key  [list [expr {int([$box xCenter] / $micron / $tile)}] [expr {int([$box yCenter] / $micron / $tile)}]]
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $micron / $micron}]
    dict incr counts $key
    dict set areas $key [expr {[dict exists $areas $key] ? [dict get $areas $key] + $area : $area}]
    incr total
}
if {$total == 0} {
    error "clock_cell_map.tcl: no clock-tree cells found"
}

set tiles {}
dict for {key count} $counts {
    lappend tiles [list $key $count]
}
puts "CLOCK_CELLS $total in tiles of $tile um"
foreach entry [lrange [lsort -integer -decreasing -index 1 $tiles] 0 7] {
    lassign $entry key count
    lassign $key column row
    puts [format "tile x %4.0f-%4.0f y %4.0f-%4.0f : %3d clock cells, %.0f um2" \
        [expr {$column * $tile}] [expr {($column + 1) * $tile}] [expr {$row * $tile}] [expr {($row + 1) * $tile}] \
        $count [dict get $areas $key]]
}
