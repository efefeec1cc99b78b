# =============================================================================
# check_feeds.tcl    Supply feeds and the sources of the IR analysis
# =============================================================================

read_db $::env(LAYOUT_DB)
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set failed 0

proc verdict {check ok detail} {
    global failed
    puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $check $detail]
    if {!$ok} {
        incr failed
    }
}

# -----------------------------------------------------------------------------
# Notch
# -----------------------------------------------------------------------------
# The inner corner of the L, and the ring band between die and core
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x $x
        set notch_y $y
    }
}
if {![info exists notch_x]} {
    puts "FAIL feeds: the die is not an L"
    exit 1
}
set band [expr {[$core xMin] - [$die xMin]}]

# -----------------------------------------------------------------------------
# Power sources of the IR analysis
# -----------------------------------------------------------------------------
# Each entry of power.sources is a layer and a point in um.
# The entries may stand in a file that the configuration includes.
set read_sources {
import sys, tomllib
def sources(path):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    found = dict(config.get("power", {}).get("sources", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found.update(sources(name))
    return found
for net, points in sources(sys.argv[1]).items():
    for layer, x, y in points:
        print(net, layer, float(x), float(y))
}
if {[catch {exec python3 -c $read_sources $::env(SIGNOFF_CONFIG)} text]} {
    puts "FAIL feeds: power.sources of $::env(SIGNOFF_CONFIG) can't be read: $text"
    exit 1
}
set sources {}
foreach line [split $text \n] {
    lassign $line net layer x y
    dict lappend sources $net [list $layer [expr {round($x * $micron)}] [expr {round($y * $micron)}]]
}

# -----------------------------------------------------------------------------
# Feeds by rail
# -----------------------------------------------------------------------------
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies [$net getName]
    }
}
verdict supply_nets [expr {[lsort $supplies] eq {VDD VSS}}] "[lsort $supplies]"

foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }

    # TopMetal1 wiring of the rail
    set rail {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend rail $box
            }
        }
    }

    # Block pins
    set feeds  {}
    set layers {}
    foreach terminal [$net getBTerms] {
        foreach pin [$terminal getBPins] {
            foreach box [$pin getBoxes] {
                lappend feeds  $box
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    verdict count_$name [expr {[llength $feeds] == 5}] "[llength $feeds] feeds"
    verdict layer_$name [expr {[lsort -unique $layers] eq "TopMetal1"}] "[lsort -unique $layers]"

    # Sides, notch, rail and sources
    set points {}
    if {[dict exists $sources $name]} {
        set points [dict get $sources $name]
    }
    set bottom  0
    set left    0
    set notch   0
    set on_rail 0
    set matched 0
    set listed  {}
    foreach box $feeds {
        if {[$box yMin] < [$core yMin] && [$box xMin] >= [$core xMin]} {
            incr bottom
        } elseif {[$box xMin] < [$core xMin] && [$box yMin] >= [$core yMin]} {
            incr left
        }
        if {[$box xMax] > $notch_x - $band && [$box yMax] > $notch_y - $band} {
            incr notch
        }
        foreach wire $rail {
            if {[$wire xMin] <= [$box xMin] && [$wire xMax] >= [$box xMax] &&
                [$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax]} {
                incr on_rail
                break
            }
        }

        set inside 0
        foreach point $points {
            lassign $point layer x y
            if {$layer eq "TopMetal1" && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                incr inside
            }
        }
        if {$inside == 1} {
            incr matched
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend listed [format {["TopMetal1", %.2f, %.2f]} [expr {$x / $micron}] [expr {$y / $micron}]]
    }
    set count [llength $feeds]
    verdict sides_$name   [expr {$bottom == 3 && $left == 2 && $bottom + $left == $count}] \
        "$bottom on the bottom edge, $left on the left edge, [expr {$count - $bottom - $left}] elsewhere"
    verdict notch_$name   [expr {$notch == 0}] "$notch within [expr {$band / $micron}] um of the notch"
    verdict on_rail_$name [expr {$on_rail == $count}] "$on_rail on a TopMetal1 wire of the rail"

    set ok [expr {[llength $points] == [llength $feeds] && $matched == [llength $feeds]}]
    verdict sources_$name $ok \
        "[llength $points] sources in $::env(SIGNOFF_CONFIG), $matched feeds holding exactly one"
    if {!$ok} {
        puts "     the feeds as sources: sources.$name = \[[join $listed {, }]\]"
    }
}

if {$failed} {
    puts "check_feeds: $failed checks failed"
    exit 1
}
puts "check_feeds: all checks passed"
