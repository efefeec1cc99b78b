# =============================================================================
# listowel_tre_140.toml    Sign-off of listowel_tre at the 140 MHz grade
# =============================================================================

# The same layout as the 120 MHz sign-off, timed at 7.14 ns in the modes
# that run at speed.
include = ["signoff/listowel_tre_140.limits.toml", "signoff/listowel_tre.block.toml"]

[vars]
clk_core_period = "7.14"
