# =============================================================================
# scan_chains.tcl    Scan chains stitched by location
# =============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# -----------------------------------------------------------------------------
# Core and TAP flops
# -----------------------------------------------------------------------------
set core_flops {}
set tap_flops  {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set box  [$inst getBBox]
    set flop [list $inst [expr {[$box xCenter] / $micron}] [expr {[$box yCenter] / $micron}]]
    if {[string match u_tap.* [$inst getName]]} {
        lappend tap_flops $flop
    } else {
        lappend core_flops $flop
    }
}

# TDO flop, traced back from the port through its buffers
set net [[$block findBTerm jtag_tdo] getNet]
while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq {} || [string match sg13g2_sdf* [[$driver getMaster] getName]]} {
        break
    }
    set net [[$driver findITerm A] getNet]
}
set tdo_flop $driver

# -----------------------------------------------------------------------------
# Ordering
# -----------------------------------------------------------------------------
# Columns about two flops wide, walked up and down in turn, from left to
# right (direction 1) or right to left (direction -1).
proc serpentine {flops direction} {
    if {[llength $flops] < 2} {
        return $flops
    }
    set xs [lmap flop $flops { lindex $flop 1 }]
    set ys [lmap flop $flops { lindex $flop 2 }]
    set left   [tcl::mathfunc::min {*}$xs]
    set right  [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top    [tcl::mathfunc::max {*}$ys]
    set area   [expr {max(($right - $left) * ($top - $bottom), 1.0)}]
    set width  [expr {2.0 * sqrt($area / [llength $flops])}]

    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {int(floor(($x - $left) / $width))}]
        if {$direction < 0} {
            set column [expr {int(floor(($right - $x) / $width))}]
        }
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height $flop]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lmap entry $keyed { lindex $entry 2 }
}

# A chain never ends on a synchroniser flop, because the crossing check
# fails a path from a first stage to a port. The last other flop moves there.
proc is_synchroniser {inst} {
    regexp {\.(first|second)_stage\$} [$inst getName]
}

proc end_off_synchronisers {chain} {
    set last [expr {[llength $chain] - 1}]
    if {![is_synchroniser [lindex $chain $last 0]]} {
        return $chain
    }
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![is_synchroniser [lindex $chain $index 0]]} {
            set flop [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $flop]]
        }
    }
    error "scan_chains.tcl: a chain holds only synchroniser flops"
}

# -----------------------------------------------------------------------------
# Core chains
# -----------------------------------------------------------------------------
# Seven horizontal strips of equal count. Each chain runs out along the lower
# half of its strip and back along the upper half, so both ends face the test
# pins on the left edge. The strips go to the chains in the order of their
# scan_in pins.
set core_chains 7
set core_flops  [lsort -real -index 2 $core_flops]
set count       [llength $core_flops]

set pin_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend pin_order [list $chain [$box yCenter]]
}
set pin_order [lmap entry [lsort -integer -index 1 $pin_order] { lindex $entry 0 }]

for {set strip 0} {$strip < $core_chains} {incr strip} {
    set first [expr {$strip * $count / $core_chains}]
    set last  [expr {($strip + 1) * $count / $core_chains - 1}]
    set flops [lrange $core_flops $first $last]
    set half  [expr {([llength $flops] + 1) / 2}]

    set outward [serpentine [lrange $flops 0 [expr {$half - 1}]] 1]
    set inward  [serpentine [lrange $flops $half end] -1]
    set order([lindex $pin_order $strip]) [end_off_synchronisers [concat $outward $inward]]
}

