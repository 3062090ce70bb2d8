# BBMUX Liberty view of one sign-off corner (BBMUX_VIEW_CORNER, NAME=ROLE) in functional mode
source [file join [file dirname [info script]] .. flow config.tcl]

set typ_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach sram $sram_masters {
    lappend typ_libs $kit_dir/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
set role_libs [dict create slow $slow_libs typical $typ_libs fast $fast_libs]

lassign [split $::env(BBMUX_VIEW_CORNER) =] corner role
if {![dict exists $role_libs $role]} {
    error "views: corner $corner has the role '$role', which has no libraries"
}
set views_dir $build_dir/views
set start [clock seconds]

# One corner a session, because with several corners loaded the model of the fast corner gets the
# slow clock-to-output delays.
set_thread_count $threads
read_db $build_dir/final/$top.odb
foreach lib [dict get $role_libs $role] {
    read_liberty $lib
}

# The functional constraints as the SDC view has them, less the board's driving cell, which
# would otherwise be counted into every arc from an input
set in [open $views_dir/${top}_func.sdc]
set sdc_file $views_dir/${top}_func_$corner.tmp
set out [open $sdc_file w]
set dropped 0
while {[gets $in line] >= 0} {
    if {[string match set_driving_cell* $line] && [string index $line end] != "\\"} {
        incr dropped
        continue
    }
    if {[string match *set_driving_cell* $line]} {
        error "views: a set_driving_cell line that the filter does not take: $line"
    }
    puts $out $line
}
close $in
close $out
puts "views: $dropped set_driving_cell lines left out"
read_sdc $sdc_file
file delete $sdc_file

read_spef $views_dir/${top}_$corner.spef
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib
puts [format "views: Liberty at %s written in %d s" $corner [expr {[clock seconds] - $start}]]
