# =============================================================================
# report_path_classes.tcl    Endpoints near failing, grouped by path class
# =============================================================================
# LAYOUT_DB=odb SPEF=file CORNER=slow_1p08V_125C MODE=func CLK_CORE_PERIOD=7.14
# SLACK_MAX=0.3 HOLD_SLACK_MAX=0.1 REPORT=file

set corner $::env(CORNER)
set mode   $::env(MODE)
set slack_max      [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.3}]
set hold_slack_max [expr {[info exists ::env(HOLD_SLACK_MAX)] ? $::env(HOLD_SLACK_MAX) : 0.1}]

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------
# Corner             cells                              macros
set libraries {
    slow_1p08V_125C    {sg13g2_stdcell_slow_1p08V_125C    slow_1p08V_125C}
    typ_1p20V_25C      {sg13g2_stdcell_typ_1p20V_25C      typ_1p20V_25C}
    fast_1p32V_m40C    {sg13g2_stdcell_fast_1p32V_m40C    fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} {
    puts "FAIL classes: unknown corner $corner"
    exit 1
}
lassign [dict get $libraries $corner] cell_corner macro_corner

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_corner.lib
foreach macro {512x32 256x32 64x64} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$macro_corner.lib
}
read_db $::env(LAYOUT_DB)

if {![file exists $::env(SPEF)]} {
    puts "FAIL classes: no parasitics $::env(SPEF)"
    exit 1
}

read_spef $::env(SPEF)

# -----------------------------------------------------------------------------
# Constraints of the mode and speed grade
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE     $mode
set ::CLK_CORE_PERIOD  $::env(CLK_CORE_PERIOD)
read_sdc [file normalize constraints/listowel_tre.sdc]

# -----------------------------------------------------------------------------
# Path classes
# -----------------------------------------------------------------------------
# The first class whose start and end patterns both match takes the path.
# Names are the flat netlist's, with dots between the RTL's levels.
# Class                start                                   end
set classes {
    symbol_read        {symbol_buffer\[\d\]\.sram\.sram/}     {.}
    table_read         {u_table\.sram/}                        {.}
    clip_list_read     {clip_list\.sram/}                      {.}
    macro_input        {.}                                     {\.sram/A_}
    scan_enable        {^scan_en$}                             {.}
    test_ports         {^(jtag_|scan_in|test_mode)}            {.}
    test_outputs       {.}                                     {^(jtag_tdo|scan_out)}
    ingress_port       {^(in_|out_ready)}                      {.}
    egress_port        {.}                                     {^(out_|in_ready)}
    tap                {u_tap\.}                               {.}
    tap_end            {.}                                     {u_tap\.}
    bist_compare       {.}                                     {bist_fail|u_mbist\.}
    bist               {u_mbist\.|bist_}                       {.}
    read_data          {sram\.read_data}                       {.}
    lane               {u_lane\.}                              {u_lane\.}
    lane_out           {u_lane\.}                              {.}
    lane_in            {.}                                     {u_lane\.}
    projection         {.}                                     {u_projection\.}
    update             {.}                                     {u_update\.}
    iteration          {.}                                     {u_iteration\.}
    buffer_manager     {.}                                     {u_buffer_manager\.}
    ingress            {.}                                     {u_ingress\.}
    egress             {.}                                     {u_egress\.}
    config             {.}                                     {u_config\.}
    other              {.}                                     {.}
}

proc path_class {start end} {
    foreach {class start_pattern end_pattern} $::classes {
        if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} {
            return $class
        }
    }
}

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------
# The worst path to each endpoint within the margin, at setup and at hold.
set report [open $::env(REPORT) w]
foreach {check side window} [list setup max $slack_max hold min $hold_slack_max] {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $window -sort_by_slack]
    set found [dict create]
    foreach end $ends {
        set start_name [get_full_name [get_property $end startpoint]]
        set end_name   [get_full_name [get_property $end endpoint]]
        set slack      [get_property $end slack]
        set class      [path_class $start_name $end_name]
        dict lappend found $class [list $slack $start_name $end_name]
    }

    foreach class [dict keys $found] {
        set paths   [dict get $found $class]
        set failing [llength [lsearch -all -inline -regexp [lmap path $paths {lindex $path 0}] {^-}]]
        puts [format "CLASS %-5s %-6s %-8s %-16s %5d endpoints, %5d failing, worst %+.3f ns" \
                  $check $mode $corner $class [llength $paths] $failing [lindex $paths 0 0]]
        puts $report [format "%s %s %s %s %d %d %.3f" $check $mode $corner $class [llength $paths] $failing [lindex $paths 0 0]]
        foreach path [lrange $paths 0 2] {
            lassign $path slack start_name end_name
            puts $report [format "    %+.3f  %s -> %s" $slack $start_name $end_name]
        }
    }
    if {![dict size $found]} {
        puts [format "CLASS %-5s %-6s %-8s none within %+.3f ns" $check $mode $corner $window]
    }
}

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
# The full worst path of each class at setup
set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 \
              -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
set shown [dict create]
foreach end $ends {
    set start_name [get_full_name [get_property $end startpoint]]
    set end_name   [get_full_name [get_property $end endpoint]]
    set class      [path_class $start_name $end_name]
    if {[dict exists $shown $class]} {
        continue
    }
    dict set shown $class 1
    puts $report "\n==== $class"
    with_output_to_variable text {
        report_checks -path_delay max -through [get_property $end endpoint] -format full_clock_expanded \
            -fields {fanout cap slew} -digits 3
    }
    puts $report $text
}
close $report
