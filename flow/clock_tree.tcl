# =============================================================================
# clock_tree.tcl    clk_core and TAP clock trees from the floorplan
# =============================================================================

# The trees are built here, before the tree builder runs, which then only
# keeps them and propagates the clocks. Names of the new cells give the
# group and level, clock_GROUP_LEVEL_INDEX, and their nets add _net.
# The flow sources hooks inside a procedure, so the procedures below read
# these through the global names.
set ::block  [ord::get_db_block]
set ::db     [ord::get_db]
set ::micron [expr {double([$::block getDbUnitsPerMicron])}]
set ::core   [$::block getCoreArea]
set block    $::block
set db       $::db
set core     $::core

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
# Loads per net, from the kit's fanout limit
set ::clock_fanout 8

# Cells by estimated load in fF. The two lowest levels are inverters, which
# take about a third of a buffer's internal energy, and their pair keeps
# every sink's edge. Higher levels are buffers, so that a clock gate sees
# the true clock. A leaf of eight flops stays on inv_1, whose input is half
# of inv_2's, for a slew of about 0.25 ns at the slow corner. The level
# above and the buffers aim at about 0.2 ns.
set ::clock_leaf_inverters {
    45    sg13g2_inv_1
    90    sg13g2_inv_2
    180   sg13g2_inv_4
    1e9   sg13g2_inv_8
}
set ::clock_inverters {
    30    sg13g2_inv_1
    60    sg13g2_inv_2
    120   sg13g2_inv_4
    240   sg13g2_inv_8
    1e9   sg13g2_inv_16
}
set ::clock_buffers {
    48    sg13g2_buf_2
    96    sg13g2_buf_4
    190   sg13g2_buf_8
    1e9   sg13g2_buf_16
}

# Largest span of a cluster at the two inverter levels, half the perimeter
# of its nodes' box in um
set ::clock_spans {150 300}

# Wire capacitance of the platform's clock estimate, fF per um, and the
# share of a star's length that a routed net takes
set ::clock_wire_cap   0.145
set ::clock_star_share 0.7

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock_tree.tcl: [$inst getName] has no output"
}

proc pin_node {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    }
    list $iterm [expr {[$box xCenter] / $::micron}] [expr {[$box yCenter] / $::micron}]
}

# Input capacitance from the Liberty of the pin's cell, in pF
proc pin_cap {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists ::clock_pin_cap($key)]} {
        set caps [lmap port [get_lib_pins -quiet */$key] { get_property $port capacitance }]
        if {[llength $caps] == 0} {
            error "clock_tree.tcl: no Liberty pin $key"
        }
        set ::clock_pin_cap($key) [tcl::mathfunc::max {*}$caps]
    }
    return $::clock_pin_cap($key)
}

