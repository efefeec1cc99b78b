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
set ingress [get_ports {in_valid in_ready in_cfg in_last in_port[*] in_data[*]}]
set y [expr {$notch_y + 20.0}]
foreach port [lsort -dictionary [lmap port $ingress { get_name $port }]] {
    place_pin -pin_name $port -layer Metal3 -location [list [expr {$notch_x - 0.36}] $y] -pin_size {0.72 0.20}
    set y [expr {$y + 5.04}]
}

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
