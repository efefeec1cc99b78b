# =============================================================================
# route_repair.tcl    Antenna repair and congestion of the global routes
# =============================================================================

set block [ord::get_db_block]

# A margin of 30% leaves room for the detours of detailed routing.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Final congestion
# The router writes the markers of an earlier route into the report of a
# later one that has none, so they are cleared before the last report.
foreach category [$block getMarkerCategories] {
    if {[string match "Global route*" [$category getName]]} {
        odb::dbMarkerCategory_destroy $category
    }
}
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete $report
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report

# The router writes no report for a route without overflow.
if {![file exists $report]} {
    close [open $report w]
}
