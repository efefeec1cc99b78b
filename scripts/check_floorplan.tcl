# =============================================================================
# check_floorplan.tcl    Placed design against the floorplan targets
# =============================================================================
# LAYOUT_DB=placed.odb FLOW_CONFIG=flow/config.mk [PIN_ORDER=places.tcl] [REFERENCE_DEF=earlier.def]

read_db $::env(LAYOUT_DB)
set block  [ord::get_db_block]
set tech   [$block getTech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failed 0

proc verdict {check ok detail} {
    global failed
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $check $detail]
    if {!$ok} {
        incr failed
    }
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------
# A derivative's settings include the eight-lane file beside them and then
# replace some of its values.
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

set halo       [lindex [dict get $settings MACRO_PLACE_HALO] 0]
set core_shape [dict get $settings CORE_AREA]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The L of CORE_AREA, clamped to the core that the rows snapped to.
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_points {}
foreach {x y} $core_shape {
    set x [expr {min(max($x * $micron, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y * $micron, [$core yMin]), [$core yMax])}]
    lappend core_points $x $y
    if {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]} {
        set notch_x $x
        set notch_y $y
    }
}
set core_area 0.0
set count [expr {[llength $core_points] / 2}]
for {set i 0} {$i < $count} {incr i} {
    lassign [lrange $core_points [expr {2 * $i}] [expr {2 * $i + 1}]] x0 y0
    set j [expr {($i + 1) % $count}]
    lassign [lrange $core_points [expr {2 * $j}] [expr {2 * $j + 1}]] x1 y1
    set core_area [expr {$core_area + ($x0 * $y1 - $x1 * $y0) / 2.0}]
}
set core_area [expr {abs($core_area) / $micron / $micron}]

foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set die_notch_x $x
        set die_notch_y $y
    }
}
verdict outline [info exists die_notch_x] \
    [format "die %.0f x %.0f um, notch corner at %.0f, %.0f" [expr {[$die dx] / $micron}] \
        [expr {[$die dy] / $micron}] [expr {$die_notch_x / $micron}] [expr {$die_notch_y / $micron}]]

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
# Cells and macros over the L-shaped core, fill left out. The target is 52%,
# held within 2 points.
set macros     {}
set cell_area  0.0
set macro_area 0.0
set unplaced   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
verdict utilization [expr {abs($utilization - 52.0) <= 2.0}] \
    [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; target 52 +- 2)" \
        $utilization $cell_area $macro_area $core_area]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set grid [expr {round([$tech getManufacturingGrid])}]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    verdict orientation [expr {[$inst getOrient] in {R0 MX}}] "$name [$inst getOrient]"
    lassign [$inst getOrigin] x y
    verdict grid [expr {$x % $grid == 0 && $y % $grid == 0 && [$inst getPlacementStatus] eq "FIRM"}] \
        "$name at [expr {$x / $micron}], [expr {$y / $micron}], [$inst getPlacementStatus]"
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] &&
                      !([$box xMax] > $notch_x && [$box yMax] > $notch_y)}]
    verdict inside $inside "$name in the L, clear of the notch"
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax]) / $micron}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) / $micron}]
        if {max($gap_x, $gap_y) < $halo} {
            verdict spacing 0 [format "%s and %s %.1f um apart, under the %s um halo" \
                [$first getName] [$second getName] [expr {max($gap_x, $gap_y)}] $halo]
        }
    }
}

# Places of the plan, by kind. The rows give the core's edges.
set row_left   [$core xMax]
set row_right  [$core xMin]
set row_bottom [$core yMax]
set row_top    [$core yMin]
foreach row [$block getRows] {
    set box        [$row getBBox]
    set row_left   [expr {min($row_left,   [$box xMin])}]
    set row_right  [expr {max($row_right,  [$box xMax])}]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set row_top    [expr {max($row_top,    [$box yMax])}]
}
set row_notch $row_left
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $notch_y} {
        set row_notch [expr {max($row_notch, [[$row getBBox] xMax])}]
    }
}
set site   [[[lindex [$block getRows] 0] getSite] getWidth]
set height [[[lindex [$block getRows] 0] getSite] getHeight]

