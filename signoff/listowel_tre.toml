# =============================================================================
# listowel_tre.toml    Sign-off configuration of listowel_tre
# =============================================================================

include = "signoff/listowel_tre.limits.toml"
design  = "design.json"

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------
[vars]
results = "build/flow/results/ihp-sg13g2/listowel_tre/base"
synth   = "build/synth"

[files]
synth = "$synth/listowel_tre.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
# One constraint file; the mode selects the clock period and case analysis.
[[mode]]
name = "func"
sdc  = ["constraints/listowel_tre.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/listowel_tre.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/listowel_tre.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/listowel_tre.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The window is the virus's back-to-back iterations.
[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"

# The five TopMetal1 feeds of each rail, where the chip's TopMetal2 grid
# drops its via arrays: three along the bottom edge, two along the left.
sources.VDD = [["TopMetal1",  337.44,   21.80], ["TopMetal1", 1074.54,   21.80], ["TopMetal1", 1754.94,   21.80],
               ["TopMetal1",   14.04,  450.00], ["TopMetal1",   14.04, 1350.00]]
sources.VSS = [["TopMetal1",  356.34,   34.80], ["TopMetal1", 1036.74,   34.80], ["TopMetal1", 1792.74,   34.80],
               ["TopMetal1",   27.04,  450.00], ["TopMetal1",   27.04, 1350.00]]
