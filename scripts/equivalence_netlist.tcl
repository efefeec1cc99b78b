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
write_verilog $::env(NETLIST)