proc macros_named {macros master} {
    lsearch -all -inline -regexp [lmap inst $macros { list [[$inst getMaster] getName] $inst }] "^$master "
}
proc near {a b limit} {
    expr {abs($a - $b) <= $limit}
}

# Lane tables: two columns of equal count from the lower-left corner, with
# a channel of at least two halos between them
set tables [lmap entry [macros_named $macros RM_IHPSG13_1P_256x32_c2_bm_bist] { lindex $entry 1 }]
set columns [lsort -integer -unique [lmap inst $tables { [$inst getBBox] xMin }]]
set ok [expr {[llength $tables] > 0 && [llength $columns] == 2}]
set detail "[llength $tables] tables in [llength $columns] columns"
if {$ok} {
    lassign $columns first second
    set counts {}
    set lowest {}
    foreach x $columns {
        set members [lmap inst $tables { expr {[[$inst getBBox] xMin] == $x ? [[$inst getBBox] yMin] : [continue]} }]
        lappend counts [llength $members]
        lappend lowest [tcl::mathfunc::min {*}$members]
    }
    set width   [[[lindex $tables 0] getBBox] dx]
    set channel [expr {$second - $first - $width}]
    set ok [expr {[lindex $counts 0] == [lindex $counts 1] && [near $first $row_left $site] &&
                  [near [lindex $lowest 0] $row_bottom $height] && [near [lindex $lowest 1] $row_bottom $height] &&
                  $channel >= 2 * $halo * $micron}]
    append detail [format ", %s a column, left edge %.2f um, channel %.1f um, lowest at %.2f and %.2f um" \
        [join $counts /] [expr {$first / $micron}] [expr {$channel / $micron}] \
        [expr {[lindex $lowest 0] / $micron}] [expr {[lindex $lowest 1] / $micron}]]
}
verdict lane_tables $ok $detail

# Symbol buffers: one column against the right edge, under the notch
set buffers [lmap entry [macros_named $macros RM_IHPSG13_1P_512x32_c2_bm_bist] { lindex $entry 1 }]
set ok [expr {[llength $buffers] > 0}]
foreach inst $buffers {
    set box [$inst getBBox]
    if {![near [$box xMax] $row_right $site] || [$box yMax] > $notch_y} {
        set ok 0
    }
}
verdict symbol_buffers $ok "[llength $buffers] buffers at the right edge under the notch"

# Clip list: top of the left leg, against the notch
set clips [lmap entry [macros_named $macros RM_IHPSG13_1P_64x64_c2_bm_bist] { lindex $entry 1 }]
set ok [expr {[llength $clips] == 1}]
foreach inst $clips {
    set box [$inst getBBox]
    set ok [expr {$ok && [near [$box yMax] $row_top $height] && [near [$box xMax] $row_notch $site]}]
}
verdict clip_list $ok "[llength $clips] clip list at the top of the left leg, against the notch"

# Every macro's pin edge faces the registers that take its read data: each
# of them lies on the pin side of the macro's middle. Repair may have put
# buffers between pin and register.
proc read_registers {net} {
    set found {}
    foreach load [$net getITerms] {
        set inst   [$load getInst]
        set master [[$inst getMaster] getName]
        if {![$load isInputSignal]} {
            continue
        } elseif {[string match sg13g2_*df* $master]} {
            lappend found $inst
        } elseif {[string match sg13g2_buf_* $master]} {
            set found [concat $found [read_registers [[$inst findITerm X] getNet]]]
        }
    }
    return $found
}
foreach inst $macros {
    set box       [$inst getBBox]
    set pins_low  0
    set registers 0
    set facing    0
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pins_low [expr {[[$iterm getBBox] yCenter] < [$box yCenter]}]
        foreach flop [read_registers [$iterm getNet]] {
            incr registers
            set y [[$flop getBBox] yCenter]
            if {($pins_low && $y < [$box yCenter]) || (!$pins_low && $y > [$box yCenter])} {
                incr facing
            }
        }
    }
    verdict pin_edge [expr {$registers > 0 && $facing == $registers}] \
        "[$inst getName] pins [expr {$pins_low ? "below" : "above"}], $facing of $registers read registers on that side"
}

