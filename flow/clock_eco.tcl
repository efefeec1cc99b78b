# =============================================================================
# clock_eco.tcl    Latest clk_core sinks of the routed layout
# =============================================================================

# The tree script balances the tree on the timer's estimate before
# placement and routing settle, and the routed tree can leave a few leaves
# beyond the latest-sink aim of 1.8 ns at the slow corner (specification
# section 6.1). This stage times the routed tree at the slow corner on the
# sign-off's own extraction of the routed layout (CLOCK_ECO_SPEF), since the
# flow's single extraction reads the leaves about 0.17 ns early. It widens
# the leaf inverter, and the second-level inverter above it, of every leaf
# whose latest register arrives after CLOCK_ECO_LIMIT. Only those cells may
# move, and only their nets are routed again.

proc read_settings {path} {
    set settings {}
    set config [open $path]
    foreach line [split [read $config] \n] {
        if {[regexp {^\s*include\s+.*?([\w.]+\.mk)\s*$} $line -> name]} {
            set settings [dict merge $settings [read_settings [file join [file dirname $path] $name]]]
        } elseif {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
    return $settings
}
set settings   [read_settings $::env(FLOW_CONFIG)]
set fill_cells [dict get $settings FILL_CELLS]
set limit      $::env(CLOCK_ECO_LIMIT)

foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(CLOCK_ECO_START_DB)

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set patch [open $::env(CLOCK_ECO_REPORT) w]
proc record {args} {
    puts $::patch [join $args "  "]
}

# -----------------------------------------------------------------------------
# Timing of the routed tree
# -----------------------------------------------------------------------------
read_spef $::env(CLOCK_ECO_SPEF)
set ::env(SIGNOFF_MODE) func
set ::CLK_CORE_PERIOD $::env(CLOCK_ECO_PERIOD)
read_sdc $::env(CLOCK_ECO_SDC)
set_propagated_clock [all_clocks]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# Each leaf inverter with the latest arrival among the register clock pins
# that it drives. Leaves stand two inverters below their group's clock, so
# the rising edge at their sinks is the clock's own.
set wider {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8}
set late {}
set latest_leaf {}
set latest_arrival 0.0
foreach inst [$block getInsts] {
    if {![regexp {^clock_[a-z0-9]+_1_[0-9]+$} [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    set latest 0.0
    set sinks 0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set sink [$iterm getInst]
        set pin  [get_pins -quiet "[string map {\\ \\\\} [$sink getName]]/[[$iterm getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "clock_eco.tcl: no arrival at [$sink getName]/[[$iterm getMTerm] getName]"
        }
        set latest [expr {max($latest, $arrival)}]
        incr sinks
    }
    if {$sinks == 0} {
        error "clock_eco.tcl: leaf [$inst getName] drives no sink"
    }
    if {$latest > $limit} {
        lappend late [list $inst $latest]
    }
    if {$latest > $latest_arrival} {
        set latest_arrival $latest
        set latest_leaf    [$inst getName]
    }
}
unset_propagated_clock [all_clocks]
record limit $limit
record latest $latest_leaf [format "%.3f ns" $latest_arrival]
record late [llength $late]

set changed {}
foreach entry [lsort -real -decreasing -index 1 $late] {
    lassign $entry leaf latest
    set above [[driver_of [[$leaf findITerm A] getNet]] getInst]
    foreach inst [list $leaf $above] {
        set master [[$inst getMaster] getName]
        if {$inst in $changed || ![dict exists $wider $master]} {
            continue
        }
        if {[dict get $wider $master] eq $master} {
            continue
        }
        # The tree's cells are held against repair; the hold is set again
        # once they are placed.
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster [dict get $wider $master]]
        lappend changed $inst
        record widened [$inst getName] $master [dict get $wider $master] [format "leaf %s latest %.3f ns" [$leaf getName] $latest]
    }
}

# -----------------------------------------------------------------------------
# Placement and routing of the widened cells
# -----------------------------------------------------------------------------
proc wire_prints {} {
    set prints {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            set print {}
            for {set index 0} {$index < [$wire length]} {incr index} {
                lappend print [$wire getOpcode $index] [$wire getData $index]
            }
            dict set prints [$net getName] $print
        }
    }
    return $prints
}
set wires_before [wire_prints]

remove_fillers
set_routing_layers -signal Metal2-Metal5
source $::env(FLOW_DIR)/route.tcl
global_route -start_incremental

set held {}
foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
        lappend held $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst $changed {
    $inst setDoNotTouch 1
    set box [$inst getBBox]
    record placed [$inst getName] [format "%.2f %.2f" [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}]]
}
check_placement -verbose

set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
    record rerouted $name
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/clock_eco_congestion.rpt

set route_arguments [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
                         -output_drc $::env(REPORTS_DIR)/clock_eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/clock_eco_antennas.log

set moved 0
dict for {name print} [wire_prints] {
    if {![dict exists $touched $name] && (![dict exists $wires_before $name] || [dict get $wires_before $name] ne $print)} {
        record moved $name
        incr moved
    }
}

filler_placement $fill_cells
global_connect
check_placement

write_db $::env(RESULTS_DIR)/clock_eco.odb
close $patch
puts [format "clock_eco.tcl: %d leaves after %.2f ns, %d cells widened, %d nets routed again, %d other nets moved" \
          [llength $late] $limit [llength $changed] [dict size $touched] $moved]
