# Layout picture of a DEF, for runs/ and the README
# Run: openroad -exit -no_splash scripts/picture.tcl with BBMUX_DEF and BBMUX_PNG set

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef [file join [file dirname [info script]] .. flow bondpad_bbmux.lef]
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(BBMUX_DEF)

set width 1200
if {[info exists ::env(BBMUX_PNG_WIDTH)]} {
    set width $::env(BBMUX_PNG_WIDTH)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(BBMUX_PNG)
