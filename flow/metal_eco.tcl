# =============================================================================
# metal_eco.tcl    Iteration clamp and IDCODE version in spare cells
# =============================================================================

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------
read_db $::env(ECO_START_DB)

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set patch [open $::env(ECO_PATCH) w]
proc record {args} {
    puts $::patch [join $args "  "]
}

# Every net's wires as they stand, to find the nets that the router moves
# beside the rewired ones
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

# Placement and fill stay, so only the routing state is opened.
set_routing_layers -signal Metal2-Metal5
source $::env(FLOW_DIR)/route.tcl
global_route -start_incremental

# -----------------------------------------------------------------------------
# Netlist access
# -----------------------------------------------------------------------------
proc find_one {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "metal_eco.tcl: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "metal_eco.tcl: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        error "metal_eco.tcl: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "metal_eco.tcl: net [$net getName] has no driver"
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
    record connect [$inst getName]/$pin "[expr {$old ne "NULL" && $old ne "" ? [$old getName] : "open"}] -> [$net getName]"
}

set net_count 0
proc new_net {} {
    set net [odb::dbNet_create $::block eco_net_[incr ::net_count]]
    touch $net
    return $net
}

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------
# Unused spares by group, nearest group first from a point. A spare is
# unused while each of its inputs is on its group's tie net.
proc unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![string match spare_*_low_* [[$iterm getNet] getName]]} {
            return 0
        }
    }
    return 1
}

proc groups_near {x y} {
    set centres {}
    foreach inst [$::block getInsts] {
        if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group] || [string match *_tie_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend centres $group [list [$box xCenter] [$box yCenter]]
    }
    set distances {}
    dict for {group points} $centres {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set count [llength $points]
        lappend distances [list $group [expr {hypot($sum_x / $count - $x, $sum_y / $count - $y) / $::micron}]]
    }
    return [lsort -real -index 1 $distances]
}

proc spare {group kind} {
    foreach inst [$::block getInsts] {
        if {[string match ${group}_$kind* [$inst getName]] && ![string match *_tie_* [$inst getName]] &&
            [unused $inst]} {
            return $inst
        }
    }
    return {}
}

proc use {inst} {
    lappend ::used [$inst getName]
    set box [$inst getBBox]
    record use [$inst getName] [[$inst getMaster] getName] \
        [format "%.2f %.2f" [expr {[$box xMin] / $::micron}] [expr {[$box yMin] / $::micron}]]
    return $inst
}

set used {}

# -----------------------------------------------------------------------------
# Iteration clamp
# -----------------------------------------------------------------------------
# Each port's count register takes bit 0 AND NOT bit 1 on bit 0's input,
# which holds the write or the hold value already. Three forms serve,
# whichever the nearest group still has: a mux whose second input stays
# tied low, an inverter into a NOR, or an inverter into an AND-OR-invert
# with both AND inputs joined.
proc clamp {bit0 bit1} {
    set low  [pin_net $bit0 D]
    set high [pin_net $bit1 D]
    set box  [$bit0 getBBox]
    foreach entry [groups_near [$box xCenter] [$box yCenter]] {
        set group [lindex $entry 0]
        set mux [spare $group mux2]
        if {$mux ne {}} {
            use $mux
            connect $mux S $high
            connect $mux A0 $low
            set clamped [new_net]
            connect $mux X $clamped
            connect $bit0 D $clamped
            return [list $group [lindex $entry 1] mux]
        }
        set inverter [spare $group inv]
        set nor [spare $group nor2]
        if {$inverter ne {} && $nor ne {}} {
            use $inverter
            use $nor
            set inverted [new_net]
            connect $inverter A $low
            connect $inverter Y $inverted
            connect $nor A $inverted
            connect $nor B $high
            set clamped [new_net]
            connect $nor Y $clamped
            connect $bit0 D $clamped
            return [list $group [lindex $entry 1] "inverter and NOR"]
        }
        set aoi [spare $group a21oi]
        if {$inverter ne {} && $aoi ne {}} {
            use $inverter
            use $aoi
            set inverted [new_net]
            connect $inverter A $low
            connect $inverter Y $inverted
            connect $aoi A1 $inverted
            connect $aoi A2 $inverted
            connect $aoi B1 $high
            set clamped [new_net]
            connect $aoi Y $clamped
            connect $bit0 D $clamped
            return [list $group [lindex $entry 1] "inverter and AND-OR-invert"]
        }
    }
    error "metal_eco.tcl: no spare group left for [$bit0 getName]"
}

for {set port 0} {$port < 4} {incr port} {
    set bit0 [find_one "u_config.port_registers?\\\[$port?\\\].port_iterations?\\\[0?\\\]*"]
    set bit1 [find_one "u_config.port_registers?\\\[$port?\\\].port_iterations?\\\[1?\\\]*"]
    lassign [clamp $bit0 $bit1] group distance form
    record clamp "port $port" $group [format "%.0f um" $distance] $form
}

# -----------------------------------------------------------------------------
# IDCODE version
# -----------------------------------------------------------------------------
# At part 0xA176 bit 27 of the IDCODE is 1, and no other register captures
# bit 27 or 28. Version 1 sets bit 28 likewise: bit 28's flop takes the
# capture term of bit 27's input besides its own input, through a spare mux
# selected by that term (the term itself on input 1, an OR of the two).
#
# Bit 27's input is a NAND2B of the capture term, on its inverted input, and
# an AOI22 of the hold term (bit 27's own output) and the shift term (bit
# 28's output). Bit 28's input is an inverter on an AOI22 of bit 28's and
# bit 29's outputs under the same hold and shift decodes, with no capture
# term.
set bit27 [find_one "u_tap.data_shift?\\\[27?\\\]*"]
set bit28 [find_one "u_tap.data_shift?\\\[28?\\\]*"]
set bit29 [find_one "u_tap.data_shift?\\\[29?\\\]*"]
set input27 [pin_net $bit27 D]
set input28 [pin_net $bit28 D]

