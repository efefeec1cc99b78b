# =============================================================================
# check_constraints.tcl    Constraints and placed timing of one mode
# =============================================================================
# LAYOUT_DB=placed.odb LIBERTY="slow libs" SIGNOFF_MODE=func REPORT=file [SDC=file]

foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
set label  [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set failed 0

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Any name that matches nothing, and any endpoint or port left untimed, fails.
set constraints constraints/listowel_tre.sdc
if {[info exists ::env(SDC)]} {
    set constraints $::env(SDC)
}
with_output_to_variable messages {
    read_sdc $constraints
}
puts -nonewline $messages
set unmatched [regexp -all -line {not found|does nothing} $messages]
if {$unmatched} {
    puts "FAIL $label: $unmatched names in the constraints match nothing"
    incr failed
}

with_output_to_variable findings {
    check_setup -verbose
}
if {[string trim $findings] ne ""} {
    puts -nonewline $findings
    puts "FAIL $label: check_setup is not clean"
    incr failed
}

# -----------------------------------------------------------------------------
# Placed timing
# -----------------------------------------------------------------------------
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
puts [format "TIMING %-8s setup WNS %7.3f TNS %9.2f  hold WNS %7.3f TNS %9.2f ns" \
    $label $setup_wns $setup_tns $hold_wns $hold_tns]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $::env(REPORT)
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $::env(REPORT)

if {$failed} {
    exit 1
}
