# =============================================================================
# scan_enable.tcl    Scan-enable distribution
# =============================================================================

# In shift, scan_en arrives 16 ns into the 20 ns period, which leaves the
# distribution about 3.5 ns. Fanout repair alone built it 13 buffers deep.
# Here the loads are split into equal halves by location, again and again,
# and one buffer stands at the centre of its loads every few halvings: up to
# eight flops or four clock gates at the leaves, four loads at each level
# above. A strong buffer beside the port drives the top of each tree.
set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]

set port     [$block findBTerm scan_en]
set port_net [$port getNet]

# -----------------------------------------------------------------------------
# Loads
# -----------------------------------------------------------------------------
# Every cell input behind the port, through the buffers and inverters that
# placement added, which go. The clock gates take their clock about 1.2 ns
# ahead of the registers, so their test enables get a tree of their own.
proc scan_enable_loads {net parity} {
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
            lappend ::scan_enable_old_buffers $inst
            set output [expr {$kind eq "buf" ? "X" : "Y"}]
            set next   [expr {$kind eq "buf" ? $parity : 1 - $parity}]
            scan_enable_loads [[$inst findITerm $output] getNet] $next
            continue
        }
        if {$parity} {
            error "scan_enable.tcl: [$inst getName] takes scan_en inverted"
        }
        set box  [$inst getBBox]
        set load [list $iterm [$box xCenter] [$box yCenter]]
        if {[string match sg13g2_*lgcp_* $master]} {
            lappend ::scan_enable_gate_loads $load
        } else {
            lappend ::scan_enable_flop_loads $load
        }
    }
}

set ::scan_enable_old_buffers {}
set ::scan_enable_gate_loads  {}
set ::scan_enable_flop_loads  {}
scan_enable_loads $port_net 0
if {[llength $::scan_enable_flop_loads] < 64} {
    error "scan_enable.tcl: only [llength $::scan_enable_flop_loads] flops found behind scan_en"
}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------
set ::scan_enable_buffers {}

proc scan_enable_buffer {tree level loads} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set masters $::scan_enable_masters($tree)
    set master  [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set index  [llength $::scan_enable_buffers]

    set x 0.0
    set y 0.0
    foreach load $loads {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
    }
    set x [expr {int($x / [llength $loads]) - [$master getWidth] / 2}]
    set y [expr {int($y / [llength $loads]) - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]

    set inst [odb::dbInst_create $block $master scan_en_buffer_${tree}_${level}_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_en_${tree}_${level}_$index]
    [$inst findITerm X] connect $net
    foreach load $loads {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
    }
    lappend ::scan_enable_buffers $inst
    set box [$inst getBBox]
    return [list [$inst findITerm A] [$box xCenter] [$box yCenter]]
}

# Returns the loads that the level above drives
proc scan_enable_split {tree depth loads halvings} {
    if {$halvings == $depth} {
        return [list [scan_enable_buffer $tree 0 $loads]]
    }

    # Halve across the longer side at the median
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half   [expr {[llength $sorted] / 2}]
    set upper  [concat [scan_enable_split $tree $depth [lrange $sorted 0 [expr {$half - 1}]] [expr {$halvings + 1}]] \
                       [scan_enable_split $tree $depth [lrange $sorted $half end] [expr {$halvings + 1}]]]

    # Three halvings at the leaves, two at each level above
    set above [expr {$depth - $halvings - 3}]
    if {$halvings > 0 && $above >= 0 && $above % 2 == 0} {
        return [list [scan_enable_buffer $tree [expr {$above / 2 + 1}] $upper]]
    }
    return $upper
}

# Buffer of each level, counted from the leaves. The clock gates lie far
# apart, so their leaves are strong.
set ::scan_enable_masters(flops) {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
set ::scan_enable_masters(gates) {sg13g2_buf_8 sg13g2_buf_16}

# A strong buffer beside the port drives the top of a tree.
proc scan_enable_tree {tree leaf_size loads} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set port  [$block findBTerm scan_en]
    set depth [expr {max(1, int(ceil(log([llength $loads] / double($leaf_size)) / log(2.0))))}]
    set top   [scan_enable_split $tree $depth $loads 0]

    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set box    [$port getBBox]
    set inst   [odb::dbInst_create $block $master scan_en_buffer_${tree}_root]
    $inst setLocation [expr {max([$box xCenter], [$core xMin])}] \
                      [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_en_${tree}_root]
    [$inst findITerm A] connect [$port getNet]
    [$inst findITerm X] connect $net
    foreach load $top {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
    }
    lappend ::scan_enable_buffers $inst
}

scan_enable_tree flops 8 $::scan_enable_flop_loads
scan_enable_tree gates 4 $::scan_enable_gate_loads

# -----------------------------------------------------------------------------
# Old buffers
# -----------------------------------------------------------------------------
foreach inst $::scan_enable_old_buffers {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# The repairs keep this structure, from the port on. Only the leaf nets stay
# free for hold buffers.
$port_net setDoNotTouch 1
foreach inst $::scan_enable_buffers {
    $inst setDoNotTouch 1
    if {![string match scan_en_buffer_*_0_* [$inst getName]]} {
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
}

set levels {}
foreach inst $::scan_enable_buffers {
    dict incr levels [join [lrange [split [$inst getName] _] 3 4] _]
}
puts "scan_enable.tcl: [llength $::scan_enable_flop_loads] flops and [llength $::scan_enable_gate_loads] clock gates,\
    [llength $::scan_enable_old_buffers] buffers removed, [llength $::scan_enable_buffers] placed: $levels"
