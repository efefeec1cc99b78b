# =============================================================================
# test_access.sdc    JTAG and scan pin budgets
# =============================================================================

set tck_edge [at_mean_arrival tck]

# -----------------------------------------------------------------------------
# Test access port
# -----------------------------------------------------------------------------
# jtag_trst_n resets the TAP alone and is released while TMS holds the
# controller in Test-Logic-Reset, so it is timed like the other TAP inputs.
set jtag_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay  {*}$tck_edge -max 16.0 $jtag_inputs
set_input_delay  {*}$tck_edge -min 0.0  $jtag_inputs
set_output_delay {*}$tck_edge -max 16.0 [get_ports jtag_tdo]
set_output_delay {*}$tck_edge -min 0.0  [get_ports jtag_tdo]

# -----------------------------------------------------------------------------
# Scan chains on clk_core
# -----------------------------------------------------------------------------
# Shift gives the scan pins 40% of the tck period. That exceeds the 8.33 ns
# clock of the other modes, which give them 40% of clk_core instead.
if {$mode eq "shift"} {
    set scan_budget 16.0
} else {
    set scan_budget [expr {0.4 * $clk_core_period}]
}
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core_edge -min 0.0          $core_scan_inputs
set_output_delay {*}$core_edge -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0          $core_scan_outputs

set test_mode_budget [expr {0.4 * $clk_core_period}]
set_input_delay {*}$core_edge -max $test_mode_budget [get_ports test_mode]
set_input_delay {*}$core_edge -min 0.0               [get_ports test_mode]

# -----------------------------------------------------------------------------
# Scan chain on tck
# -----------------------------------------------------------------------------
set_input_delay  {*}$tck_edge -max 16.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$tck_edge -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$tck_edge -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$tck_edge -min 0.0  [get_ports {scan_out[7]}]

# scan_en also drives the SE pins of the tck chain, with no delay against tck.
# Those paths are a crossing under the bound in asynchronous.sdc, which the
# 16 ns shift budget cannot meet.
