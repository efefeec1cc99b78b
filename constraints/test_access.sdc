# =============================================================================
# test_access.sdc    JTAG and scan pin budgets
# =============================================================================

set tck_edge [at_mean_arrival tck]

# Shift gives the scan pins 40% of the tck period. That exceeds the clk_core
# period of the other modes, which give them 40% of clk_core instead.
if {$mode eq "shift"} {
    set scan_budget 16.0
} else {
    set scan_budget [expr {0.4 * $clk_core_period}]
}

# -----------------------------------------------------------------------------
# Test access port
# -----------------------------------------------------------------------------
# The TAP pins get 40% of the period of the TAP's clock, and chain 7's pins
# on clk_core get the budget of the other scan pins.
if {$tap_clock eq "tck"} {
    set tap_edge     $tck_edge
    set tdo_edge     $tck_edge
    set tap_budget   16.0
    set chain_budget 16.0
} else {
    set tap_edge     $core_edge
    set tdo_edge     [concat $core_edge -clock_fall]
    set tap_budget   [expr {0.4 * $clk_core_period}]
    set chain_budget $scan_budget
}

# jtag_trst_n resets the TAP alone and is released while TMS holds the
# controller in Test-Logic-Reset, so it is timed like the other TAP inputs.
set jtag_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay {*}$tap_edge -max $tap_budget $jtag_inputs
set_input_delay {*}$tap_edge -min 0.0         $jtag_inputs

# On clk_core the budget of jtag_tdo counts from the falling edge, on which
# it leaves. From the rising edge, half of the capture cycle less 40% of it
# outside and the uncertainty would leave 0.6 ns for the flop and the port
# buffer at 120 MHz, and 0.46 ns at 140 MHz.
set_output_delay {*}$tdo_edge -max $tap_budget [get_ports jtag_tdo]
set_output_delay {*}$tdo_edge -min 0.0         [get_ports jtag_tdo]

# On clk_core the TDO flop takes scan_en and jtag_trst_n on the falling
# edge. In shift scan_en may change up to 16 ns after a rising edge, after
# the falling edge at 10 ns, and the budget of jtag_trst_n leaves 1.5 ns in
# shift and 0.4 ns in capture for its path to the flop. Both are timed to
# the falling edge a period later, so the flop can see such a change one
# edge late, and the patterns must not rely on its value in that cycle. The
# assertion tdo_one_cycle of tb/scan_shift_tb.sv holds the netlist to that.
#
# The update flops of the instruction register and BIST_CONTROL take the
# falling edge too. Their scan enable passes a flop on the rising edge, so
# only the release of jtag_trst_n reaches them one falling edge late, like
# the TDO flop. A full load of chain 7 follows a release.
if {$tap_clock eq "clk_core"} {
    set tdo_flop      [get_cells {u_tap.jtag_tdo*}]
    set falling_flops [all_registers -edge_triggered -fall_clock [get_clocks clk_core]]

    # scan_en into the TDO flop, one falling edge late
    set_multicycle_path -setup 2 -from [get_ports scan_en] -to $tdo_flop
    set_multicycle_path -hold  1 -from [get_ports scan_en] -to $tdo_flop

    # Release of jtag_trst_n into the falling-edge flops, one falling edge late
    set_multicycle_path -setup 2 -from [get_ports jtag_trst_n] -to $falling_flops
    set_multicycle_path -hold  1 -from [get_ports jtag_trst_n] -to $falling_flops
}

# -----------------------------------------------------------------------------
# Scan chains on clk_core
# -----------------------------------------------------------------------------
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core_edge -min 0.0          $core_scan_inputs
set_output_delay {*}$core_edge -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0          $core_scan_outputs

set test_mode_budget [expr {0.4 * $clk_core_period}]
set_input_delay {*}$core_edge -max $test_mode_budget [get_ports test_mode]
set_input_delay {*}$core_edge -min 0.0               [get_ports test_mode]

# The layout flow leaves test_mode free. Through the reset bypass and the
# flops' asynchronous resets it then reaches the outputs, a path that no
# mode has, since every mode holds test_mode by case analysis.
if {!$case_analysis} {
    set_false_path -from [get_ports test_mode] -to [all_outputs]
}

# -----------------------------------------------------------------------------
# Scan chain on the TAP clock
# -----------------------------------------------------------------------------
# Chain 7 holds the TAP's flops and shifts on clk_core in scan test, like
# the other chains. It starts on the falling-edge update flops and ends on
# the TDO flop, so on clk_core scan_in[7] is taken and scan_out[7] leaves on
# the falling edge, and both budgets count from that edge like jtag_tdo's.
set tap_scan_input  [get_ports {scan_in[7]}]
set tap_scan_output [get_ports {scan_out[7]}]
set_input_delay  {*}$tdo_edge -max $chain_budget $tap_scan_input
set_input_delay  {*}$tdo_edge -min 0.0           $tap_scan_input
set_output_delay {*}$tdo_edge -max $chain_budget $tap_scan_output
set_output_delay {*}$tdo_edge -min 0.0           $tap_scan_output
