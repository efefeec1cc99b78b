# =============================================================================
# check_skew.tcl    clk_core tree: skew, insertion delay, cells and power
# =============================================================================

set corner $::env(SKEW_CORNER)
set limit  0.6

# Release 1.2 targets at 120 MHz: latest sink at the slow corner, and the
# power of the tree's buffers, inverters and clock gates on the power virus.
# The 140 MHz grade reports both and judges only the skew.
set latency_limit 1.8
set power_limit   6.5
set tree_targets  [expr {![info exists ::env(TREE_TARGETS)] || $::env(TREE_TARGETS)}]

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
    puts "FAIL skew: unknown corner $corner"
    exit 1
}
lassign [dict get $libraries $corner] cell_corner macro_corner

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_corner.lib
foreach macro {512x32 256x32 64x64} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$macro_corner.lib
}
read_db $::env(LAYOUT_DB)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Sign-off's own extraction of the corner if it has run, else the flow's
# single extraction at every corner.
set spef $::env(SIGNOFF_OUT)/parasitics/$corner.spef
if {![file exists $spef]} {
    set spef $::env(FLOW_SPEF)
}
if {![file exists $spef]} {
    puts "FAIL skew $corner: no parasitics, neither $::env(SIGNOFF_OUT)/parasitics/$corner.spef nor $::env(FLOW_SPEF)"
    exit 1
}
read_spef $spef

# -----------------------------------------------------------------------------
# Clock sinks
# -----------------------------------------------------------------------------
# The tree is traced from the port through buffers, inverters, clock gates and
# the TAP's clock mux. Every other input that it reaches is a sink.
set block [ord::get_db_block]
set pass_through {
    {^sg13g2_(buf|dlygate4sd\d)_\d+$}   A      X
    {^sg13g2_inv_\d+$}                  A      Y
    {^sg13g2_s?lgcp_\d+$}               CLK    GCLK
    {^sg13g2_mux2_\d+$}                 A[01]  X
}

set tree_nets  {}
set tree_cells {}
set sinks      {}
set visited    [dict create]
set pending    [list [list [[$block findBTerm clk_core] getNet] 0 0]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted depth
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    lappend tree_nets [$net getName]

    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        set output {}
        foreach {pattern input through} $pass_through {
            if {[regexp $pattern [$master getName]] && [regexp "^$input\$" $pin]} {
                set output $through
            }
        }
        if {$output eq {}} {
            lappend sinks [list [$inst getName]/$pin $inverted [$master isBlock] $depth]
            continue
        }
        lappend tree_cells [list [$inst getName] [$master getName] [expr {$depth + 1}]]
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
            lappend pending [list $next [expr {$inverted ^ [string match sg13g2_inv_* [$master getName]]}] [expr {$depth + 1}]]
        }
    }
}