# -----------------------------------------------------------------------------
# TAP chain
# -----------------------------------------------------------------------------
# The update flops of the instruction register and BIST_CONTROL and the TDO
# flop take the falling edge, through a clock inverter. The update flops lead
# the chain and the TDO flop ends it, so every link runs between flops of one
# edge or from a falling to a rising edge, and the chain shifts without a
# lockup latch.
proc clock_driver {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

set tap_flops    [lsearch -all -inline -not -index 0 $tap_flops $tdo_flop]
set update_flops {}
set rising_flops {}
foreach flop $tap_flops {
    set driver [clock_driver [lindex $flop 0]]
    if {$driver ne {} && [string match sg13g2_inv_* [[$driver getMaster] getName]]} {
        lappend update_flops $flop
    } else {
        lappend rising_flops $flop
    }
}
if {[llength $update_flops] != 5} {
    error "scan_chains.tcl: [llength $update_flops] falling-edge TAP flops found, 5 expected"
}
set box        [$tdo_flop getBBox]
set tdo_entry  [list $tdo_flop [expr {[$box xCenter] / $micron}] [expr {[$box yCenter] / $micron}]]
set order(7)   [concat [serpentine $update_flops 1] [serpentine $rising_flops 1] [list $tdo_entry]]
set falling    [concat [lmap flop $update_flops { lindex $flop 0 }] [list $tdo_flop]]

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# Buffer beside a scan pin
set buffer_master [$db findMaster sg13g2_buf_2]

proc buffer_at_pin {block master name terminal} {
    set core [$block getCoreArea]
    set box  [$terminal getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# test_mode behind its port buffer
set test_mode_net [[$block findBTerm test_mode] getNet]
foreach iterm [$test_mode_net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set test_mode_net [[[$iterm getInst] findITerm X] getNet]
        break
    }
}

set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order_file [format "%-5s %-8s %-4s %s" chain position edge instance]

for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set input_port  [$block findBTerm "scan_in\[$chain\]"]
    set output_port [$block findBTerm "scan_out\[$chain\]"]

    # Input buffer
    set buffer [buffer_at_pin $block $buffer_master scan_in_buffer_$chain $input_port]
    [$buffer findITerm A] connect [$input_port getNet]
    set net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm X] connect $net

    # Chain 7's TAP flops take clk_core through the TAP clock mux, later than
    # the mean arrival that the port budget counts from. The flow reads the
    # TAP on tck and never sees this hold check, so a delay cell behind the
    # port buffer keeps the margin.
    if {$chain == 7} {
        set delay [buffer_at_pin $block [$db findMaster sg13g2_dlygate4sd3_1] scan_in_delay_$chain $input_port]
        [$delay findITerm A] connect $net
        set net [odb::dbNet_create $block scan_in_delayed_$chain]
        [$delay findITerm X] connect $net
        $delay setDoNotTouch 1
    }

    # Flops in order, each SD from the previous Q
    set position 0
    foreach flop $order($chain) {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
        set edge [expr {$inst in $falling ? "fall" : "rise"}]
        puts $order_file [format "%-5d %-8d %-4s %s" $chain $position $edge [string map {\\ {}} [$inst getName]]]
        incr position
    }

    # Output gate and port buffer in place of the RTL's tie cell. test_mode
    # holds scan_out low in mission mode, as the RTL's tie did, so that a
    # chain ending on a register that follows SRAM data shows no unknown at
    # the port.
    set port_net [$output_port getNet]
    foreach iterm [$port_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    set gate [buffer_at_pin $block [$db findMaster sg13g2_and2_2] scan_out_gate_$chain $output_port]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode_net
    set net [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm X] connect $net
    set buffer [buffer_at_pin $block $buffer_master scan_out_buffer_$chain $output_port]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net

    puts [format "scan_chains.tcl: chain %d holds %4d flops, ends on %s" $chain $position \
        [[lindex $order($chain) end 0] getName]]
}
close $order_file

# -----------------------------------------------------------------------------
# Scan enable of the update flops
# -----------------------------------------------------------------------------
# In shift scan_en may change anywhere in the first 16 ns of the 20 ns
# period, so across the falling edge. A flop on the rising edge of the TAP
# clock passes it to the update flops, which then see a change on the
# falling edge after the next rising edge, wherever it arrives. The TAP's
# reset clears it, so that it holds 0 in mission mode.
set first_update [lindex $update_flops 0 0]
set tap_clock    [[[clock_driver $first_update] findITerm A] getNet]
set enable_flop  [odb::dbInst_create $block [$db findMaster sg13g2_dfrbpq_1] scan_enable_update_flop]
set box          [$first_update getBBox]
$enable_flop setLocation [$box xMin] [$box yMin]
$enable_flop setPlacementStatus PLACED
[$enable_flop findITerm CLK] connect $tap_clock
[$enable_flop findITerm RESET_B] connect [[$first_update findITerm RESET_B] getNet]
[$enable_flop findITerm D] connect [[$block findBTerm scan_en] getNet]
set held_enable [odb::dbNet_create $block scan_enable_update]
[$enable_flop findITerm Q] connect $held_enable
foreach flop $update_flops {
    set iterm [[lindex $flop 0] findITerm SCE]
    $iterm disconnect
    $iterm connect $held_enable
}
puts "scan_chains.tcl: [llength $update_flops] update flops take scan_en through [$enable_flop getName]"

# -----------------------------------------------------------------------------
# Scan-enable tree
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_enable.tcl]

global_connect
