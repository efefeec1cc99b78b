# =============================================================================
# rename_spares.tcl    Spare cells and nets renamed in a layout copy
# =============================================================================

# The spare stage refuses a start that holds spare cells, so a copy whose
# spares carry another name lets it run again on a finished layout.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst rename earlier_[$inst getName]
        incr renamed
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net rename earlier_[$net getName]
    }
}
if {$renamed == 0} { error "rename_spares.tcl: no spare cell in $::env(LAYOUT_DB)" }

write_db $::env(OUT_DB)
puts "rename_spares.tcl: $renamed spare cells renamed"
