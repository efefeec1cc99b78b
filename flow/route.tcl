# =============================================================================
# route.tcl    Global routing capacity by layer
# =============================================================================

# Metal2 and Metal3 keep half their tracks for pin access and the detailed
# router, Metal4 and Metal5 a tenth. Vertical tracks run short under every
# TopMetal1 strap, whose via stacks from the rails close most of them.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.1
