# =============================================================================
# listowel_tre_6lane.mk    Build settings of the six-lane derivative
# =============================================================================

TOP         = listowel_tre_6lane
SUFFIX      = _6lane
DESIGN_FILE = design_6lane.json
FLOW_CONFIG = flow/config_6lane.mk
BLOCK_HOOKS = flow/config.mk flow/config_6lane.mk flow/pin_places_6lane.tcl

# Signed off at 120 MHz only
GRADES = listowel_tre_6lane
export CLK_CORE_PERIOD = 8.33

# The floorplan is held to its own plan alone.
FLOORPLAN_REFERENCE =

# Spare cell groups as in the eight-lane block. The derivative has room for
# a closer pitch, which brings every cell outside the channel within 150 um
# of a group (specification section 14).
SPARE_CELLS      = sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 \
                   sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_dfrbpq_1
SPARE_TIE        = sg13g2_tielo
SPARE_TIE_FANOUT = 8
SPARE_PITCH      = 260 220
SPARE_OFFSET     = 130 165
SPARE_REACH      = 150
SPARE_BESIDE     = u_config.port_registers* u_tap.* u_work.u_iteration.*
