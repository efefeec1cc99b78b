# =============================================================================
# streams.sdc    Ingress and egress stream budgets
# =============================================================================

# Both streams are timed against the mean clock arrival at the registers, and
# each ready signal follows the budget of the stream that it travels with.
set core_edge [at_mean_arrival clk_core]

# -----------------------------------------------------------------------------
# Ingress
# -----------------------------------------------------------------------------
set ingress [get_ports {in_valid in_cfg in_last in_data[*] in_port[*] out_ready}]
set_input_delay {*}$core_edge -max 3.3 $ingress
set_input_delay {*}$core_edge -min 0.0 $ingress

# -----------------------------------------------------------------------------
# Egress
# -----------------------------------------------------------------------------
set egress [get_ports {out_valid out_last out_data[*] out_port[*] in_ready}]
set_output_delay {*}$core_edge -max 4.2 $egress
set_output_delay {*}$core_edge -min 0.0 $egress