# -----------------------------------------------------------------------------
# Annotation of the tree
# -----------------------------------------------------------------------------
# A net that the file lacks would be timed without wire, so every tree net
# must have its own section.
set named {}
set found [dict create]
foreach line [split [exec grep -E {^\*(D_NET |[0-9]+ )} $spef] \n] {
    if {[regexp {^\*D_NET (\S+)} $line -> name]} {
        if {[dict exists $named $name]} {
            set name [dict get $named $name]
        }
        dict set found [string map {\\ {}} $name] 1
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
        dict set named $key $name
    }
}
set missing {}
foreach name $tree_nets {
    if {![dict exists $found [string map {\\ {}} $name]]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    puts "FAIL skew $corner: [llength $missing] of [llength $tree_nets] clock nets not in $spef, such as [lindex $missing 0]"
    exit 1
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
# Functional mode, clocks propagated. A sink behind an odd number of
# inverters fires on the port's falling edge, which is half a period later.
set ::env(SIGNOFF_MODE) func
read_sdc constraints/listowel_tre.sdc
set_propagated_clock [all_clocks]
set clock [get_clocks clk_core]
set half  [expr {[get_property $clock period] / 2.0}]

set latencies {}
set other     {}
set unclocked 0
foreach sink $sinks {
    lassign $sink name inverted macro depth
    set pin [get_pins $name]
    if {"clk_core" ni [lmap each [get_property $pin clocks] { get_name $each }]} {
        incr unclocked
        continue
    }
    if {!$macro && ![get_property $pin is_register_clock]} {
        lappend other $name
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        puts "FAIL skew $corner: no arrival at $name"
        exit 1
    }
    lappend latencies [list [expr {$arrival - $inverted * $half}] $name $macro $depth]
}
if {[llength $other]} {
    puts "FAIL skew $corner: clk_core reaches [llength $other] pins that are neither clock pins nor tree cells, such as [lindex $other 0]"
    exit 1
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set latencies [lsort -real -index 0 $latencies]
set macros    [lsearch -all -inline -index 2 $latencies 1]
if {[llength $macros] == 0} {
    puts "FAIL skew $corner: no macro clock pin among [llength $latencies] sinks"
    exit 1
}
lassign [lindex $latencies 0]   earliest earliest_pin
lassign [lindex $latencies end] latest   latest_pin
set skew [expr {$latest - $earliest}]

if {[info exists ::env(SKEW_REPORT)]} {
    set report [open $::env(SKEW_REPORT) w]
    puts $report [format "%-10s %-5s %s" latency macro pin]
    foreach entry $latencies {
        lassign $entry latency name macro
        puts $report [format "%-10.4f %-5d %s" $latency $macro $name]
    }
    close $report
}

puts [format "%-4s skew %-16s %.3f ns over %d sinks (%d macro clock pins), limit %.1f ns" \
    [expr {$skew <= $limit ? "PASS" : "FAIL"}] $corner $skew [llength $latencies] [llength $macros] $limit]
puts [format "     earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "     latest   %.3f ns at %s" $latest $latest_pin]
puts [format "     macros   %.3f to %.3f ns" [lindex $macros 0 0] [lindex $macros end 0]]
puts "     $unclocked sinks not on clk_core in this mode, [llength $tree_nets] tree nets, parasitics $spef"
set failed [expr {$skew > $limit}]

# -----------------------------------------------------------------------------
# Insertion delay and levels
# -----------------------------------------------------------------------------
# Levels count the cells from the port to a sink, the TAP's clock mux
# included. A leaf driver is a tree cell that drives a sink.
set depths [lsort -integer [lmap entry $latencies { lindex $entry 3 }]]
set late_ok [expr {!$tree_targets || $corner ne "slow_1p08V_125C" || $latest <= $latency_limit}]
puts [format "%-4s latency %-13s latest sink %.3f ns, earliest %.3f ns, limit %s" \
    [expr {$late_ok ? "PASS" : "FAIL"}] $corner $latest $earliest \
    [expr {$tree_targets ? "$latency_limit ns at the slow corner" : "none at this grade"}]]
puts [format "     levels   %d to %d" [lindex $depths 0] [lindex $depths end]]
if {!$late_ok} {
    set failed 1
}

set leaf_drivers [dict create]
foreach sink $sinks {
    set inst [lindex [split [lindex $sink 0] /] 0]
    set net  [[[$block findInst $inst] findITerm [lindex [split [lindex $sink 0] /] end]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set leaf_drivers [[$iterm getInst] getName] 1
        }
    }
}
set counts [dict create]
foreach cell $tree_cells {
    lassign $cell name master
    regexp {^sg13g2_([a-z0-9]+)_} $master -> kind
    set place [expr {[dict exists $leaf_drivers $name] ? "leaf" : "above"}]
    dict incr counts "$place $kind"
}
puts [format "     cells    %d: %s" [llength $tree_cells] [join [lmap {key value} $counts { format "%s %d" $key $value }] ", "]]

# -----------------------------------------------------------------------------
# Tree power
# -----------------------------------------------------------------------------
# The sign-off run's power of each instance on the virus. The TAP's clock
# mux passes tck in mission mode and is not counted.
set table $::env(SIGNOFF_OUT)/power/instances.tsv
if {$corner eq "slow_1p08V_125C"} {
    if {![file exists $table]} {
        puts "FAIL tree power: no instance table $table"
        exit 1
    }
    set power [dict create]
    set input [open $table]
    gets $input header
    if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
        puts "FAIL tree power: unexpected header in $table: $header"
        exit 1
    }
    while {[gets $input line] >= 0} {
        set fields [split $line \t]
        dict set power [string map {\\ {}} [lindex $fields 0]] [list [lindex $fields end] [lindex $fields 2] [lindex $fields 3]]
    }
    close $input
    set totals   [dict create leaf 0.0 above 0.0 gates 0.0]
    set internal [dict create leaf 0.0 above 0.0 gates 0.0]
    set unread {}
    foreach cell $tree_cells {
        lassign $cell name master
        if {[string match sg13g2_mux2_* $master]} {
            continue
        }
        set key [string map {\\ {}} $name]
        if {![dict exists $power $key] || ![string is double -strict [lindex [dict get $power $key] 0]]} {
            lappend unread $name
            continue
        }
        set part [expr {[string match *lgcp* $master] ? "gates" : [dict exists $leaf_drivers $name] ? "leaf" : "above"}]
        lassign [dict get $power $key] total inside
        dict set totals $part [expr {[dict get $totals $part] + 1000.0 * $total}]
        dict set internal $part [expr {[dict get $internal $part] + 1000.0 * $inside}]
    }
    if {[llength $unread]} {
        puts "FAIL tree power: [llength $unread] tree cells not in $table, such as [lindex $unread 0]"
        exit 1
    }
    set tree_power [expr {[dict get $totals leaf] + [dict get $totals above] + [dict get $totals gates]}]
    set power_ok   [expr {!$tree_targets || $tree_power <= $power_limit}]
    puts [format "%-4s tree power %.2f mW: leaf drivers %.2f, above them %.2f, clock gates %.2f; limit %s" \
        [expr {$power_ok ? "PASS" : "FAIL"}] $tree_power \
        [dict get $totals leaf] [dict get $totals above] [dict get $totals gates] \
        [expr {$tree_targets ? "$power_limit mW" : "none at this grade"}]]
    puts [format "     internal %.2f mW in the leaf drivers, %.2f mW above them; the rest is the switching of their nets" \
        [dict get $internal leaf] [dict get $internal above]]
    if {!$power_ok} {
        set failed 1
    }
}
if {$failed} {
    exit 1
}