# Input pins that a net drives
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Splits nodes into groups of at most the fanout limit, as full as possible:
# halved across the longer side, with a share of whole groups on each side.
proc clock_clusters {nodes} {
    set count [llength $nodes]
    if {$count <= $::clock_fanout} {
        return [list $nodes]
    }
    set groups [expr {int(ceil($count / double($::clock_fanout)))}]
    set first  [expr {$groups / 2}]
    set split  [expr {int(round($count * double($first) / $groups))}]

    set xs [lmap node $nodes { lindex $node 1 }]
    set ys [lmap node $nodes { lindex $node 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $nodes]
    concat [clock_clusters [lrange $sorted 0 [expr {$split - 1}]]] \
           [clock_clusters [lrange $sorted $split end]]
}

# Moves nodes between clusters of one level to shorten the wire: each round
# takes the clusters' centres and gives every node to the nearest centre
# that has room, nearest pairs first.
proc clock_refine {clusters rounds} {
    set count [llength $clusters]
    if {$count < 2} {
        return $clusters
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set centres {}
        foreach cluster $clusters {
            set x 0.0
            set y 0.0
            foreach node $cluster {
                set x [expr {$x + [lindex $node 1]}]
                set y [expr {$y + [lindex $node 2]}]
            }
            lappend centres [list [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]]
        }

        # The nearest few centres of each node
        set pairs {}
        set nodes [concat {*}$clusters]
        foreach node $nodes {
            lassign $node iterm x y
            set near {}
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                lappend near [list [expr {abs($x - $cx) + abs($y - $cy)}] $index]
                incr index
            }
            foreach entry [lrange [lsort -real -index 0 $near] 0 5] {
                lappend pairs [list [lindex $entry 0] [lindex $entry 1] $node]
            }
        }

        set room     [lrepeat $count $::clock_fanout]
        set taken    [dict create]
        set members  [lrepeat $count {}]
        foreach pair [lsort -real -index 0 $pairs] {
            lassign $pair distance index node
            set key [lindex $node 0]
            if {[dict exists $taken $key] || [lindex $room $index] == 0} {
                continue
            }
            dict set taken $key 1
            lset room $index [expr {[lindex $room $index] - 1}]
            lset members $index [concat [lindex $members $index] [list $node]]
        }

        # A node whose near centres are full goes to the nearest with room
        foreach node $nodes {
            if {[dict exists $taken [lindex $node 0]]} {
                continue
            }
            lassign $node iterm x y
            set best {}
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {[lindex $room $index] > 0 && ($best eq {} || $distance < [lindex $best 0])} {
                    set best [list $distance $index]
                }
                incr index
            }
            set index [lindex $best 1]
            dict set taken [lindex $node 0] 1
            lset room $index [expr {[lindex $room $index] - 1}]
            lset members $index [concat [lindex $members $index] [list $node]]
        }
        set clusters [lsearch -all -inline -not -exact $members {}]
    }
    return $clusters
}

