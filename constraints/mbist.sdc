# =============================================================================
# mbist.sdc    Memory BIST mode, case analysis
# =============================================================================

# Mission clocking: the reset synchronizer is in use and the TAP runs on tck.
set_case_analysis 0 [get_ports test_mode]

# Scan off while the BIST runs.
set_case_analysis 0 [get_ports scan_en]

# BIST running: the wrappers' multiplexers pass the BIST bus to the macros.
# Held at the register that drives them, since no macro arc depends on it.
set_case_analysis 1 [get_pins -hierarchical $bist_active_pin]
