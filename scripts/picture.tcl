# Layout picture of a DEF, for runs/ and the README
# Run: openroad -exit -no_splash scripts/picture.tcl with BBMUX_DEF and BBMUX_PNG set

source [file join [file dirname [info script]] .. flow config.tcl]
read_views
read_def $::env(BBMUX_DEF)

set width 1200
if {[info exists ::env(BBMUX_PNG_WIDTH)]} {
    set width $::env(BBMUX_PNG_WIDTH)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(BBMUX_PNG)
