# =============================================================================
# spares.tcl    Spare cell groups on the routed database
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
# The group's cells, pitch and reach come from the block's build settings.
# The halo and fill come from the layout flow's settings, where a
# derivative's file includes the eight-lane file and replaces some values.
proc read_settings {path} {
    set settings {}
    set config [open $path]
    foreach line [split [read $config] \n] {
        if {[regexp {^\s*include\s+.*?([\w.]+\.mk)\s*$} $line -> name]} {
            set settings [dict merge $settings [read_settings [file join [file dirname $path] $name]]]
        } elseif {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
    return $settings
}
set settings [read_settings $::env(FLOW_CONFIG)]

set group_cells $::env(SPARE_CELLS)
set tie_cell    $::env(SPARE_TIE)
set tie_fanout  $::env(SPARE_TIE_FANOUT)
lassign $::env(SPARE_PITCH) pitch_x pitch_y
lassign $::env(SPARE_OFFSET) offset_x offset_y
set reach       $::env(SPARE_REACH)
set beside      $::env(SPARE_BESIDE)
set halo        [lindex [dict get $settings MACRO_PLACE_HALO] 0]
set fill_cells  [dict get $settings FILL_CELLS]

# The lane tables stand in two columns with the broadcast channel between
set table_master RM_IHPSG13_1P_256x32_c2_bm_bist

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------
read_db $::env(SPARE_START_DB)

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set patch [open $::env(SPARE_REPORT) w]
proc record {args} {
    puts $::patch [join $args "  "]
}

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spares.tcl: the start already holds spare cell [$inst getName]"
    }
}

# Every net's wires as they stand, to find the nets that the router moves
# beside the new ones
proc wire_prints {} {
    set prints {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            set print {}
            for {set index 0} {$index < [$wire length]} {incr index} {
                lappend print [$wire getOpcode $index] [$wire getData $index]
            }
            dict set prints [$net getName] $print
        }
    }
    return $prints
}
set wires_before [wire_prints]

# Fill gives way to the spares and is placed again at the end.
remove_fillers
set_routing_layers -signal Metal2-Metal5
source $::env(FLOW_DIR)/route.tcl
global_route -start_incremental

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
# Each macro with its halo, and the channel between the table columns
# wherever tables stand on both sides. A few um more keep a group's cells,
# which the legalizer spreads around its point, clear of the edges.
set margin 6.0
set keep_outs {}
set tables {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / $micron}]
    set y0 [expr {[$box yMin] / $micron}]
    set x1 [expr {[$box xMax] / $micron}]
    set y1 [expr {[$box yMax] / $micron}]
    lappend keep_outs [list [expr {$x0 - $halo - $margin}] [expr {$y0 - $halo - $margin}] \
                            [expr {$x1 + $halo + $margin}] [expr {$y1 + $halo + $margin}]]
    if {[$master getName] eq $table_master} {
        lappend tables [list $x0 $y0 $x1 $y1]
    }
}
set columns [lsort -real -unique [lmap table $tables { lindex $table 0 }]]
if {[llength $columns] != 2} {
    error "spares.tcl: [llength $columns] table columns, not two"
}
set table_width  [expr {[lindex $tables 0 2] - [lindex $tables 0 0]}]
set channel_left  [expr {[lindex $columns 0] + $table_width}]
set channel_right [lindex $columns 1]
foreach table $tables {
    lappend keep_outs [list [expr {$channel_left - $margin}] [expr {[lindex $table 1] - $halo - $margin}] \
                            [expr {$channel_right + $margin}] [expr {[lindex $table 3] + $halo + $margin}]]
}

# Rows by their index from the lowest, each a list of x spans
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $micron}]
set row_bottom 1e9
foreach row [$block getRows] {
    set row_bottom [expr {min($row_bottom, [[$row getBBox] yMin] / $micron)}]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {round(([$box yMin] / $micron - $row_bottom) / $row_height)}]
    dict lappend row_spans $index [list [expr {[$box xMin] / $micron}] [expr {[$box xMax] / $micron}]]
}
set row_count [expr {[tcl::mathfunc::max {*}[dict keys $row_spans]] + 1}]

