# =============================================================================
# shift.sdc    Scan shift mode, case analysis
# =============================================================================

# Test mode: the reset synchronizer is bypassed, so scan controls the reset,
# and the TAP runs on clk_core, so chain 7 shifts with the others. scan_en
# stays free, so that its tree and the clock-gate test pins are timed.
set_case_analysis 1 [get_ports test_mode]
