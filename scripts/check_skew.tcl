# =============================================================================
# check_skew.tcl    Skew over every clk_core sink, macros included
# =============================================================================

set corner $::env(SKEW_CORNER)
set limit  0.6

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

set tree_nets {}
set sinks     {}
set visited   [dict create]
set pending   [list [list [[$block findBTerm clk_core] getNet] 0]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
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
            lappend sinks [list [$inst getName]/$pin $inverted [$master isBlock]]
            continue
        }
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
            lappend pending [list $next [expr {$inverted ^ [string match sg13g2_inv_* [$master getName]]}]]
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
    lassign $sink name inverted macro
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
    lappend latencies [list [expr {$arrival - $inverted * $half}] $name $macro]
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
if {$skew > $limit} {
    exit 1
}