# Places against an earlier layout's DEF, where one is given: every macro of
# the reference at the same origin and orientation
if {[info exists ::env(REFERENCE_DEF)] && $::env(REFERENCE_DEF) ne ""} {
    set reference [open $::env(REFERENCE_DEF)]
    set def_units 0
    set places {}
    set in_components 0
    foreach line [split [read $reference] \n] {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
            continue
        }
        if {[regexp {^COMPONENTS } $line]} {
            set in_components 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            set in_components 0
        } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(RM_IHPSG13_\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]} {
            dict set places [string map {\\ {}} $name] [list $master $x $y $orient]
        }
    }
    close $reference
    if {$def_units == 0 || [dict size $places] == 0} {
        verdict reference_macros 0 "no units or no macros read from $::env(REFERENCE_DEF)"
    } else {
        set moved {}
        foreach inst $macros {
            set name [string map {\\ {}} [$inst getName]]
            lassign [$inst getLocation] x y
            if {![dict exists $places $name]} {
                lappend moved "$name (not in the reference)"
                continue
            }
            lassign [dict get $places $name] master ref_x ref_y ref_orient
            set ref_orient [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MX90 FE MY90} $ref_orient]
            if {$x * $def_units != $ref_x * $micron || $y * $def_units != $ref_y * $micron || [$inst getOrient] ne $ref_orient} {
                lappend moved [format "%s at %.2f, %.2f %s, reference %.2f, %.2f %s" $name \
                    [expr {$x / $micron}] [expr {$y / $micron}] [$inst getOrient] \
                    [expr {double($ref_x) / $def_units}] [expr {double($ref_y) / $def_units}] $ref_orient]
            }
        }
        set missing [expr {[dict size $places] - [llength $macros]}]
        verdict reference_macros [expr {[llength $moved] == 0 && $missing == 0}] \
            "[llength $macros] macros against [dict size $places] in [file tail $::env(REFERENCE_DEF)]; moved: [expr {[llength $moved] ? [join $moved {; }] : {none}}]"
    }
}

