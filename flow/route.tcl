# =============================================================================
# route.tcl    Global routing capacity by layer
# =============================================================================

# Metal2 and Metal3 keep half their tracks for pin access and the detailed
# router, Metal4 and Metal5 a tenth. Vertical tracks run short under every
# TopMetal1 strap, whose via stacks from the rails close most of them.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# Clock trunk
# The nets of the clock trees above their two inverter levels, and the
# trunk from the port, run on Metal4 and Metal5, whose resistance is a
# quarter of Metal2's, so that no net up to 1.3 mm needs a repeater.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clock_[a-z0-9]+_(trunk|[0-9]+)(_[0-9]+)?_net$} [$net getName] -> level] &&
        ($level eq "trunk" || $level >= 3)} {
        lappend trunk_nets [$net getName]
    }
}
if {[llength $trunk_nets] == 0} {
    error "route.tcl: no clock trunk nets found"
}
set_net_routing -layers Metal4-Metal5 [get_nets $trunk_nets]
puts "route.tcl: [llength $trunk_nets] clock trunk nets on Metal4 and Metal5"