# One buffer at the centre of its loads, sized by their estimated load
proc clock_buffer {group level loads} {
    set x 0.0
    set y 0.0
    set cap 0.0
    foreach node $loads {
        set x   [expr {$x + [lindex $node 1]}]
        set y   [expr {$y + [lindex $node 2]}]
        set cap [expr {$cap + 1000.0 * [pin_cap [lindex $node 0]]}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    set star 0.0
    foreach node $loads {
        set star [expr {$star + abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y)}]
    }
    set cap [expr {$cap + $::clock_wire_cap * $::clock_star_share * $star}]
    set sizes [lindex [list $::clock_leaf_inverters $::clock_inverters $::clock_buffers] [expr {min($level, 3) - 1}]]
    foreach {limit name} $sizes {
        if {$cap <= $limit} {
            break
        }
    }

    set master [$::db findMaster $name]
    set index  [incr ::clock_count($group,$level)]
    set inst   [odb::dbInst_create $::block $master clock_${group}_${level}_${index}]
    set left   [expr {int($x * $::micron) - [$master getWidth] / 2}]
    set bottom [expr {int($y * $::micron) - [$master getHeight] / 2}]
    set left   [expr {min(max($left, [$::core xMin]), [$::core xMax] - [$master getWidth])}]
    set bottom [expr {min(max($bottom, [$::core yMin]), [$::core yMax] - [$master getHeight])}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED

    set net [odb::dbNet_create $::block clock_${group}_${level}_${index}_net]
    $net setSigType CLOCK
    [output_iterm $inst] connect $net
    foreach node $loads {
        set iterm [lindex $node 0]
        $iterm disconnect
        $iterm connect $net
    }
    lappend ::clock_cells $inst
    return [pin_node [$inst findITerm A]]
}

# Span of a cluster, half the perimeter of its box in um
proc clock_span {cluster} {
    set xs [lmap node $cluster { lindex $node 1 }]
    set ys [lmap node $cluster { lindex $node 2 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Halves a leaf cluster that spans more than the limit, again and again
proc clock_split {cluster limit} {
    if {[llength $cluster] < 2 || [clock_span $cluster] <= $limit} {
        return [list $cluster]
    }
    set xs [lmap node $cluster { lindex $node 1 }]
    set ys [lmap node $cluster { lindex $node 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $cluster]
    set half   [expr {[llength $sorted] / 2}]
    concat [clock_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [clock_split [lrange $sorted $half end] $limit]
}

# A cluster of fewer than four nodes drives so little that its registers
# come early, so it joins the nearest cluster with room for it, if that
# cluster's centre lies within the level's span. A leaf that took in a far
# cluster drove 216 fF and missed the clock-pin slew (run r25).
proc clock_merge {clusters limit} {
    set centres {}
    foreach cluster $clusters {
        set x 0.0
        set y 0.0
        foreach node $cluster {
            set x [expr {$x + [lindex $node 1]}]
            set y [expr {$y + [lindex $node 2]}]
        }
        lappend centres [list [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]]
    }
    set order [lsort -integer -indices [lmap cluster $clusters { llength $cluster }]]
    foreach index $order {
        set cluster [lindex $clusters $index]
        set count [llength $cluster]
        if {$count == 0 || $count >= 4} {
            continue
        }
        lassign [lindex $centres $index] x y
        set best {}
        set position 0
        foreach target $clusters centre $centres {
            if {$position != $index && [llength $target] > 0 && [llength $target] + $count <= $::clock_fanout} {
                set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
                if {$distance <= $limit && ($best eq {} || $distance < [lindex $best 0])} {
                    set best [list $distance $position]
                }
            }
            incr position
        }
        if {$best ne {}} {
            set position [lindex $best 1]
            lset clusters $position [concat [lindex $clusters $position] $cluster]
            lset clusters $index {}
        }
    }
    return [lsearch -all -inline -not -exact $clusters {}]
}

# One level: a buffer for each cluster of nodes. Clusters of the inverter
# levels are kept within their span, since a far node costs more wire than
# another small inverter.
proc clock_level {group level nodes} {
    set clusters [clock_refine [clock_clusters $nodes] 8]
    if {$level <= 2} {
        set limit [lindex $::clock_spans [expr {$level - 1}]]
        set clusters [clock_merge [concat {*}[lmap cluster $clusters { clock_split $cluster $limit }]] $limit]
    }
    set upper {}
    foreach cluster $clusters {
        lappend upper [clock_buffer $group $level $cluster]
    }
    return $upper
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------
# Behind the clk_core port: registers and macros, the clock gates and the
# TAP's clock mux. Each gate and the mux drive a group of their own, built
# below them. A macro's clock pins join the lowest buffer level, above the
# two inverter levels of the registers, so that the macro is clocked ahead
# of the registers that take its read data. The symbol buffers' read data
# has 1.36 ns for wire and setup at the slow corner and takes the whole
# lead of about two stages. The twiddle tables have 2.62 ns, so a buf_2 of
# their own gives back one stage of it, which the skew needs. The clip list
# keeps the whole lead too, because its data inputs from the ingress FIFO
# need it for hold at the fast corner.
proc macro_nodes {group pins} {
    set nodes {}
    set by_macro {}
    foreach node $pins {
        set inst [[lindex $node 0] getInst]
        if {[regexp {^RM_IHPSG13_1P_(512x32|64x64)_} [[$inst getMaster] getName]]} {
            lappend nodes $node
        } else {
            dict lappend by_macro [$inst getName] $node
        }
    }
    dict for {name macro_pins} $by_macro {
        set master [$::db findMaster sg13g2_buf_2]
        set index  [incr ::clock_count($group,macro)]
        set inst   [odb::dbInst_create $::block $master clock_${group}_macro_${index}]
        lassign [lindex $macro_pins 0] iterm x y
        set left   [expr {min(max(int($x * $::micron), [$::core xMin]), [$::core xMax] - [$master getWidth])}]
        set bottom [expr {min(max(int($y * $::micron) - 2 * [$master getHeight], [$::core yMin]), [$::core yMax] - [$master getHeight])}]
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $::block clock_${group}_macro_${index}_net]
        $net setSigType CLOCK
        [output_iterm $inst] connect $net
        foreach node $macro_pins {
            [lindex $node 0] disconnect
            [lindex $node 0] connect $net
        }
        lappend ::clock_cells $inst
        lappend nodes [pin_node [$inst findITerm A]]
    }
    return $nodes
}
# The flow copies each clock inverter next to its registers after this
# hook, so the copies are made first and each is one sink of its leaf.
repair_clock_inverters

set port_net [[$block findBTerm clk_core] getNet]
set ::clock_cells {}
set groups  {}
set gated   {}
set core_sinks   {}
set core_macros  {}
foreach iterm [net_loads $port_net] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master] || [string match sg13g2_mux2_* $master]} {
        lappend gated $inst
    } elseif {[[$inst getMaster] isBlock]} {
        lappend core_macros [pin_node $iterm]
    } else {
        lappend core_sinks [pin_node $iterm]
    }
}

# Height of each gated group: the levels of buffers below its driver
proc sink_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set ::group_sinks [dict create]
set heights {}
foreach inst $gated {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
        set group tap
    } else {
        set group gate[lsearch $gated $inst]
    }
    set sinks  {}
    set macros {}
    set net    [output_net $inst]
    foreach iterm [net_loads $net] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macros [pin_node $iterm]
        } else {
            lappend sinks [pin_node $iterm]
        }
    }
    if {$group ne "tap"} {
        dict set ::group_sinks [$inst getName] [lmap node $sinks { sink_name [lindex $node 0] }]
    }
    set nodes [clock_level $group 1 $sinks]
    set nodes [clock_level $group 2 $nodes]
    set nodes [concat $nodes [macro_nodes $group $macros]]
    set level 2
    while {[llength $nodes] > $::clock_fanout} {
        set nodes [clock_level $group [incr level] $nodes]
    }

    # The gate and the mux are weak, so each drives one buffer beside it,
    # at the centre of the group's top nodes, and counts as a level itself.
    set top [clock_buffer $group [incr level] $nodes]
    [lindex $top 0] disconnect
    [lindex $top 0] connect $net
    set buffer [[lindex $top 0] getInst]
    lassign [$buffer getLocation] x y
    $inst setLocation [expr {max($x - [[$inst getMaster] getWidth], [$core xMin])}] $y
    dict lappend heights [expr {$level + 1}] [pin_node [$inst findITerm [expr {$group eq "tap" ? "A1" : "CLK"}]]]
    puts [format "clock_tree.tcl: %-40s %4d sinks, %d macro pins, %d levels below it" \
        [$inst getName] [llength $sinks] [llength $macros] $level]
}

# -----------------------------------------------------------------------------
# Read registers of the symbol buffers
# -----------------------------------------------------------------------------
# At 7.14 ns the symbol buffers' read data needs more than the macros' lead
# of two stages, so the registers that take it sit on leaves of their own,
# each behind one more buffer. They are then clocked about 0.15 ns after
# the other registers, which stays inside the spread of the leaves.
# The data input is traced back through any buffers that repair put there.
proc is_read_register {inst} {
    set input [$inst findITerm D]
    while {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set driver NULL
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match RM_IHPSG13_1P_512x32_* $master]} {
            return 1
        }
        if {![string match sg13g2_buf_* $master]} {
            return 0
        }
        set input [$driver findITerm A]
    }
    return 0
}

