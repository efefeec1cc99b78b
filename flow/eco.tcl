# =============================================================================
# eco.tcl    Functional ECO on the routed release database
# =============================================================================

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------
define_corners slow fast
foreach library $::env(SLOW_LIBERTY) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBERTY) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_START_DB)

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

source $::env(ECO_CONES)

set patch [open $::env(ECO_PATCH) w]
proc record {args} {
    puts $::patch [join $args "  "]
}

# Registers by their RTL name, which is the instance name up to the first $.
# The database escapes the brackets of bus bits, the netlists do not.
proc plain {name} {
    string map [list "\\\[" "\[" "\\\]" "\]"] $name
}

proc is_register {inst} {
    set master [$inst getMaster]
    set name   [$master getName]
    expr {[$master isBlock] || [string match sg13g2_*df* $name] ||
          [string match sg13g2_dlh* $name] || [string match sg13g2_dll* $name]}
}

foreach inst [$block getInsts] {
    if {![is_register $inst]} {
        continue
    }
    set name [plain [$inst getName]]
    set key  [lindex [split $name \$] 0]
    set flop_by_name($name) $inst
    if {[info exists register($key)]} {
        error "eco.tcl: two flops carry the register name $key"
    }
    set register($key) $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "eco.tcl: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        error "eco.tcl: [$inst getName]/$pin is not connected"
    }
    return $net
}

# An input port's net as the logic sees it, behind its port buffer
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco.tcl: no port $name"
    }
    set net [$bterm getNet]
    set readers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $readers] == 1} {
        set inst [[lindex $readers 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [pin_net $inst X]
        }
    }
    return $net
}

set touched_nets {}
proc touch {net} {
    lappend ::touched_nets [$net getName]
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL" && $old ne ""} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    return $old
}

set new_cells {}
proc new_cell {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco.tcl: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::new_cells $inst
    record added $name $master_name
    return $inst
}

set net_count 0
proc new_net {} {
    set net [odb::dbNet_create $::block eco_net_[incr ::net_count]]
    touch $net
    return $net
}

# -----------------------------------------------------------------------------
# Routing state
# -----------------------------------------------------------------------------
# Fill makes way for the new cells and is placed again at the end.
remove_fillers
set_routing_layers -signal Metal2-Metal5
source $::env(FLOW_DIR)/route.tcl
global_route -start_incremental

# -----------------------------------------------------------------------------
# Falling-edge registers
# -----------------------------------------------------------------------------
# Each leaf net of these registers gets one inverter beside them, and the
# registers move onto its output.
set inverter_count 0
set falling_leaves {}
foreach key $eco_falling {
    if {![info exists register($key)]} {
        error "eco.tcl: no flop for falling-edge register $key"
    }
    dict lappend falling_leaves [[pin_net $register($key) CLK] getName] $register($key)
}
dict for {leaf flops} $falling_leaves {
    set inverter [new_cell sg13g2_inv_2 eco_clock_inverter_[incr inverter_count]]
    connect $inverter A [$block findNet $leaf]
    set falling_net [odb::dbNet_create $block eco_falling_clock_$inverter_count]
    $falling_net setSigType CLOCK
    touch $falling_net
    connect $inverter Y $falling_net
    foreach flop $flops {
        connect $flop CLK $falling_net
        record clock [$flop getName] "$leaf -> [$falling_net getName]"
    }
}

# scan_en may change anywhere in the first 16 ns of the 20 ns shift cycle,
# so across the falling edge. A flop on the rising edge passes it on to the
# falling-edge flops, which then take a change on the falling edge after the
# next rising edge, whenever it arrives. The TAP's reset clears it, so that
# it holds 0 in mission mode from the reset on.
set enable_count 0
dict for {leaf flops} $falling_leaves {
    set scan_enable [pin_net [lindex $flops 0] SCE]
    set enable_flop [new_cell sg13g2_dfrbpq_1 eco_scan_enable_flop_[incr enable_count]]
    connect $enable_flop RESET_B [pin_net [lindex $flops 0] RESET_B]
    connect $enable_flop CLK [$block findNet $leaf]
    connect $enable_flop D $scan_enable
    set held_enable [new_net]
    connect $enable_flop Q $held_enable
    foreach flop $flops {
        connect $flop SCE $held_enable
        record scan_enable [$flop getName] "[$scan_enable getName] -> [$held_enable getName]"
    }
}

