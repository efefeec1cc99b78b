# =============================================================================
# picture.tcl    Layout picture from a DEF
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {512x32 256x32 64x64} {
    read_lef $sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros, pins and wires, without the supply grid
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 700}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