proc free_point {x y} {
    set index [expr {int(floor(($y - $::row_bottom) / $::row_height))}]
    if {![dict exists $::row_spans $index]} {
        return 0
    }
    set on_row 0
    foreach span [dict get $::row_spans $index] {
        if {$x > [lindex $span 0] + $::margin && $x < [lindex $span 1] - $::margin} {
            set on_row 1
        }
    }
    if {!$on_row} {
        return 0
    }
    foreach box $::keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# Search offsets in rings out to the reach, nearest first
set step 4.0
set offsets {}
set steps [expr {int(ceil($reach / $step))}]
for {set i -$steps} {$i <= $steps} {incr i} {
    for {set j -$steps} {$j <= $steps} {incr j} {
        set distance [expr {hypot($i * $step, $j * $step)}]
        if {$distance <= $reach} {
            lappend offsets [list $distance [expr {$i * $step}] [expr {$j * $step}]]
        }
    }
}
set offsets [lsort -real -index 0 $offsets]

proc nearest_free {x y limit} {
    foreach offset $::offsets {
        lassign $offset distance dx dy
        if {$distance > $limit} {
            return {}
        }
        if {[free_point [expr {$x + $dx}] [expr {$y + $dy}]]} {
            return [list [expr {$x + $dx}] [expr {$y + $dy}]]
        }
    }
    return {}
}

# -----------------------------------------------------------------------------
# Group points
# -----------------------------------------------------------------------------
# Standard cells, and whether each stands in the channel
set cell_x {}
set cell_y {}
set cell_channel {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {[$box xCenter] / $micron}]
    set y [expr {[$box yCenter] / $micron}]
    set in_channel 0
    if {$x > $channel_left && $x < $channel_right} {
        foreach table $tables {
            if {$y > [lindex $table 1] - $halo && $y < [lindex $table 3] + $halo} {
                set in_channel 1
            }
        }
    }
    lappend cell_x $x
    lappend cell_y $y
    lappend cell_channel $in_channel
}
set cell_distance [lrepeat [llength $cell_x] 1e9]

set points {}
proc add_point {point reason} {
    lassign $point x y
    lappend ::points [list $x $y $reason]
    set distances {}
    foreach cx $::cell_x cy $::cell_y distance $::cell_distance {
        lappend distances [expr {min($distance, hypot($cx - $x, $cy - $y))}]
    }
    set ::cell_distance $distances
}

# Beside the units where functional fixes are most likely: the centre of
# each unit's cells, or the free point nearest to it
foreach pattern $beside {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + [$box xCenter] / $micron}]
            set sum_y [expr {$sum_y + [$box yCenter] / $micron}]
            incr count
        }
    }
    if {$count == 0} {
        error "spares.tcl: no cell matches $pattern"
    }
    set point [nearest_free [expr {$sum_x / $count}] [expr {$sum_y / $count}] $reach]
    if {$point eq {}} {
        error "spares.tcl: no free point near $pattern"
    }
    add_point $point "beside $pattern"
}

# The pitch, with every other line of groups moved by half a pitch. A point
# in a keep-out goes to the nearest free point within half a pitch.
set core  [$block getCoreArea]
set x_min [expr {[$core xMin] / $micron}]
set x_max [expr {[$core xMax] / $micron}]
set y_min [expr {[$core yMin] / $micron}]
set y_max [expr {[$core yMax] / $micron}]
set half  [expr {min($pitch_x, $pitch_y) / 2.0}]
set line  0
for {set y [expr {$y_min + $offset_y}]} {$y < $y_max + $pitch_y / 2.0} {set y [expr {$y + $pitch_y}]} {
    set shift [expr {$line % 2 ? $pitch_x / 2.0 : 0.0}]
    for {set x [expr {$x_min + $offset_x + $shift}]} {$x < $x_max + $pitch_x / 2.0} {set x [expr {$x + $pitch_x}]} {
        set point [nearest_free [expr {min($x, $x_max)}] [expr {min($y, $y_max)}] $half]
        if {$point eq {}} {
            continue
        }
        set crowded 0
        foreach other $points {
            if {hypot([lindex $other 0] - [lindex $point 0], [lindex $other 1] - [lindex $point 1]) < 40.0} {
                set crowded 1
            }
        }
        if {!$crowded} {
            add_point $point pitch
        }
    }
    incr line
}

