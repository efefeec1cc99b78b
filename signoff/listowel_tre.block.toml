# =============================================================================
# listowel_tre.block.toml    Layout of the eight-lane block, both grades
# =============================================================================

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------
[vars]
results = "build/flow/results/ihp-sg13g2/listowel_tre/decap"
synth   = "build/synth"

[files]
synth = "$synth/listowel_tre.v"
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
sources.VDD = [["TopMetal1",  337.44,   21.80], ["TopMetal1", 1074.54,   21.80], ["TopMetal1", 1754.94,   21.80],
               ["TopMetal1",   14.04,  450.00], ["TopMetal1",   14.04, 1350.00]]
sources.VSS = [["TopMetal1",  356.34,   34.80], ["TopMetal1", 1055.64,   34.80], ["TopMetal1", 1792.74,   34.80],
               ["TopMetal1",   27.04,  450.00], ["TopMetal1",   27.04, 1350.00]]

# -----------------------------------------------------------------------------
# Frozen
# -----------------------------------------------------------------------------
# Decap cells go onto the free sites of release 1.5's layout with spares,
# which the spare stage builds beside it. Every cell, the clock tree, the
# pins, their order and the outline stay, and so does every wire and via
# from Metal1 to TopMetal1. Decap and fill cells are of the fill class,
# which the comparison does not count.
[frozen]
start  = "build/flow/results/ihp-sg13g2/listowel_tre/spares/6_final.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree", "netlist"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1"]
reason = "decap cells on free sites of the routed layout, with no wire, via or logic cell moved"
