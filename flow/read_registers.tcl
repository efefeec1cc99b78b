# =============================================================================
# read_registers.tcl    Symbol buffers' read registers beside their pins
# =============================================================================

# The 512x32 macros give read data 6.7 to 7.0 ns after the clock at the slow
# corner with the derate, which leaves about 0.3 ns of the 7.14 ns cycle for
# wire and setup. The placers drew each read register towards the pool's
# read mux, up to 500 um from its pin, and the timing mode of global
# placement buffered the read data. So before global placement every
# register is put on a legal site in the rows just outside the macro's
# halo, as near its own A_DOUT pin as the taps and the other registers
# allow, and held there as FIRM to the end. The long wire then lies at the
# register's output, where the next path has the time.
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set halo   [expr {int(40 * $micron)}]
set rows_used 3

# Free stretch of a row nearest to a wanted place: occupied holds the sorted
# spans of the cells already in the row.
proc nearest_free {wanted width occupied row_min row_max site} {
    set best {}
    set edges [list $row_min]
    foreach span $occupied {
        lappend edges [lindex $span 0] [lindex $span 1]
    }
    lappend edges $row_max
    foreach {from to} $edges {
        if {$to - $from < $width} {
            continue
        }
        set x [expr {min(max($wanted, $from), $to - $width)}]
        set x [expr {$row_min + (($x - $row_min) / $site) * $site}]
        if {$x < $from} {
            incr x $site
        }
        if {$x + $width > $to} {
            continue
        }
        if {$best eq {} || abs($x - $wanted) < abs($best - $wanted)} {
            set best $x
        }
    }
    return $best
}

set moved 0
foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_1P_512x32_* [[$macro getMaster] getName]]} {
        continue
    }
    set box [$macro getBBox]

    # Read registers, each with the x of its pin, in pin order
    set registers {}
    set pins_low  0
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set pins_low [expr {abs([$pin yCenter] - [$box yMin]) < abs([$pin yCenter] - [$box yMax])}]
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[$load isInputSignal] && [string match sg13g2_*df* [[$flop getMaster] getName]]} {
                lappend registers [list $flop [$pin xCenter]]
            }
        }
    }

    # Rows outside the halo on the pin edge, nearest first
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        if {$pins_low && [$row_box yMax] <= [$box yMin] - $halo} {
            lappend rows [list $row [expr {[$box yMin] - [$row_box yMax]}]]
        } elseif {!$pins_low && [$row_box yMin] >= [$box yMax] + $halo} {
            lappend rows [list $row [expr {[$row_box yMin] - [$box yMax]}]]
        }
    }
    set rows [lrange [lsort -integer -index 1 $rows] 0 [expr {$rows_used - 1}]]

    # Cells already in those rows: the taps
    set occupied [dict create]
    foreach entry $rows {
        set row_box [[lindex $entry 0] getBBox]
        set spans {}
        foreach inst [$block getInsts] {
            if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
                continue
            }
            set cell [$inst getBBox]
            if {[$cell yMin] < [$row_box yMax] && [$cell yMax] > [$row_box yMin] &&
                [$cell xMax] > [$row_box xMin] && [$cell xMin] < [$row_box xMax] && [$inst isFixed]} {
                lappend spans [list [$cell xMin] [$cell xMax]]
            }
        }
        dict set occupied [lindex $entry 0] [lsort -integer -index 0 $spans]
    }

    # Each register on the nearest free site, rows nearer the macro first
    foreach entry [lsort -real -index 1 $registers] {
        lassign $entry flop pin_x
        set width  [[$flop getMaster] getWidth]
        set wanted [expr {int($pin_x) - $width / 2}]
        set placed 0
        foreach row_entry $rows {
            set row  [lindex $row_entry 0]
            set row_box [$row getBBox]
            set site [[$row getSite] getWidth]
            set x [nearest_free $wanted $width [dict get $occupied $row] [$row_box xMin] [$row_box xMax] $site]
            if {$x eq {} || abs($x - $wanted) > 30 * $micron} {
                continue
            }
            $flop setOrient [$row getOrient]
            $flop setLocation $x [$row_box yMin]
            $flop setPlacementStatus FIRM
            dict set occupied $row [lsort -integer -index 0 [concat [dict get $occupied $row] [list [list $x [expr {$x + $width}]]]]]
            set placed 1
            incr moved
            break
        }
        if {!$placed} {
            error "read_registers.tcl: no site within 30 um of the pin of [$flop getName]"
        }
    }
}
if {$moved != 96} {
    error "read_registers.tcl: $moved read registers placed beside the symbol buffers, 96 expected"
}
puts "read_registers.tcl: $moved read registers placed beside their A_DOUT pins and held"