# A cell outside the channel that the pitch leaves beyond the reach gets a
# group at the free point nearest to it.
while 1 {
    set worst -1
    set worst_distance 0.0
    set index 0
    foreach distance $cell_distance in_channel $cell_channel {
        if {!$in_channel && $distance > $worst_distance} {
            set worst $index
            set worst_distance $distance
        }
        incr index
    }
    if {$worst_distance <= $reach} {
        break
    }
    set point [nearest_free [lindex $cell_x $worst] [lindex $cell_y $worst] $reach]
    if {$point eq {}} {
        error [format "spares.tcl: no free point within %.0f um of the cell at %.1f, %.1f" \
                   $reach [lindex $cell_x $worst] [lindex $cell_y $worst]]
    }
    add_point $point [format "reach of the cell at %.1f, %.1f" [lindex $cell_x $worst] [lindex $cell_y $worst]]
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------
# Every input is tied low by a tie cell of the group, at most the kit's
# fanout limit on each. Tie cell spare_NN_tie_K drives net spare_NN_low_K.
# The flip-flop is held in reset with its clock low.
proc kind {master_name} {
    regsub {^sg13g2_} $master_name {} name
    regsub {_[0-9]+$} $name {} name
    return $name
}

set new_cells  {}
set tie_nets   {}
set spare_area 0.0
set group 0
foreach point $points {
    lassign $point x y reason
    set group_name [format spare_%02d $group]
    set origin_x [expr {round($x * $micron)}]
    set origin_y [expr {round($y * $micron)}]
    set inputs {}
    set counts {}
    foreach master_name $group_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares.tcl: no cell $master_name"
        }
        set kind [kind $master_name]
        dict incr counts $kind
        set suffix [expr {[dict get $counts $kind] > 1 ? "_[dict get $counts $kind]" : ""}]
        set inst [odb::dbInst_create $block $master ${group_name}_$kind$suffix]
        $inst setLocation $origin_x $origin_y
        $inst setPlacementStatus PLACED
        lappend new_cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend inputs $iterm
            }
        }
    }
    set tie_master [$db findMaster $tie_cell]
    set tie_count [expr {int(ceil([llength $inputs] / double($tie_fanout)))}]
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master ${group_name}_tie_[expr {$tie + 1}]]
        $inst setLocation $origin_x $origin_y
        $inst setPlacementStatus PLACED
        lappend new_cells $inst
        set net [odb::dbNet_create $block ${group_name}_low_[expr {$tie + 1}]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach iterm [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend tie_nets $net
    }
    record group $group_name [format "%.1f %.1f" $x $y] $reason
    incr group
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Every placed cell is locked, so the legalizer moves only the spares, onto
# free sites near their group's point. Blockages over the halos and the
# channel keep the spares out, and go again once the spares are placed.
set blockages {}
foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block \
        [expr {round(($x0 + $margin) * $micron)}] [expr {round(($y0 + $margin) * $micron)}] \
        [expr {round(($x1 - $margin) * $micron)}] [expr {round(($y1 - $margin) * $micron)}]]
}
set held {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend held $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst $new_cells {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
    record placed [$inst getName] [$master getName] \
        [format "%.2f %.2f" [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}]]
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Only the tie nets are new, and only they are routed.
foreach net $tie_nets {
    record routed [$net getName]
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/spares_congestion.rpt

set route_arguments [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
                         -output_drc $::env(REPORTS_DIR)/spares_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/spares_antennas.log

# The router also moves the wires of neighbouring nets, clock nets among
# them, where it makes room for the tie nets. Each is listed.
set tie_names [lmap net $tie_nets { $net getName }]
set moved 0
dict for {name print} [wire_prints] {
    if {$name ni $tie_names && (![dict exists $wires_before $name] || [dict get $wires_before $name] ne $print)} {
        record moved $name
        incr moved
    }
}

# -----------------------------------------------------------------------------
# Fill and results
# -----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb

close $patch
puts [format "spares.tcl: %d groups, %d cells, %.1f um2, %d tie nets routed, %d other nets moved" \
          $group [llength $new_cells] $spare_area [llength $tie_nets] $moved]