proc driven_by {net master} {
    set iterm [driver $net]
    set name [[[$iterm getInst] getMaster] getName]
    if {![string match $master $name]} {
        error "metal_eco.tcl: [$net getName] is driven by $name, not $master"
    }
    return [$iterm getInst]
}
proc inputs_of {inst} {
    lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }
}
# A net as the logic gate behind buffers and inverters gives it: that gate's
# output net and the count of inversions, for comparing decodes
proc source_of {net {inversions 0}} {
    set inst [[driver $net] getInst]
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $name]} {
        return [source_of [lindex [inputs_of $inst] 0] $inversions]
    }
    if {[string match sg13g2_inv_* $name]} {
        return [source_of [lindex [inputs_of $inst] 0] [expr {$inversions + 1}]]
    }
    return [list [$net getName] [expr {$inversions % 2}]]
}
# The hold and shift decodes of an AOI22 whose AND pairs hold the two flop
# outputs given, as sources
proc decodes_of {aoi own next} {
    set pairs [list [list [pin_net $aoi A1] [pin_net $aoi A2]] [list [pin_net $aoi B1] [pin_net $aoi B2]]]
    set hold {}
    set shift {}
    foreach pair $pairs {
        lassign $pair first second
        foreach {output decode} [list $first $second $second $first] {
            if {$output eq $own} {
                set hold [source_of $decode]
            } elseif {$output eq $next} {
                set shift [source_of $decode]
            }
        }
    }
    if {$hold eq {} || $shift eq {}} {
        error "metal_eco.tcl: [$aoi getName] is not the AOI22 of [$own getName] and [$next getName]"
    }
    return [list $hold $shift]
}

set output27 [pin_net $bit27 Q]
set output28 [pin_net $bit28 Q]
set output29 [pin_net $bit29 Q]
set nand [driven_by $input27 sg13g2_nand2b_*]
set capture [pin_net $nand A_N]
set aoi27 [driven_by [pin_net $nand B] sg13g2_a22oi_*]
set decodes27 [decodes_of $aoi27 $output27 $output28]
set inverter28 [driven_by $input28 sg13g2_inv_*]
set aoi28 [driven_by [lindex [inputs_of $inverter28] 0] sg13g2_a22oi_*]
set decodes28 [decodes_of $aoi28 $output28 $output29]
if {$decodes27 ne $decodes28} {
    error "metal_eco.tcl: bits 27 and 28 hold and shift under different decodes ($decodes27, $decodes28)"
}
if {[source_of $capture] in $decodes27} {
    error "metal_eco.tcl: the capture term of bit 27 is its hold or shift decode"
}
record decode "capture term of bit 27 [$capture getName], hold and shift decodes $decodes27"

# The capture term already drives the kit's fanout limit of eight pins in
# this base, so a spare copy of its gate, on the same inputs, drives the mux
# instead. Each input of that gate gains one pin.
set max_fanout 8
proc fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
set capture_gate [[driver $capture] getInst]
set capture_master [[$capture_gate getMaster] getName]
if {![regexp {^sg13g2_([a-z0-9]+)_[0-9]+$} $capture_master -> capture_kind]} {
    error "metal_eco.tcl: no spare kind for the capture term's gate $capture_master"
}

set box [$bit28 getBBox]
set placed 0
foreach entry [groups_near [$box xCenter] [$box yCenter]] {
    set group [lindex $entry 0]
    set mux [spare $group mux2]
    set copy [spare $group $capture_kind]
    if {$mux eq {} || $copy eq {} || [[$copy getMaster] getName] ne $capture_master} {
        continue
    }
    use $copy
    set capture_copy [new_net]
    foreach iterm [$capture_gate getITerms] {
        if {[$iterm isInputSignal]} {
            connect $copy [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    connect $copy [[[driver $capture] getMTerm] getName] $capture_copy
    use $mux
    connect $mux S $capture_copy
    connect $mux A0 $input28
    connect $mux A1 $capture_copy
    set version_input [new_net]
    connect $mux X $version_input
    connect $bit28 D $version_input
    record version "IDCODE bit 28" $group [format "%.0f um" [lindex $entry 1]] "$capture_kind copy of [$capture_gate getName] and mux"
    set placed 1
    break
}
if {!$placed} {
    error "metal_eco.tcl: no spare group left with a mux and a $capture_master for IDCODE bit 28"
}

foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne "" && [fanout $net] > $max_fanout} {
        error "metal_eco.tcl: net $name drives [fanout $net] pins, over $max_fanout"
    }
}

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

# A diode would be a new cell, so an antenna fault stops the ECO.
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
    error "metal_eco.tcl: antenna faults on the rerouted nets"
}

# The router also moves the wires of neighbouring nets where it makes room
# for the rewired ones. Each is listed.
set rerouted_names [lsort -unique $touched_nets]
set moved 0
dict for {name print} [wire_prints] {
    if {$name ni $rerouted_names && (![dict exists $wires_before $name] || [dict get $wires_before $name] ne $print)} {
        record moved $name
        incr moved
    }
}
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb

close $patch
puts "metal_eco.tcl: [llength $used] spares used, $rerouted nets rerouted, $moved other nets moved"
