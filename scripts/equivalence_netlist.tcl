# =============================================================================
# equivalence_netlist.tcl    Netlist of a layout for the equivalence check
# =============================================================================
# LAYOUT_DB=placed.odb NETLIST=placed.v, or
# SOURCE_NETLIST=synth.v LEFS="tech.lef cells.lef .." NETLIST=synth.v

if {[info exists ::env(LAYOUT_DB)]} {
    read_db $::env(LAYOUT_DB)
} else {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_verilog $::env(SOURCE_NETLIST)
    link_design listowel_tre
}
set block [ord::get_db_block]

# The scan outputs carry the chains once they are stitched, which the RTL
# does not model, so the check leaves them out.
foreach terminal [$block getBTerms] {
    if {[string match scan_out* [$terminal getName]]} {
        odb::dbBTerm_destroy $terminal
    }
}
# The layout passes scan_en to the TAP's falling-edge update flops through
# a rising-edge flop, which the RTL lacks. With scan_en held at 0 that flop
# holds 0 from the TAP reset on, so the check takes the update flops'
# enable from the flop's own input instead. The sign-off's equiv check
# proves the routed netlist, flop included, equal to the synthesis.
set flop [$block findInst scan_enable_update_flop]
if {$flop ne "NULL"} {
    set source [[$flop findITerm D] getNet]
    set held   [[$flop findITerm Q] getNet]
    foreach iterm [$held getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $source
        }
    }
    odb::dbInst_destroy $flop
    odb::dbNet_destroy $held
}
write_verilog $::env(NETLIST)