# Halos: no cell within the halo of a macro
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo * $micron && [$box xMin] < [$keep xMax] + $halo * $micron &&
            [$box yMax] > [$keep yMin] - $halo * $micron && [$box yMin] < [$keep yMax] + $halo * $micron} {
            incr intruders
            break
        }
    }
}
verdict halos [expr {$intruders == 0}] "[llength $macros] macros, $intruders cells inside a $halo um halo"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Groups by the name spare_NN. Each cell outside the channel must lie within
# the block's reach of a spare cell; the channel's own cells are reported. No spare may stand in a halo, the channel or the notch, and each
# input of a spare is tied by a tie cell of its own group.
if {[info exists ::env(SPARE_REACH)] && $::env(SPARE_REACH) ne ""} {
    set reach [expr {double($::env(SPARE_REACH))}]
    set table_boxes {}
    foreach inst $tables {
        set box [$inst getBBox]
        lappend table_boxes [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
                                  [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
    }
    set columns [lsort -real -unique [lmap box $table_boxes { lindex $box 0 }]]
    set channel_left  [expr {[lindex $columns 0] + [lindex $table_boxes 0 2] - [lindex $table_boxes 0 0]}]
    set channel_right [lindex $columns 1]
    proc in_channel {x y} {
        if {$x <= $::channel_left || $x >= $::channel_right} {
            return 0
        }
        foreach box $::table_boxes {
            if {$y > [lindex $box 1] - $::halo && $y < [lindex $box 3] + $::halo} {
                return 1
            }
        }
        return 0
    }

    # Spares that an ECO used, from its patch, take logic nets in place of
    # their ties.
    set used {}
    if {[info exists ::env(SPARE_PATCH)] && $::env(SPARE_PATCH) ne ""} {
        set patch_file [open $::env(SPARE_PATCH)]
        foreach line [split [read $patch_file] \n] {
            if {[regexp {^use\s+(\S+)} $line -> name]} {
                lappend used $name
            }
        }
        close $patch_file
        if {[llength $used] == 0} {
            verdict spare_patch 0 "no spare used in $::env(SPARE_PATCH)"
        }
    }

    set spare_area 0.0
    set spare_count 0
    set misplaced {}
    set untied {}
    set groups {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
            continue
        }
        set master [$inst getMaster]
        set box [$inst getBBox]
        set x [expr {[$box xCenter] / $micron}]
        set y [expr {[$box yCenter] / $micron}]
        incr spare_count
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
        dict lappend groups $group [list $x $y]
        if {[in_channel $x $y] || ($x > $notch_x / $micron && $y > $notch_y / $micron)} {
            lappend misplaced [$inst getName]
        }
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMax] > [$keep xMin] - $halo * $micron && [$box xMin] < [$keep xMax] + $halo * $micron &&
                [$box yMax] > [$keep yMin] - $halo * $micron && [$box yMin] < [$keep yMax] + $halo * $micron} {
                lappend misplaced [$inst getName]
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal] || [$inst getName] in $used} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match ${group}_low_* [$net getName]]} {
                lappend untied [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    # A group's cells lie within a few um of its centre, so only groups whose
    # centre is within 30 um of the nearest one can hold the nearest cell.
    set centres {}
    dict for {group points} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}] $points]
    }

    set farthest 0.0
    set farthest_channel 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {[$box xCenter] / $micron}]
        set y [expr {[$box yCenter] / $micron}]
        set centre_distances {}
        foreach centre $centres {
            lappend centre_distances [list [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}] [lindex $centre 2]]
        }
        set centre_distances [lsort -real -index 0 $centre_distances]
        set bound [expr {[lindex $centre_distances 0 0] + 30.0}]
        set nearest 1e9
        foreach entry $centre_distances {
            if {[lindex $entry 0] > $bound} {
                break
            }
            foreach point [lindex $entry 1] {
                set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
            }
        }
        if {[in_channel $x $y]} {
            set farthest_channel [expr {max($farthest_channel, $nearest)}]
        } else {
            set farthest [expr {max($farthest, $nearest)}]
        }
    }
    verdict spare_groups [expr {[dict size $groups] > 0}] \
        [format "%d groups, %d cells, %.1f um2" [dict size $groups] $spare_count $spare_area]
    verdict spare_reach [expr {[dict size $groups] > 0 && $farthest <= $reach}] \
        [format "farthest cell outside the channel %.1f um from a spare cell (reach %.0f um), in the channel %.1f um" \
             $farthest $reach $farthest_channel]
    verdict spare_places [expr {[llength $misplaced] == 0}] \
        "[llength [lsort -unique $misplaced]] spares in a halo, the channel or the notch[expr {[llength $misplaced] ? ": [lrange [lsort -unique $misplaced] 0 9]" : ""}]"
    verdict spare_ties [expr {[llength $untied] == 0}] \
        "[llength $used] spares used by the ECO; [llength $untied] inputs of the others not on a tie net of their group[expr {[llength $untied] ? ": [lrange $untied 0 9]" : ""}]"
}

# -----------------------------------------------------------------------------
# Supply
# -----------------------------------------------------------------------------
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
verdict supply_pins [expr {$loose == 0}] "$loose supply pins on no net"

foreach name {VDD VSS} {
    set net [$block findNet $name]
    verdict grid_$name [expr {![catch {check_power_grid -net $name}]}] "check_power_grid -net $name"

    set bottom 0
    set left   0
    set other  0
    foreach terminal [$net getBTerms] {
        foreach pin [$terminal getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ne "TopMetal1"} {
                    incr other
                } elseif {[$box yMin] < [$core yMin]} {
                    incr bottom
                } elseif {[$box xMin] < [$core xMin]} {
                    incr left
                } else {
                    incr other
                }
            }
        }
    }
    verdict feeds_$name [expr {$bottom == 3 && $left == 2 && $other == 0}] \
        "$bottom on the bottom edge, $left on the left edge, $other elsewhere"
}