proc clock_delay {group nodes} {
    set delayed {}
    set master [$::db findMaster sg13g2_buf_2]
    foreach node $nodes {
        lassign $node iterm x y
        set index  [incr ::clock_count($group,delay)]
        set inst   [odb::dbInst_create $::block $master clock_${group}_delay_${index}]
        set left   [expr {min(max(int($x * $::micron), [$::core xMin]), [$::core xMax] - [$master getWidth])}]
        set bottom [expr {min(max(int($y * $::micron) + [$master getHeight], [$::core yMin]), [$::core yMax] - [$master getHeight])}]
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $::block clock_${group}_delay_${index}_net]
        $net setSigType CLOCK
        [output_iterm $inst] connect $net
        $iterm disconnect
        $iterm connect $net
        lappend ::clock_cells $inst
        lappend delayed [pin_node [$inst findITerm A]]
    }
    return $delayed
}

set read_sinks  {}
set other_sinks {}
foreach node $core_sinks {
    if {[is_read_register [[lindex $node 0] getInst]]} {
        lappend read_sinks $node
    } else {
        lappend other_sinks $node
    }
}
if {[llength $read_sinks] != 96} {
    error "clock_tree.tcl: [llength $read_sinks] read registers of the symbol buffers, 96 expected"
}

# -----------------------------------------------------------------------------
# clk_core tree
# -----------------------------------------------------------------------------
# Each gated group's driver joins the core tree's nodes at its own height,
# so every sink sits the same number of cells below the root.
set core_names [lmap node $core_sinks { sink_name [lindex $node 0] }]

