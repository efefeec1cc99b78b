# =============================================================================
# decap.tcl    Decap cells on the free sites of the routed database
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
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
set prefix     $::env(DECAP_PREFIX)

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------
read_db $::env(DECAP_START_DB)

set db    [ord::get_db]
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]] || [string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        error "decap.tcl: the start already holds decap cell [$inst getName]"
    }
}

# Every wire as it stands, to show that none moves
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

# -----------------------------------------------------------------------------
# Decap cells
# -----------------------------------------------------------------------------
# The fill goes, and only fill: remove_fillers would take decap cells too,
# but the start holds none.
remove_fillers

set orients {N R0 FS MX FN MY S R180}
set sites [open $::env(DECAP_SITES)]
set placed 0
foreach line [split [read $sites] \n] {
    if {$line eq "" || [string match #* $line] || [string match name,* $line]} continue
    lassign [split $line ,] name master_name x y orient
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "decap.tcl: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "decap.tcl: cannot create $name" }
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed
}
close $sites
if {$placed == 0} { error "decap.tcl: no decap cell in $::env(DECAP_SITES)" }

# -----------------------------------------------------------------------------
# Fill and results
# -----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

set moved 0
dict for {name print} [wire_prints] {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $print} {
        puts "decap.tcl: wire of $name moved"
        incr moved
    }
}
if {$moved || [dict size $wires_before] != [dict size [wire_prints]]} {
    error "decap.tcl: $moved nets' wires changed"
}

set unpowered 0
foreach inst [$block getInsts] {
    if {![string match ${prefix}* [$inst getName]]} continue
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL"} { incr unpowered }
    }
}
if {$unpowered} { error "decap.tcl: $unpowered decap supply pins are unconnected" }

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts [format "decap.tcl: %d decap cells placed, every supply pin connected, no wire moved" $placed]
