# =============================================================================
# report_scan_enable.tcl    Depth and insertion delay of scan_en
# =============================================================================

define_corners slow
foreach library $::env(SLOW_LIBERTY) {
    read_liberty -corner slow $library
}
read_db $::env(LAYOUT_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc constraints/listowel_tre.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Depth
# -----------------------------------------------------------------------------
# Cells between the port and each scan-enable pin, through buffers and
# inverters
proc walk {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            incr ::cells
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    walk [$output getNet] [expr {$depth + 1}]
                }
            }
        } else {
            lappend ::depths $depth
            lappend ::pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
set ::cells  0
set ::depths {}
set ::pins   {}
walk [[$block findBTerm scan_en] getNet] 0

# -----------------------------------------------------------------------------
# Insertion delay
# -----------------------------------------------------------------------------
# Latest arrival at each pin less the port's, at the slow corner
set port_time [get_property [get_ports scan_en] arrival_max_rise]
set delays {}
foreach pin $::pins {
    lappend delays [expr {[get_property [get_pins $pin] arrival_max_rise] - $port_time}]
}

puts [format "SCAN_ENABLE pins %d cells %d depth %d to %d insertion %.3f to %.3f ns" \
    [llength $::pins] $::cells [tcl::mathfunc::min {*}$::depths] [tcl::mathfunc::max {*}$::depths] \
    [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
