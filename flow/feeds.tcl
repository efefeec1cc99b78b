# =============================================================================
# feeds.tcl    Supply feeds from the chip's TopMetal2 grid
# =============================================================================

# The pins stand where the chip's TopMetal2 grid drops its via arrays, and
# are the only feeds of the IR analysis.
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set layer  [[$block getTech] findLayer TopMetal1]
set length [expr {round(20.0 * $micron)}]

foreach name {VDD VSS} type {POWER GROUND} {
    # TopMetal1 shapes of the rail
    set net   [$block findNet $name]
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer} {
                lappend boxes $box
            }
        }
    }

    # One supply port per rail
    set terminal [odb::dbBTerm_create $net $name]
    $terminal setSigType $type
    $terminal setIoType  INOUT

    # Bottom edge, straps near 1/6, 1/2, 5/6
    foreach share {0.1667 0.5 0.8333} {
        set target [expr {[$die xMin] + $share * [$die dx]}]
        set best   {}
        foreach box $boxes {
            if {[$box dy] < [$box dx] || [$box yMin] > [$core yMin]} {
                continue
            }
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $box]
            }
        }
        set box [lindex $best 1]
        set pin [odb::dbBPin_create $terminal]
        odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $length}]
        $pin setPlacementStatus FIRM
    }

    # Left edge, ring at 1/4, 3/4
    set ring {}
    foreach box $boxes {
        if {[$box dy] > [$box dx] && ($ring eq {} || [$box xMin] < [$ring xMin])} {
            set ring $box
        }
    }
    foreach share {0.25 0.75} {
        set middle [expr {round([$die yMin] + $share * [$die dy])}]
        set pin    [odb::dbBPin_create $terminal]
        odb::dbBox_create $pin $layer [$ring xMin] [expr {$middle - $length / 2}] [$ring xMax] [expr {$middle + $length / 2}]
        $pin setPlacementStatus FIRM
    }
}
