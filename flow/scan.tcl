# =============================================================================
# scan.tcl    Scan twins for every flop
# =============================================================================

# This runs before the power grid, since scan replacement fails on this kit
# once the grid is built. The chains are stitched after the first global
# placement. Until then each SD loops back from the flop's own Q, so that no
# input floats and every flop holds its value in shift.
set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [$block findNet scan_en]

set swapped 0
set looped  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]

    # Scan twin under the same name
    if {[regexp {^sg13g2_(dfrbpq?_[12])$} $master -> kind]} {
        set name   [$inst getName]
        set joined {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set joined [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster sg13g2_s$kind] $name]
        dict for {pin net} $joined {
            [$inst findITerm $pin] connect $net
        }
        incr swapped
    } elseif {![string match sg13g2_sdf* $master]} {
        continue
    }

    # SE on scan_en, SD from the own Q
    foreach pin {SCE SCD} {
        [$inst findITerm $pin] disconnect
    }
    [$inst findITerm SCE] connect $scan_enable

    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$inst getName]_scan_loop]
    }
    [$inst findITerm SCD] connect [$output getNet]
    incr looped
}
puts "scan.tcl: $swapped flops replaced by their scan twins, $looped with SE on scan_en and SD looped"
