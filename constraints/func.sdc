# =============================================================================
# func.sdc    Functional mode, case analysis
# =============================================================================

# Mission mode: the reset synchronizer is in use and the TAP runs on tck.
set_case_analysis 0 [get_ports test_mode]

# Mission mode: every flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]

# Mission mode: the macros are driven by the mission logic, not by the BIST.
set_case_analysis 0 [get_pins -hierarchical $bist_active_pin]
