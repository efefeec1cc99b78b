# =============================================================================
# macro_clocks.tcl    SRAM clock pins off the tree builder's view
# =============================================================================

# The tree builder gives macros a short branch of their own, about 2 ns
# ahead of the registers. Their clock pins are taken off here and joined to
# the register tree's leaves in clock.tcl, so that they are timed as
# ordinary sinks. The hooks share the list, so it is global.
set ::macro_clocks {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend ::macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "macro_clocks.tcl: [llength $::macro_clocks] macro clock pins taken off the tree"
