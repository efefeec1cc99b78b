# =============================================================================
# listowel_tre_6lane_eco.toml    Sign-off of the derivative's metal revision
# =============================================================================

include = ["signoff/listowel_tre_6lane.limits.toml", "signoff/listowel_tre.shared.toml"]
name    = "listowel_tre_6lane-eco"
design  = "build/eco_6lane/source/design_6lane.json"

[vars]
clk_core_period = "8.33"

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------
# The ECO layout and the synthesis of the patched sources, its equivalence
# reference
[files]
synth = "build/eco_6lane/synth/listowel_tre_6lane.v"
def   = "build/eco_6lane/flow/results/ihp-sg13g2/listowel_tre_6lane/eco/6_final.def"
gds   = "build/eco_6lane/flow/results/ihp-sg13g2/listowel_tre_6lane/eco/6_final.gds"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The window is the virus's back-to-back iterations, two on every port at
# this revision.
[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"

# The five TopMetal1 feeds of each rail, where the chip's TopMetal2 grid
# drops its via arrays: three along the bottom edge, two along the left.
sources.VDD = [["TopMetal1",  318.54,   21.80], ["TopMetal1",  942.24,   21.80], ["TopMetal1", 1603.74,   21.80],
               ["TopMetal1",   14.04,  450.00], ["TopMetal1",   14.04, 1350.00]]
sources.VSS = [["TopMetal1",  299.64,   34.80], ["TopMetal1",  961.14,   34.80], ["TopMetal1", 1641.54,   34.80],
               ["TopMetal1",   27.04,  450.00], ["TopMetal1",   27.04, 1350.00]]

# -----------------------------------------------------------------------------
# Frozen
# -----------------------------------------------------------------------------
# A metal-only change on the derivative's layout with decap cells: the same cells
# in the same places, fill included, the same pins, order, outline and clock
# tree. Only the signal layers change; TopMetal1 and its vias carry only the
# grid.
[frozen]
start  = "build/flow_6lane/results/ihp-sg13g2/listowel_tre_6lane/decap/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "the metal revision rewires spare cells only"
