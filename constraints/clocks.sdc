# =============================================================================
# clocks.sdc    Clocks, uncertainty and derates
# =============================================================================

# -----------------------------------------------------------------------------
# clk_core
# -----------------------------------------------------------------------------
# Scan shift runs the core tree at 50 MHz, every other mode at 120 MHz.
if {$mode eq "shift"} {
    set clk_core_period 20.0
} else {
    set clk_core_period 8.33
}
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]

# -----------------------------------------------------------------------------
# tck
# -----------------------------------------------------------------------------
create_clock -name tck -period 40.0 [get_ports jtag_tck]

# -----------------------------------------------------------------------------
# Uncertainty
# -----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -----------------------------------------------------------------------------
# Clock roots
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core jtag_tck}]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
