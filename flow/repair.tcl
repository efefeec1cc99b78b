# =============================================================================
# repair.tcl    Setup repair after placement
# =============================================================================

# The stock flow repairs setup only after the clock tree. The test-mode reset
# tree and the SRAM reads already miss at placement, so they are repaired here.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
