# =============================================================================
# listowel_tre.sdc    Constraints of listowel_tre, by mode
# =============================================================================

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Sign-off names the mode. Without one the layout flow reads the functional
# clocks and budgets with test_mode, scan_en and the BIST-active register left
# free, so that shift paths and the test logic are repaired as well. Only the
# TAP's clock select is held there (clocks.sdc).
set mode          func
set case_analysis 0
if {[info exists ::SIGNOFF_MODE]} {
    set mode          $::SIGNOFF_MODE
    set case_analysis 1
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode          $::env(SIGNOFF_MODE)
    set case_analysis 1
}
if {$mode ni {func shift capture mbist}} {
    error "listowel_tre.sdc: unknown mode $mode"
}

# The files beside this one are found from the flow's copy too.
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/clocks.sdc] && [info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints $::env(CONSTRAINTS_DIR)
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
# Set ahead of the port budgets, which read the clock arrival under them. The
# clock roots get stronger drivers in clocks.sdc.
# A timing view for the chip top is written without the drivers, which the
# top's own cells replace; each arc would count them otherwise.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# Clocks and case analysis
# -----------------------------------------------------------------------------
source $constraints/clocks.sdc

# The BIST-active register drives every wrapper's BIST enable.
set bist_active_pin *bist_active*/Q
if {$case_analysis} {
    source $constraints/$mode.sdc
}

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
source $constraints/streams.sdc
source $constraints/test_access.sdc
source $constraints/asynchronous.sdc
