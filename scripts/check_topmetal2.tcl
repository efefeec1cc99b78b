# =============================================================================
# check_topmetal2.tcl    No TopMetal2 drawn in the block
# =============================================================================

# TopMetal2 belongs to the chip, so the block holds no shape on it and no
# TopVia2 cut up to it. The rule on spacing between wide TopMetal2 lines then
# has nothing to measure.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech  [$block getTech]
set found {}

set forbidden {}
foreach name {TopMetal2 TopVia2} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        puts "FAIL topmetal2: the technology has no layer $name"
        exit 1
    }
    lappend forbidden $layer
}

proc on_forbidden {box} {
    global forbidden
    if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            set via [$box getBlockVia]
        }
        set layers [list [$via getTopLayer] [$via getBottomLayer]]
    } else {
        set layers [list [$box getTechLayer]]
    }
    foreach layer $layers {
        if {$layer in $forbidden} {
            return 1
        }
    }
    return 0
}

# -----------------------------------------------------------------------------
# Supply and signal wiring
# -----------------------------------------------------------------------------
set shape [odb::dbShape]
set walk  [odb::dbWireShapeItr]
set nets  0
foreach net [$block getNets] {
    incr nets
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[on_forbidden $box]} {
                lappend found "special wire of [$net getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            set via    [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set layers [list [$via getTopLayer] [$via getBottomLayer]]
        } else {
            set layers [list [$shape getTechLayer]]
        }
        if {[lindex $layers 0] in $forbidden || [lindex $layers end] in $forbidden} {
            lappend found "wire of [$net getName]"
        }
    }
}

# -----------------------------------------------------------------------------
# Pins and cell views
# -----------------------------------------------------------------------------
foreach terminal [$block getBTerms] {
    foreach pin [$terminal getBPins] {
        foreach box [$pin getBoxes] {
            if {[on_forbidden $box]} {
                lappend found "pin [$terminal getName]"
            }
        }
    }
}

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        if {[on_forbidden $box]} {
            lappend found "view of $name"
            break
        }
    }
}

# -----------------------------------------------------------------------------
# Stream
# -----------------------------------------------------------------------------
# A GDS LAYER record is the bytes 00 06 0D 02 and the layer as a 16-bit
# number: 134 is TopMetal2, 133 TopVia2. The byte search alone can match
# inside coordinates, so a hit is confirmed by walking the records.
set streamed "not read"
if {[info exists ::env(GDS)]} {
    set stream [open $::env(GDS) rb]
    set data   [read $stream]
    close $stream
    if {[string length $data] < 4 || [string range $data 0 3] ne "\x00\x06\x00\x02"} {
        puts "FAIL topmetal2: $::env(GDS) is not a GDS stream"
        exit 1
    }
    set layers {}
    if {[string first "\x00\x06\x0d\x02\x00\x86" $data] >= 0 || [string first "\x00\x06\x0d\x02\x00\x85" $data] >= 0} {
        set offset 0
        set size   [string length $data]
        while {$offset + 4 <= $size} {
            binary scan $data @${offset}Sucuc length type kind
            if {$length < 4} {
                puts "FAIL topmetal2: unreadable record at byte $offset of $::env(GDS)"
                exit 1
            }
            if {$type == 0x0d && $length == 6} {
                binary scan $data @[expr {$offset + 4}]S layer
                if {$layer in {133 134}} {
                    dict incr layers $layer
                }
            }
            incr offset $length
        }
    }
    dict for {layer count} $layers {
        lappend found "$count GDS elements on layer $layer"
    }
    set streamed "[string length $data] bytes of [file tail $::env(GDS)] read"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {[llength $found]} {
    puts "FAIL topmetal2: [llength $found] shapes on TopMetal2 or TopVia2"
    foreach item [lrange [lsort -unique $found] 0 9] {
        puts "     $item"
    }
    exit 1
}
puts "PASS topmetal2: no shape on TopMetal2 or TopVia2 in $nets nets, [llength [$block getBTerms]] pins,\
      [dict size $masters] cell views; GDS $streamed"