# The read registers stand in rows along the macros' pin edges, so a leaf
# of eight spans about 100 um of wire. Their leaves take four each, which
# keeps the clock pins' slew within the sign-off's 150 ps (run r25).
set ::clock_fanout 4
set read_leaves [clock_level core 1 $read_sinks]
set ::clock_fanout 8
set nodes [concat [clock_level core 1 $other_sinks] [clock_delay core $read_leaves]]
set nodes [clock_level core 2 $nodes]
set nodes [concat $nodes [macro_nodes core $core_macros]]
set level 2
set top   [tcl::mathfunc::max {*}[dict keys $heights]]
while {1} {
    if {[dict exists $heights $level]} {
        set nodes [concat $nodes [dict get $heights $level]]
    }
    if {$level >= $top && [llength $nodes] <= $::clock_fanout} {
        break
    }
    set nodes [clock_level core [incr level] $nodes]
}

# A strong buffer beside the port drives two more, each at the centre of
# half the tree's top nodes, which drive them. With one buffer alone, the
# trunk's millimetre of wire up from the port reached the top nodes with a
# slew of 0.36 to 0.50 ns at the slow corner, which slowed the farther top
# nodes most (run r46). The trunk's nets run on Metal4 and Metal5
# (flow/route.tcl), whose pattern their names keep.
set box  [[$block findBTerm clk_core] getBBox]
set driver [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clock_core_trunk]
$driver setLocation [expr {[$box xCenter] - [[$driver getMaster] getWidth] / 2}] [$core yMin]
$driver setPlacementStatus PLACED
[$driver findITerm A] connect $port_net
set trunk [odb::dbNet_create $block clock_core_trunk_net]
$trunk setSigType CLOCK
[$driver findITerm X] connect $trunk
lappend ::clock_cells $driver

