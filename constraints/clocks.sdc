# =============================================================================
# clocks.sdc    Clocks, uncertainty and derates
# =============================================================================

# -----------------------------------------------------------------------------
# clk_core
# -----------------------------------------------------------------------------
# Scan shift runs the core tree at 50 MHz. Every other mode runs at the
# speed grade's clock, 8.33 ns for 120 MHz unless CLK_CORE_PERIOD gives the
# 140 MHz grade's 7.14 ns.
set speed_period 8.33
if {[info exists ::CLK_CORE_PERIOD]} {
    set speed_period $::CLK_CORE_PERIOD
} elseif {[info exists ::env(CLK_CORE_PERIOD)]} {
    set speed_period $::env(CLK_CORE_PERIOD)
}
if {$speed_period ni {8.33 7.14}} {
    error "clocks.sdc: no speed grade has a clk_core period of $speed_period ns"
}

if {$mode eq "shift"} {
    set clk_core_period 20.0
} else {
    set clk_core_period $speed_period
}
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]

# -----------------------------------------------------------------------------
# tck
# -----------------------------------------------------------------------------
create_clock -name tck -period 40.0 [get_ports jtag_tck]

# -----------------------------------------------------------------------------
# TAP clock
# -----------------------------------------------------------------------------
# test_mode selects the TAP's clock in u_tap_clock: tck in func and mbist,
# clk_core in shift and capture, so that chain 7 shifts on the core tree. The
# case analysis of each mode picks one branch, and the mux output needs no
# clock of its own.
if {$case_analysis && $mode in {func mbist}} {
    set tap_clock tck
} else {
    set tap_clock clk_core
}

# The layout flow leaves test_mode free, which would pass both clocks to the
# TAP. Its select is held on clk_core there, since the paths between the
# TAP's rising-edge and falling-edge flops get half a clk_core period in
# scan capture against half of 40 ns on tck. The flow then repairs the
# capture mode's TAP paths with the rest.
if {!$case_analysis} {
    set_case_analysis 1 [get_pins {u_tap_clock.mux/S}]
}

# -----------------------------------------------------------------------------
# Uncertainty
# -----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -----------------------------------------------------------------------------
# Clock roots
# -----------------------------------------------------------------------------
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core jtag_tck}]
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