# -----------------------------------------------------------------------------
# Pins by side
# -----------------------------------------------------------------------------
set buffer_left [$core xMax]
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
        set buffer_left [expr {min($buffer_left, [[$inst getBBox] xMin])}]
    }
}
# Ingress pins keep up to one Metal3 spacing from the notch edge, which the
# router takes as an obstruction.
set edge_gap_limit [[[ord::get_db_tech] findLayer Metal3] getSpacing]

set misplaced {}
foreach terminal [$block getBTerms] {
    if {[[$terminal getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$terminal getName]
    set box  [$terminal getBBox]
    if {[string match in_* $name]} {
        set ok [expr {[$box xMax] <= $die_notch_x && [$box xMax] >= $die_notch_x - $edge_gap_limit &&
                      [$box yMin] > $die_notch_y &&
                      [$box yMax] < ($die_notch_y + [$die yMax]) / 2}]
    } elseif {[string match out_* $name]} {
        set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $buffer_left}]
    } elseif {$name in {clk_core rst_n}} {
        set ok [expr {[$box yMin] == [$die yMin]}]
    } elseif {[regexp {^(jtag_|scan_|test_mode)} $name]} {
        set ok [expr {[$box xMin] == [$die xMin]}]
    } else {
        set ok 0
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength [$block getBTerms]] ports; off their side: [expr {[llength $misplaced] ? $misplaced : {none}}]"

# Order along each edge against a pin file, where one is given: the pins of
# each side in the same sequence as the file's places, from the lower left
proc edge_of {x y left bottom} {
    if {$x <= $left} {
        return left
    } elseif {$y <= $bottom} {
        return bottom
    }
    return notch
}
if {[info exists ::env(PIN_ORDER)] && $::env(PIN_ORDER) ne ""} {
    set wanted {}
    set places [open $::env(PIN_ORDER)]
    foreach line [split [read $places] \n] {
        if {[regexp {^place_pin -pin_name \{([^\}]+)\} .*-location \{(\S+) (\S+)\}} $line -> name x y]} {
            dict lappend wanted [edge_of $x $y 1.0 1.0] [list $name $x $y]
        }
    }
    close $places
    set found {}
    foreach terminal [$block getBTerms] {
        if {[[$terminal getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$terminal getBBox]
        set x   [expr {[$box xCenter] / $micron}]
        set y   [expr {[$box yCenter] / $micron}]
        dict lappend found [edge_of $x $y 1.0 1.0] [list [$terminal getName] $x $y]
    }
    set differ {}
    foreach side {left bottom notch} {
        set index [expr {$side eq "bottom" ? 1 : 2}]
        set order_wanted [lmap pin [lsort -real -index $index [expr {[dict exists $wanted $side] ? [dict get $wanted $side] : {}}]] { lindex $pin 0 }]
        set order_found  [lmap pin [lsort -real -index $index [expr {[dict exists $found $side]  ? [dict get $found $side]  : {}}]] { lindex $pin 0 }]
        if {[llength $order_wanted] == 0 || $order_wanted ne $order_found} {
            lappend differ $side
        }
    }
    verdict pin_order [expr {[llength $differ] == 0}] \
        "left, bottom and notch edges against [file tail $::env(PIN_ORDER)]; differing: [expr {[llength $differ] ? $differ : {none}}]"
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
# Signals stay on Metal1 to Metal5, for the flow and for every pin.
set lowest  [dict get $settings MIN_ROUTING_LAYER]
set highest [dict get $settings MAX_ROUTING_LAYER]
set level   [[$tech findLayer $highest] getRoutingLevel]
set high_pins 0
foreach terminal [$block getBTerms] {
    if {[[$terminal getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$terminal getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $level} {
                incr high_pins
            }
        }
    }
}
verdict routing_layers [expr {$highest eq "Metal5" && $lowest in {Metal1 Metal2} && $high_pins == 0}] \
    "$lowest to $highest, $high_pins signal pins above $highest"

if {$failed} {
    puts "check_floorplan: $failed checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