# The top nodes split in two halves across the longer side of their box,
# each driven by a repeater at its centre.
set halves [clock_clusters $nodes]
if {[llength $halves] < 2} {
    set xs [lmap node $nodes { lindex $node 1 }]
    set ys [lmap node $nodes { lindex $node 2 }]
    set by [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $by $nodes]
    set half [expr {[llength $sorted] / 2}]
    set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
set index 0
foreach half $halves {
    set sum_x 0.0
    set sum_y 0.0
    foreach node $half {
        set sum_x [expr {$sum_x + [lindex $node 1]}]
        set sum_y [expr {$sum_y + [lindex $node 2]}]
    }
    incr index
    set repeater [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clock_core_trunk_$index]
    set width    [[$repeater getMaster] getWidth]
    set height   [[$repeater getMaster] getHeight]
    set left     [expr {min(max(int($sum_x / [llength $half] * $::micron), [$core xMin]), [$core xMax] - $width)}]
    set bottom   [expr {min(max(int($sum_y / [llength $half] * $::micron), [$core yMin]), [$core yMax] - $height)}]
    $repeater setLocation $left $bottom
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $trunk
    set top_net [odb::dbNet_create $block clock_core_trunk_${index}_net]
    $top_net setSigType CLOCK
    [$repeater findITerm X] connect $top_net
    foreach node $half {
        [lindex $node 0] disconnect
        [lindex $node 0] connect $top_net
    }
    lappend ::clock_cells $repeater
    puts [format "clock_tree.tcl: trunk repeater %d at (%.0f, %.0f) um for %d top nodes" \
        $index [expr {$left / $::micron}] [expr {$bottom / $::micron}] [llength $half]]
}

# The read registers' leaves sit behind one delay buffer each, so that they
# all lag the other registers alike. A second-level inverter that drives
# few of those buffers came out as inv_1 and clocked its read registers
# 0.15 ns after the others, the block's latest sinks (run r46), so each
# inverter above the delay buffers is at least inv_4.
set widened 0
foreach inst $::clock_cells {
    if {![string match clock_core_2_* [$inst getName]] ||
        [lsearch -exact {sg13g2_inv_1 sg13g2_inv_2} [[$inst getMaster] getName]] < 0} {
        continue
    }
    foreach load [[[output_iterm $inst] getNet] getITerms] {
        if {[$load isInputSignal] && [string match clock_core_delay_* [[$load getInst] getName]]} {
            $inst swapMaster [$db findMaster sg13g2_inv_4]
            incr widened
            break
        }
    }
}
puts "clock_tree.tcl: $widened inverters above the read registers' delay buffers widened to inv_4"

# The read registers lag the others by their delay buffer alone, so their
# leaf inverters are inv_2, which leaves the delay buffer as the lag. On
# inv_1, the latest read registers of the eight-lane block came 0.05 to
# 0.07 ns beyond the 1.8 ns aim (run r47).
set read_leaf_inverters 0
foreach inst $::clock_cells {
    if {![string match clock_core_1_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_inv_1"} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    foreach driver [$input getITerms] {
        if {[$driver isOutputSignal] && [string match clock_core_delay_* [[$driver getInst] getName]]} {
            $inst swapMaster [$db findMaster sg13g2_inv_2]
            incr read_leaf_inverters
            break
        }
    }
}
puts "clock_tree.tcl: $read_leaf_inverters leaf inverters of the read registers on inv_2"

# -----------------------------------------------------------------------------
# Leaf slew
# -----------------------------------------------------------------------------
# The sign-off holds the registers' clock pins to 150 ps at the typical
# corner. Before routing, the timer's estimate at the slow corner reads such
# a leaf 1.4 to 2.2 times higher, and no leaf under 0.235 ns passed 150 ps
# once routed (run r20). A leaf inverter whose estimate passes 0.22 ns
# therefore goes up one size, which left the worst pin at 147 ps (run r19).
# At 0.22 ns a lane's leaf still reached 155 ps (run r25), so the step is
# taken from 0.21 ns.
set leaf_slew 0.21
set larger    {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set resized 0
foreach inst $::clock_cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^clock_[a-z0-9]+_1_} [$inst getName]] || ![dict exists $larger $master]} {
        continue
    }
    if {[get_property [get_pins [$inst getName]/Y] slew_max] > $leaf_slew} {
        $inst swapMaster [$db findMaster [dict get $larger $master]]
        incr resized
    }
}
unset_propagated_clock [all_clocks]
puts "clock_tree.tcl: $resized leaf inverters one size up for slew"

# -----------------------------------------------------------------------------
# Group balance
# -----------------------------------------------------------------------------
# Every group lies the same number of cells below the port, yet the large
# gated groups, the coefficient file and the ingress datapath, came 0.2 to
# 0.3 ns ahead of the core tree's registers, while the skew limit counts
# every sink (run r25). So a gated group whose median arrival lies more than
# 0.08 ns before the registers' median, by the timer's estimate at the slow
# corner, gets one buffer in front of its gate, and again, at most three.
# The ingress FIFO, which feeds the clip list, then comes later than the
# macro, which its hold needs. Its group takes buffers until its median is
# within 0.02 ns of the registers', since at 0.036 and 0.061 ns before it
# the clip list's hold at the fast corner came to -0.022 and +0.024 ns once
# routed, against +0.082 ns at 0.016 ns before it (runs r46 and r47).
proc median_arrival {names} {
    set arrivals [lsort -real [lmap name $names { get_property [get_pins $name] arrival_max_rise }]]
    lindex $arrivals [expr {[llength $arrivals] / 2}]
}

