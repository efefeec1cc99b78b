# =============================================================================
# report_stage.tcl    Timing, size and routing figures of a stage
# =============================================================================
# STAGE=4_cts RESULTS=dir LOGS=dir REPORTS=dir SPEF=file SLOW_LIBERTY="libs" FAST_LIBERTY="libs"

set stage   $::env(STAGE)
set results $::env(RESULTS)
set reports $::env(REPORTS)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIBERTY) {
        read_liberty -corner $corner $library
    }
}
read_db  $results/$stage.odb
read_sdc $results/$stage.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Ideal clocks before the tree, wires estimated until detailed routing
switch -glob $stage {
    3_* {
        estimate_parasitics -placement
    }
    4_* {
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
    }
    5_1_* {
        set_propagated_clock [all_clocks]
        estimate_parasitics -global_routing
    }
    default {
        set_propagated_clock [all_clocks]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
        write_spef $::env(SPEF)
        read_spef  $::env(SPEF)
    }
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
set timing {}
foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
        lappend timing [format "%s %s %+.3f / %.2f" $check $corner \
            [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    }
}

# Spread of the clk_core arrivals over flops and macros, without derates, at
# the slow corner. Clock gates are left out, since they sit above the leaves.
set skew -
if {![string match 3_* $stage]} {
    set_timing_derate -early 1.0 -cell_delay -net_delay
    set_timing_derate -late  1.0 -cell_delay -net_delay
    with_output_to_variable latency {
        report_clock_latency -clock clk_core -corner slow
    }
    regexp {([0-9.]+) skew} $latency -> skew
}

# -----------------------------------------------------------------------------
# Size
# -----------------------------------------------------------------------------
# Standard cells without fill and antenna diodes
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cells  0
set area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Overflow is summed over the final congestion report of global routing, and
# violations are counted in the detailed router's last report.
proc count_in_report {file pattern} {
    if {![file exists $file]} {
        return -
    }
    set channel [open $file]
    set text    [read $channel]
    close $channel
    set total 0
    foreach {match value} [regexp -all -inline $pattern $text] {
        incr total [expr {$value eq "" ? 1 : $value}]
    }
    return $total
}

set overflow -
set violations -
if {[string match 5_1_* $stage]} {
    set overflow [count_in_report $reports/congestion_final.rpt {congestion:(\d+)}]
}
if {$stage in {5_route 6_final}} {
    set violations [count_in_report $reports/5_route_drc.rpt {violation type:()}]
}

# -----------------------------------------------------------------------------
# Runtime
# -----------------------------------------------------------------------------
# Wall time of the flow's steps that make up the stage
set prefix [dict get {3_place 3_ 4_cts 4_ 5_1_grt 5_1_ 5_route 5_[23]_ 6_final 6_} $stage]
set seconds 0.0
foreach log [glob -nocomplain $::env(LOGS)/$prefix*.log] {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
        if {[regexp {^Elapsed time: (?:(\d+):)?(\d+):([0-9.]+)} $line -> hours minutes wall]} {
            set hours [expr {$hours eq "" ? 0 : $hours}]
            set seconds [expr {$seconds + 3600 * $hours + 60 * $minutes + $wall}]
        }
    }
    close $channel
}

puts [format "STAGE %-8s %s | skew %s | cells %6d area %8.0f | overflow %s violations %s | %4.0f s" \
    $stage [join $timing " | "] $skew $cells $area $overflow $violations $seconds]
