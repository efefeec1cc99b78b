# =============================================================================
# listowel_tre_6lane.toml    Sign-off of the six-lane derivative at 120 MHz
# =============================================================================

include = ["signoff/listowel_tre_6lane.limits.toml", "signoff/listowel_tre.shared.toml"]
design  = "design_6lane.json"

[vars]
clk_core_period = "8.33"
results         = "build/flow_6lane/results/ihp-sg13g2/listowel_tre_6lane/decap"
synth           = "build/synth_6lane"

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------
[files]
synth = "$synth/listowel_tre_6lane.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The window is the virus's back-to-back iterations.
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
# Outline
# -----------------------------------------------------------------------------
# Fixed by the first placement at 52% utilization of the L-shaped core: a
# die of 1,937 x 1,800 um with the eight-lane block's notch of 852 x 810 um
# at the upper right (run r29). The figure counts the bounding box of the
# die.
[[goal]]
figure = "die_area_um2"
max    = 3486600

# -----------------------------------------------------------------------------
# Frozen
# -----------------------------------------------------------------------------
# Decap cells go onto the free sites of release 1.5's layout with spares,
# which the spare stage builds beside it. Every cell, the clock tree, the
# pins, their order and the outline stay, and so does every wire and via
# from Metal1 to TopMetal1. Decap and fill cells are of the fill class,
# which the comparison does not count.
[frozen]
start  = "build/flow_6lane/results/ihp-sg13g2/listowel_tre_6lane/spares/6_final.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree", "netlist"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1"]
reason = "decap cells on free sites of the routed layout, with no wire, via or logic cell moved"