set_propagated_clock [all_clocks]
set gate_delays [dict create]
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set target [median_arrival [concat $core_names {*}[dict values $::group_sinks]]]
    set added 0
    dict for {gate names} $::group_sinks {
        set median [median_arrival $names]
        set early  [expr {$gate eq {u_ingress.datapath_gate.gate} ? 0.02 : 0.08}]
        if {$median >= $target - $early} {
            continue
        }
        set inst   [$block findInst $gate]
        set clock  [$inst findITerm CLK]
        set master [$db findMaster sg13g2_buf_2]
        set index  [incr ::clock_count(balance)]
        set buffer [odb::dbInst_create $block $master clock_balance_${index}]
        lassign [$inst getLocation] x y
        $buffer setLocation [expr {max($x - [$master getWidth], [$core xMin])}] $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clock_balance_${index}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$clock getNet]
        $clock disconnect
        $clock connect $net
        [$buffer findITerm X] connect $net
        lappend ::clock_cells $buffer
        dict incr gate_delays $gate
        puts [format "clock_tree.tcl: round %d, %s median %.3f ns against %.3f ns, one buffer more" \
            $round $gate $median $target]
        incr added
    }
    if {$added == 0} {
        break
    }
}
# A group more than 0.05 ns after the registers' median has its inverters
# above the leaves one size up. The lanes farthest from their gates' tap on
# the trunk came last, with 0.33 ns in an inv_8 at the second level (run
# r25), and the latest sink is held to 1.8 ns at 120 MHz. At 0.1 ns, lanes
# 0.05 to 0.07 ns late by this estimate were left as they were, and their
# tails set the derivative's skew at 0.652 ns once routed (run r46).
estimate_parasitics -placement
set target [median_arrival [concat $core_names {*}[dict values $::group_sinks]]]
set larger_inverter {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16}
dict for {gate names} $::group_sinks {
    set median [median_arrival $names]
    if {$median <= $target + 0.05} {
        continue
    }
    set drivers [dict create]
    foreach name $names {
        set slash    [string last / $name]
        set sink     [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        set leaf_net [[$sink findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set above [[[$iterm getInst] findITerm A] getNet]
                foreach driver [$above getITerms] {
                    if {[$driver isOutputSignal]} {
                        dict set drivers [[$driver getInst] getName] 1
                    }
                }
            }
        }
    }
    set resized 0
    foreach name [dict keys $drivers] {
        set inst   [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {[dict exists $larger_inverter $master]} {
            $inst swapMaster [$db findMaster [dict get $larger_inverter $master]]
            incr resized
        }
    }
    puts [format "clock_tree.tcl: %s median %.3f ns against %.3f ns, %d inverters of the second level one size up" \
        $gate $median $target $resized]
}

estimate_parasitics -placement
set target [median_arrival [concat $core_names {*}[dict values $::group_sinks]]]
dict for {gate names} $::group_sinks {
    puts [format "clock_tree.tcl: %-40s median %.3f ns, registers' median %.3f ns, %d delay buffers" \
        $gate [median_arrival $names] $target [expr {[dict exists $gate_delays $gate] ? [dict get $gate_delays $gate] : 0}]]
}
unset_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Keep
# -----------------------------------------------------------------------------
# Every net of the trees keeps twice the spacing to its neighbours, which
# lowers its coupling capacitance and so the trees' switching power.
create_ndr -name clock_spacing -spacing *2
foreach inst $::clock_cells {
    $inst setDoNotTouch 1
    assign_ndr -ndr clock_spacing -net [[[output_iterm $inst] getNet] getName]
}
set counts {}
foreach inst $::clock_cells {
    dict incr counts [[$inst getMaster] getName]
}
puts "clock_tree.tcl: [llength $::clock_cells] cells, [expr {$level + 1}] levels below the port on clk_core: $counts"
