# =============================================================================
# clock.tcl    Macro sinks, constraints and repair after the tree
# =============================================================================

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc is_tree_cell {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------
# Each SRAM takes the nearest leaf below its former net that clocks flops.
# Hung on that leaf, a macro's clock pin arrived up to 0.4 ns after the
# flops that register its read data, which the read path paid for. So the
# macro gets a driver of its own, of the leaf driver's kind, on the leaf
# driver's input net, and arrives with the flops. Where that net already
# drives 8 pins, the kit's fanout limit, the macro joins the leaf itself.
proc leaf_nets {root} {
    set pending [list $root]
    set leaves  {}
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver  {}
        set flops   0
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isOutputSignal]} {
                set driver $inst
            } elseif {[is_tree_cell $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} {
                incr flops
            }
        }
        if {$flops && $driver ne {} && [is_tree_cell $driver] && [llength [$net getITerms]] <= 8} {
            lappend leaves [list $net $driver]
        }
    }
    return $leaves
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set macro_pins {}
foreach entry $::macro_clocks {
    lassign $entry name pin root
    dict lappend macro_pins $name [list $pin $root]
}

dict for {name pins} $macro_pins {
    set inst [$block findInst $name]
    lassign [lindex $pins 0] pin root
    set box [[$inst findITerm $pin] getBBox]

    set leaves {}
    foreach leaf [leaf_nets [$block findNet $root]] {
        lassign $leaf net driver
        set place [$driver getBBox]
        set distance [expr {abs([$place xCenter] - [$box xCenter]) + abs([$place yCenter] - [$box yCenter])}]
        lappend leaves [list $distance $net $driver]
    }
    if {![llength $leaves]} {
        error "clock.tcl: no leaf below $root for $name"
    }
    lassign [lindex [lsort -real -index 0 $leaves] 0] distance net driver

    # Own driver beside the clock pins
    set parent [[$driver findITerm A] getNet]
    if {[load_count $parent] < 8} {
        set master [$driver getMaster]
        set buffer [odb::dbInst_create $block $master clock_macro_driver_[llength [$block getInsts]]]
        set x [expr {min(max([$box xCenter] - [$master getWidth] / 2, [[$block getCoreArea] xMin]), \
                         [[$block getCoreArea] xMax] - [$master getWidth])}]
        set y [expr {max([$box yCenter], [[$block getCoreArea] yMin])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $parent
        set output [odb::dbNet_create $block [$buffer getName]_clock]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $output
            }
        }
        set net $output
    }
    foreach entry $pins {
        [$inst findITerm [lindex $entry 0]] connect $net
    }
    puts [format "clock.tcl: %s on %s, %.0f um from the leaf driver" $name [$net getName] [expr {$distance / $micron}]]
}

# -----------------------------------------------------------------------------
# Clocks with no tree
# -----------------------------------------------------------------------------
# The tree builder can leave a small clock on its source, as it leaves tck on
# the port up to the TAP's clock mux. A clock port must drive tree cells
# alone and every register must hang on a tree cell, else the net gets one
# buffer.
set bare {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        foreach iterm [$net getITerms] {
            if {![is_tree_cell [$iterm getInst]]} {
                dict set bare [$net getName] 1
            }
        }
    }
}
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driven 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
            set driven 1
        }
    }
    if {!$driven} {
        dict set bare [$net getName] 1
    }
}
foreach net [dict keys $bare] {
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name clock_root_buffer -net_name clock_root_net
    puts "clock.tcl: buffer inserted on $net"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/listowel_tre.sdc

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
