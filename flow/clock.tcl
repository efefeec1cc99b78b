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
# Each SRAM is clocked beside the flops that register its read data. Hung
# on the nearest leaf, a macro's clock pin arrived up to 0.4 ns after those
# flops, which the read path paid for, and after routing the leaves of one
# macro's read-data flops differed by as much. So the macro gets a strong
# driver of its own two levels above the earliest of those leaves, or one
# where the kit's fanout limit of 8 leaves no room there, and arrives about
# a stage ahead of them. Without such a net the macro joins the nearest
# leaf below its former net.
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

# Port budgets and arrivals need the constraints on the tree.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/listowel_tre.sdc
estimate_parasitics -placement

set macro_pins {}
foreach entry $::macro_clocks {
    lassign $entry name pin root
    dict lappend macro_pins $name [list $pin $root]
}

dict for {name pins} $macro_pins {
    set inst [$block findInst $name]
    lassign [lindex $pins 0] pin root
    set box [[$inst findITerm $pin] getBBox]

    # Leaf nets of the read-data flops, with the earliest rising edge there
    set wrapper   [string range $name 0 [expr {[string last . $name] - 1}]]
    set read_nets {}
    foreach flop [$block getInsts] {
        if {[string first "$wrapper.read_data" [$flop getName]] == 0} {
            set leaf    [[[$flop findITerm CLK] getNet] getName]
            set arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
            if {![dict exists $read_nets $leaf] || $arrival < [dict get $read_nets $leaf]} {
                dict set read_nets $leaf $arrival
            }
        }
    }

    # Earliest leaf driver with room on its input net, else the nearest leaf
    set best    {}
    set nearest {}
    foreach leaf [leaf_nets [$block findNet $root]] {
        lassign $leaf net driver
        set place    [$driver getBBox]
        set distance [expr {abs([$place xCenter] - [$box xCenter]) + abs([$place yCenter] - [$box yCenter])}]
        if {$nearest eq {} || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $net]
        }
        if {![dict exists $read_nets [$net getName]]} {
            continue
        }

        # Two levels above the leaf where the tree allows, else one
        set parent   [[$driver findITerm A] getNet]
        set inverted [string match sg13g2_inv_* [[$driver getMaster] getName]]
        set upper    {}
        foreach iterm [$parent getITerms] {
            if {[$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
                set upper [$iterm getInst]
            }
        }
        if {$upper ne {} && [load_count [[$upper findITerm A] getNet]] < 8} {
            set parent   [[$upper findITerm A] getNet]
            set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[$upper getMaster] getName]]}]
        } elseif {[load_count $parent] >= 8} {
            continue
        }
        set arrival [dict get $read_nets [$net getName]]
        if {$best eq {} || $arrival < [lindex $best 0]} {
            set best [list $arrival $driver $parent $inverted]
        }
    }
    if {$nearest eq {}} {
        error "clock.tcl: no leaf below $root for $name"
    }

    if {$best ne {}} {
        lassign $best arrival driver parent inverted
        set kind   [expr {$inverted ? "inv" : "buf"}]
        set master [[ord::get_db] findMaster sg13g2_${kind}_8]
        set buffer [odb::dbInst_create $block $master clock_macro_driver_[llength [$block getInsts]]]
        set place  [$driver getBBox]
        $buffer setLocation [$place xMin] [$place yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $parent
        set net [odb::dbNet_create $block [$buffer getName]_clock]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        set where [format "beside %s, whose flops are clocked at %.3f ns" [$driver getName] $arrival]
    } else {
        set net   [lindex $nearest 1]
        set where [format "on the nearest leaf, %.0f um away" [expr {[lindex $nearest 0] / $micron}]]
    }
    foreach entry $pins {
        [$inst findITerm [lindex $entry 0]] connect $net
    }
    puts "clock.tcl: $name $where"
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