# -----------------------------------------------------------------------------
# New registers
# -----------------------------------------------------------------------------
# A register that the layout lacks becomes a scan flop on the clock, reset
# and scan-enable nets of a register beside it in the logic.
set new_registers {}
foreach {key name cell neighbours} $eco_registers {
    if {[info exists register($key)]} {
        continue
    }
    set reference {}
    foreach neighbour $neighbours {
        if {[info exists register($neighbour)]} {
            set reference $register($neighbour)
            break
        }
    }
    if {$reference eq {}} {
        error "eco.tcl: new register $key has no neighbour in the layout"
    }
    set scan_cell [string map {sg13g2_ sg13g2_s} $cell]
    set flop [new_cell $scan_cell [string map {\[ \\\[ \] \\\]} $name]]
    foreach pin {CLK RESET_B SCE} {
        connect $flop $pin [pin_net $reference $pin]
    }
    set register($key) $flop
    dict set new_registers $key [plain [$reference getName]]
    set flop_by_name([plain [$flop getName]]) $flop
}

# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------
proc reference_net {reference} {
    lassign [split $reference :] kind name pin
    switch $kind {
        net      { return $::cone_net($name) }
        port     { return [port_net $name] }
        register {
            if {![info exists ::register($name)]} {
                error "eco.tcl: cone leaf $name has no flop in the layout"
            }
            set iterm [$::register($name) findITerm $pin]
            if {[$iterm getNet] eq "NULL" || [$iterm getNet] eq ""} {
                connect $::register($name) $pin [new_net]
            }
            return [$iterm getNet]
        }
    }
    error "eco.tcl: unknown reference $reference"
}

set gate_count 0
set leaf_loads {}
foreach {net cell output inputs} $eco_gates {
    set gate [new_cell $cell eco_cell_[incr gate_count]]
    set cone_net($net) [new_net]
    connect $gate $output $cone_net($net)
    foreach {pin reference} $inputs {
        set input_net [reference_net $reference]
        connect $gate $pin $input_net
        if {![string match net:* $reference]} {
            dict lappend leaf_loads [$input_net getName] [list $gate $pin]
        }
    }
}

set old_inputs {}
foreach {key pin reference} $eco_register_inputs {
    set old [connect $register($key) $pin [reference_net $reference]]
    if {$old ne "NULL" && $old ne ""} {
        lappend old_inputs [$old getName]
    }
    record input [$register($key) getName]/$pin $reference
}

# -----------------------------------------------------------------------------
# Sweep
# -----------------------------------------------------------------------------
# Gates whose outputs no longer reach a pin or port go, back to the next
# register, port or gate that is still read.
set removed 0
while {[llength $old_inputs]} {
    set net [$block findNet [lindex $old_inputs 0]]
    set old_inputs [lrange $old_inputs 1 end]
    if {$net eq "NULL" || $net eq "" || [llength [$net getBTerms]]} {
        continue
    }
    set driver {}
    set readers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr readers
        }
    }
    if {$readers} {
        continue
    }
    if {$driver eq {}} {
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[is_register $driver] || [$driver isDoNotTouch]} {
        continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne "" && [$iterm getNet] ne $net} {
            set busy 1
        }
    }
    if {$busy} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && $input ne ""} {
            lappend old_inputs [$input getName]
            touch $input
        }
    }
    record removed [$driver getName] [$master getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}

