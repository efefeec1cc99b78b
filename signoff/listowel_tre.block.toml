# =============================================================================
# listowel_tre.block.toml    Layout of the eight-lane block, both grades
# =============================================================================

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------
[vars]
results = "build/flow/results/ihp-sg13g2/listowel_tre/spares"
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
# The spares go onto free sites of release 1.3's routed layout, rebuilt from
# its commit. No other cell moves or changes, and its pins, their order and
# outline, which the chip keeps from release 1.1 on, stay. TopMetal1 and its
# vias carry only the grid. The spare groups (spare_NN_*) are new cells,
# with new nets to their own tie cells, and each group's flip-flop is a new
# cell with a clock pin, tied low.
[frozen]
start  = "build/releases/1.3/build/flow/results/ihp-sg13g2/listowel_tre/base/6_final.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree", "netlist"]
layers = ["TopMetal1", "TopVia1"]
except = ["spare_*"]
reason = "spare groups added on free sites: gates, tie cells and one flip-flop each, held in reset with its clock tied low"
