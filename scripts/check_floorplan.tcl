# =============================================================================
# check_floorplan.tcl    Placed design against the floorplan targets
# =============================================================================
# LAYOUT_DB=placed.odb FLOW_CONFIG=flow/config.mk [REFERENCE_DEF=earlier.def]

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
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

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
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; target 52 +- 2)" \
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
