# =============================================================================
# report_clock_sinks.tcl    clk_core sinks by region of the floorplan
# =============================================================================
# LAYOUT_DB=3_place.odb

read_db $::env(LAYOUT_DB)
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------
# By instance name, first match wins
set regions {
    {lane array}        {^u_work\.g_lane}
    {symbol buffers}    {^u_buffer_manager\.symbol_buffer}
    {clip list}         {^u_buffer_manager\.clip_list}
    {buffer manager}    {^u_buffer_manager}
    {ingress}           {^u_ingress}
    {egress}            {^u_egress}
    {update}            {^u_work\.u_update}
    {projection}        {^u_work\.u_projection}
    {iteration}         {^u_work\.(u_iteration|[a-z_]+\$)}
    {configuration}     {^u_config}
    {memory BIST}       {^u_mbist}
    {TAP}               {^(u_tap|scan_enable_update)}
    {other}             {.}
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------
# Through the clock gates and the TAP's clock mux, which are counted apart
proc sinks_of {net gate} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(s?lgcp|mux2)_} $master]} {
            lappend ::gates [list $inst [expr {$gate eq {} ? {clk_core} : $gate}]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    sinks_of [$output getNet] [$inst getName]
                }
            }
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    sinks_of [$output getNet] $gate
                }
            }
        } else {
            lappend ::sinks [list $inst [[$iterm getMTerm] getName] $gate]
        }
    }
}
set ::gates {}
set ::sinks {}
sinks_of [[$block findBTerm clk_core] getNet] {}

foreach entry $::sinks {
    lassign $entry inst pin gate
    set name [string map {\\ {}} [$inst getName]]
    foreach {region pattern} $regions {
        if {[regexp $pattern $name]} {
            break
        }
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set box [[$inst findITerm $pin] getBBox]
    }
    dict lappend points $region [list [expr {[$box xCenter] / $micron}] [expr {[$box yCenter] / $micron}] \
        [[$inst getMaster] isBlock] [expr {$gate ne {}}]]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
puts [format "%-16s %6s %6s %6s %18s %22s" region sinks macro gated "centre (um)" "box (um)"]
set total 0
foreach {region pattern} $regions {
    if {![dict exists $points $region]} {
        continue
    }
    set list [dict get $points $region]
    set xs [lmap point $list { lindex $point 0 }]
    set ys [lmap point $list { lindex $point 1 }]
    set macros [llength [lsearch -all -index 2 $list 1]]
    set gated  [llength [lsearch -all -index 3 $list 1]]
    set x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
    puts [format "%-16s %6d %6d %6d %8.0f, %-8.0f %5.0f-%-5.0f x %5.0f-%-5.0f" $region [llength $list] $macros $gated \
        $x $y [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    incr total [llength $list]
}
puts "total sinks $total"

puts [format "\n%-48s %-10s %6s %18s" gate "driven by" sinks "place (um)"]
foreach entry $::gates {
    lassign $entry inst source
    set count [llength [lsearch -all -exact -index 2 $::sinks [$inst getName]]]
    set box [$inst getBBox]
    puts [format "%-48s %-10s %6d %8.0f, %-8.0f" [string map {\\ {}} [$inst getName]] $source $count \
        [expr {[$box xCenter] / $micron}] [expr {[$box yCenter] / $micron}]]
}