# -----------------------------------------------------------------------------
# Fanout
# -----------------------------------------------------------------------------
# A register or port that the cones read may now drive more than the kit's
# fanout limit of 8. The new loads then share one buffer.
set buffer_count 0
dict for {name loads} $leaf_loads {
    set net [$block findNet $name]
    set readers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr readers
        }
    }
    if {$readers <= 8} {
        continue
    }
    set buffer [new_cell sg13g2_buf_2 eco_buffer_[incr buffer_count]]
    connect $buffer A $net
    set buffered [new_net]
    connect $buffer X $buffered
    foreach load $loads {
        connect {*}$load $buffered
    }
    record fanout $name "$readers readers, [llength $loads] behind [$buffer getName]"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Falling-edge flops lead their chain, so that every link in it runs from
# a falling to a rising edge or between flops of one edge, and a new
# register follows the one that lent it its clock.
set chains [open $::env(ECO_CHAINS)]
gets $chains header
while {[gets $chains line] >= 0} {
    lassign $line chain position edge name
    lappend chain_order($chain) [list $name $edge]
}
close $chains

set falling_names [lmap key $eco_falling { plain [$register($key) getName] }]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file [format "%-5s %-8s %-4s %s" chain position edge instance]
foreach chain [lsort -integer [array names chain_order]] {
    set leading {}
    set rest {}
    foreach entry $chain_order($chain) {
        lassign $entry name edge
        if {$name in $falling_names} {
            lappend leading [list $name fall]
        } else {
            lappend rest $entry
        }
        dict for {key reference} $new_registers {
            if {$reference eq $name} {
                lappend rest [list [plain [$register($key) getName]] rise]
            }
        }
    }
    set order [concat $leading $rest]

    # Only a flop whose predecessor changes is rewired, so the hold buffers
    # on every other link stay.
    set before {}
    set previous_name {}
    foreach entry $chain_order($chain) {
        dict set before [lindex $entry 0] $previous_name
        set previous_name [lindex $entry 0]
    }
    set chain_input [pin_net $flop_by_name([lindex $chain_order($chain) 0 0]) SCD]
    set previous_name {}
    set position 0
    foreach entry $order {
        lassign $entry name edge
        set flop $flop_by_name($name)
        if {![dict exists $before $name] || [dict get $before $name] ne $previous_name} {
            if {$previous_name eq {}} {
                set source $chain_input
            } else {
                set source [pin_net $flop_by_name($previous_name) Q]
            }
            connect $flop SCD $source
            record scan $name/SCD "chain $chain position $position [$source getName]"
        }
        set previous_name $name
        puts $chain_file [format "%-5s %-8s %-4s %s" $chain $position $edge $name]
        incr position
    }
}
close $chain_file

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Each new cell starts at the centre of the cells it connects to, then the
# detailed placer legalizes the new cells alone.
proc centre {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} {
                continue
            }
            set box [$neighbour getBBox]
            set sum_x [expr {$sum_x + [$box xCenter]}]
            set sum_y [expr {$sum_y + [$box yCenter]}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

set pending $new_cells
for {set round 0} {$round < 10 && [llength $pending]} {incr round} {
    set waiting {}
    foreach inst $pending {
        set point [centre $inst]
        if {$point eq {}} {
            lappend waiting $inst
            continue
        }
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
    }
    set pending $waiting
}
if {[llength $pending]} {
    error "eco.tcl: [llength $pending] new cells have no placed neighbour"
}

set held {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells} {
        continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {PLACED}} {
        lappend held $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
    set box [$inst getBBox]
    record placed [$inst getName] [format "%.2f %.2f" [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}]]
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Only the nets whose pins changed lose their wires and are routed again.
set rerouted 0
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
    record rerouted $name
    incr rerouted
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_arguments [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
                         -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# -----------------------------------------------------------------------------
# Fill and results
# -----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set ::clock_tree_built 1
source $::env(ECO_SDC)
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb

close $patch
puts "eco.tcl: [llength $new_cells] cells added, $removed removed, $rerouted nets rerouted"
