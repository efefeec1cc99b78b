# =============================================================================
# listowel_tre.shared.toml    Modes, crossings and macros of both blocks
# =============================================================================

# The eight-lane block and the six-lane derivative share their RTL apart
# from the lane count, so their modes, scan, crossings, macro models and
# special faults are the same.

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
# One constraint file; the mode selects the case analysis, and the speed
# grade's clk_core period comes from the configuration that includes this.
[[mode]]
name = "func"
sdc  = ["constraints/listowel_tre.sdc"]
vars = { CLK_CORE_PERIOD = "$clk_core_period" }

[[mode]]
name = "shift"
sdc  = ["constraints/listowel_tre.sdc"]
vars = { CLK_CORE_PERIOD = "$clk_core_period" }

[[mode]]
name = "capture"
sdc  = ["constraints/listowel_tre.sdc"]
vars = { CLK_CORE_PERIOD = "$clk_core_period" }

[[mode]]
name = "mbist"
sdc  = ["constraints/listowel_tre.sdc"]
vars = { CLK_CORE_PERIOD = "$clk_core_period" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# In test mode the reset bypasses its synchroniser and reaches every flop
# from the tester, so the test modes list it first.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "in test mode the tester drives the core reset through the bypass of the reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
reason = "the core reset is asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.status", "u_mbist.bist_ack", "u_tap.bist_request"]
reason = "sticky status flags and the two levels of the BIST handshake, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.bist_fail"]
to     = ["u_tap.fail_capture"]
reason = "the core writes the fail flags only in its leave phase, in the cycle that raises the acknowledge, and rst_n does not clear them, so they hold until its next March C- ends; the TAP loads them once, on the rising edge of its synchronised acknowledge"

[[crossing]]
scheme = "static"
from   = ["u_work.u_iteration.iteration_cycles_max"]
to     = ["u_tap.data_shift"]
reason = "the longest iteration changes only when an iteration ends, and the interface requires it to be read while no symbol is working"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The locked limits list these macros too, so each one stands twice and the
# layout reads its LEF twice. The model of the later entry is the one
# simulated. It is the bench's own, which wraps the kit's behavioural core
# with a fault layer and the kit's rule on A_BIST_EN.
[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/listowel_tre_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/listowel_tre_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/listowel_tre_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------
# The bench must fail on the TAP of release 1.0, which updates on the rising
# edge that leaves Update-IR and Update-DR.
[[fault]]
patch = "tests/faults/release_1_0_tap.patch"
fails = "bench"
