# =============================================================================
# capture.sdc    Scan capture mode, case analysis
# =============================================================================

# Test mode: the reset synchronizer is bypassed, so scan controls the reset,
# and the TAP runs on clk_core like every other flop.
set_case_analysis 1 [get_ports test_mode]

# Capture: every flop loads its functional data at the full clock.
set_case_analysis 0 [get_ports scan_en]
