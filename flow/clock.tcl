# =============================================================================
# clock.tcl    Constraints and repair after the tree
# =============================================================================

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc is_tree_cell {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# -----------------------------------------------------------------------------
# Clocks with no tree
# -----------------------------------------------------------------------------
# tck reaches the TAP's clock mux straight from its port. A clock port must
# drive tree cells alone and every register must hang on a tree cell, else
# the net gets one buffer.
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
