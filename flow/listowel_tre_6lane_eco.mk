# =============================================================================
# listowel_tre_6lane_eco.mk    Build settings of the derivative's metal revision
# =============================================================================

# The metal revision is the derivative's layout with spares after the ECO.
# Its checks and views read the ECO's results and the patched sources, and
# its cell keeps the derivative's name.
include flow/listowel_tre_6lane.mk

SUFFIX         = _6lane_eco
DESIGN_FILE    = build/eco_6lane/source/design_6lane.json
GRADES         = listowel_tre_6lane_eco
LAYOUT_RESULTS = $(ECO_RESULTS)
DECAP_BASE     = $(ECO_START)

# The revision is not synthesized or placed under this name, so its RTL
# list stays empty here; make eco-synth reads the patched copy.
RTL_FILES =

# The patched four-state bench accepts the revision's IDCODE version, and
# the ECO's layers are compared with the layout it started from.
FOUR_STATE_SCRIPT = $(ECO_SOURCE)/scripts/four_state.sh
SPARE_PATCH       = $(ECO_RESULTS)/patch.txt
BLOCK_CHECKS      = check-masks
