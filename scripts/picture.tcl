# =============================================================================
# picture.tcl    Layout picture of a placed design
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {512x32 256x32 64x64} {
    read_lef $sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros and pins, without the supply grid
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
