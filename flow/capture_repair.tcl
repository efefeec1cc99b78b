# =============================================================================
# capture_repair.tcl    Setup repair of the scan-capture mode
# =============================================================================

# The flow times the TAP on tck, where the paths between its rising-edge and
# falling-edge flops get half of 40 ns. In scan capture the TAP runs on
# clk_core and these paths get half of 8.33 ns, so setup is repaired once
# more after the tree, with the capture mode's own constraints.
define_corners slow fast
foreach library $::env(SLOW_LIBERTY) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBERTY) {
    read_liberty -corner fast $library
}
read_db $::env(LAYOUT_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set ::env(SIGNOFF_MODE) capture
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/listowel_tre.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "capture_repair.tcl: before, setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "capture_repair.tcl: after,  setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

write_db $::env(LAYOUT_DB)
