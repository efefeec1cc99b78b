# =============================================================================
# listowel_tre.mk    Build settings of the eight-lane block
# =============================================================================

TOP         = listowel_tre
SUFFIX      =
DESIGN_FILE = design.json
FLOW_CONFIG = flow/config.mk
BLOCK_HOOKS = flow/config.mk flow/pin_places.tcl

# One layout serves both speed grades, so synthesis and the layout flow
# read the constraints at the 140 MHz grade's clk_core period.
GRADES = listowel_tre listowel_tre_140
export CLK_CORE_PERIOD = 7.14

# The chip keeps the abstract of releases 1.1 to 1.3, so the macros' places
# are held to release 1.3's layout, which kept release 1.2's.
FLOORPLAN_REFERENCE = $(RELEASE_1_3_DEF)

# Spare cell groups go onto free sites of the routed layout, each with its
# own tie cells, at most the kit's fanout limit of 8 on a tie. Lines of
# groups stand at the pitch, every other line moved by half a pitch, and
# more groups fill in wherever a cell outside the channel is farther than
# the reach from a group. 54 groups of this mix (137.9 um2) fit below 54%
# utilization, which sets the reach of 160 um (specification section 14).
SPARE_CELLS      = sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 \
                   sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_dfrbpq_1
SPARE_TIE        = sg13g2_tielo
SPARE_TIE_FANOUT = 8
SPARE_PITCH      = 300 220
SPARE_OFFSET     = 150 110
SPARE_REACH      = 160
SPARE_BESIDE     = u_config.port_registers* u_tap.* u_work.u_iteration.*

# Leaves of the routed clk_core tree whose latest register arrives after
# 1.78 ns at the slow corner are widened on the routed database, so that the
# latest sink keeps 20 ps from the aim of 1.8 ns (specification section 6.1).
CLOCK_ECO_LIMIT = 1.78
