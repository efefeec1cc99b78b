# =============================================================================
# pins.tcl    Signal pins by side
# =============================================================================

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Notch corner of the die
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x [expr {$x / $micron}]
        set notch_y [expr {$y / $micron}]
    }
}

# Macro extents
set buffer_left 1e9
set lane_right  0
set lane_top    0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_512x32_c2_bm_bist {
            set buffer_left [expr {min($buffer_left, [$box xMin] / $micron)}]
        }
        RM_IHPSG13_1P_256x32_c2_bm_bist {
            set lane_right [expr {max($lane_right, [$box xMax] / $micron)}]
            set lane_top   [expr {max($lane_top,   [$box yMax] / $micron)}]
        }
    }
}

# -----------------------------------------------------------------------------
# Ingress
# -----------------------------------------------------------------------------
# Lower part of the notch edge, in name order. The pin placer takes only the
# edges of the die's bounding box, so these pins are set one by one, each
# drawn wholly inside the die.
#
# The router takes the notch as an obstruction, so a pin that touches the
# notch edge counts as a short against it, and one nearer than the Metal3
# spacing as a spacing violation. Each pin keeps that spacing from the edge
# and sits on a Metal3 track.
set metal3   [[ord::get_db_tech] findLayer Metal3]
set tracks   [$block findTrackGrid $metal3]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step
set spacing  [expr {[$metal3 getSpacing] / $micron}]
set grid     [expr {[[ord::get_db_tech] getManufacturingGrid] / $micron}]
set edge_gap [expr {ceil($spacing / $grid - 1e-6) * $grid}]

set pin_width  0.72
set pin_height [expr {[$metal3 getWidth] / $micron}]
set pin_x      [expr {$notch_x - $edge_gap - $pin_width / 2.0}]
set pin_step   [expr {12 * $track_step / $micron}]
set first_y    [expr {$notch_y + 20.0}]
set track      [expr {int(ceil(($first_y * $micron - $track_origin) / double($track_step)))}]
set y          [expr {($track_origin + $track * $track_step) / $micron}]

set ingress [get_ports {in_valid in_ready in_cfg in_last in_port[*] in_data[*]}]
foreach port [lsort -dictionary [lmap port $ingress { get_name $port }]] {
    place_pin -pin_name $port -layer Metal3 -location [list $pin_x $y] -pin_size [list $pin_width $pin_height]
    set y [expr {$y + $pin_step}]
}
puts [format "ingress: %d pins on Metal3 from y %.2f um, %.3f um inside the notch edge" \
          [llength $ingress] [expr {($track_origin + $track * $track_step) / $micron}] $edge_gap]

# -----------------------------------------------------------------------------
# Egress, clock and reset
# -----------------------------------------------------------------------------
# Egress under the symbol buffers
set egress [get_ports {out_valid out_ready out_last out_port[*] out_data[*]}]
set_io_pin_constraint -pin_names $egress -region bottom:[expr {$buffer_left + 20}]-[expr {[$die xMax] / $micron - 40}]

# Clock and reset beside the lane array
set_io_pin_constraint -pin_names [get_ports {clk_core rst_n}] -region bottom:[expr {$lane_right + 20}]-[expr {$lane_right + 120}]

# -----------------------------------------------------------------------------
# Test pins
# -----------------------------------------------------------------------------
# Left edge above the lane array
set test [get_ports {jtag_* scan_* test_mode}]
set_io_pin_constraint -pin_names $test -region left:[expr {$lane_top + 60}]-[expr {[$die yMax] / $micron - 60}]
