# =============================================================================
# asynchronous.sdc    Clock-domain crossings and asynchronous resets
# =============================================================================

# -----------------------------------------------------------------------------
# Crossings between clk_core and tck
# -----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing ends in a two-flop synchronizer
# or carries data held stable by a handshake, so each path is bounded to one
# clk_core period of the speed grade rather than timed between unrelated
# edges. In shift and capture the TAP runs on clk_core, and no path crosses.
set_max_delay $speed_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_max_delay $speed_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]

# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

# -----------------------------------------------------------------------------
# Asynchronous reset
# -----------------------------------------------------------------------------
# rst_n is asserted at any time and released through the reset synchronizer,
# or straight from the tester in test mode, so its paths are bounded to one
# clk_core period of the speed grade and get no removal check. The zero delay only names its
# clock for check_setup.
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
set_max_delay $speed_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
