# BBMUX hand-off views read back by the layout tool: SDC of every mode, Liberty and LEF
source [file join [file dirname [info script]] layout.tcl]

set views_dir [expr {[info exists ::env(BBMUX_VIEWS_DIR)] ? $::env(BBMUX_VIEWS_DIR) : "$build_dir/views"}]
set_thread_count $threads
read_db $build_dir/final/$top.odb
foreach lib $slow_libs {
    read_liberty $lib
}

# SDC: read into a mode of its own and written again, it must come out as it went in
proc body {path} {
    set in [open $path]
    set lines {}
    foreach line [split [read $in] \n] {
        if {![string match #* $line]} {
            lappend lines $line
        }
    }
    close $in
    return $lines
}

foreach entry $::env(BBMUX_VIEW_MODES) {
    set mode [lindex [split $entry =] 0]
    set view $views_dir/${top}_$mode.sdc
    set again $views_dir/${top}_$mode.again.tmp
    if {[catch {
        read_sdc -mode check_$mode $view
        write_sdc -mode check_$mode $again
    } message]} {
        report 0 sdc_read_$mode "$view not read: $message"
        continue
    }
    set written [body $view]
    set read_back [body $again]
    file delete $again
    set differ 0
    foreach line $written other $read_back {
        if {$line != $other} {
            incr differ
        }
    }
    report [expr {$differ == 0 && [llength $written] > 10}] sdc_read_$mode \
        "[llength $written] lines, $differ differ when read back and written again"
}

# Liberty: each view is read by the timer and has the signal ports of the design
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] == "SIGNAL"} {
        incr ports
    }
}
foreach entry $::env(BBMUX_VIEW_CORNERS) {
    set corner [lindex [split $entry =] 0]
    set view $views_dir/${top}_$corner.lib
    if {[catch {read_liberty $view} message]} {
        report 0 liberty_read_$corner "$view not read: $message"
        continue
    }
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    set pins [expr {[llength $cell] ? [llength [get_lib_pins -quiet ${top}_$corner/$top/*]] : 0}]
    report [expr {[llength $cell] == 1 && $pins == $ports}] liberty_read_$corner \
        "cell $top read with $pins pins for $ports signal ports"
}

# LEF: the abstract is read as a master with a pin for every port
set view $views_dir/$top.lef
if {[catch {read_lef $view} message]} {
    report 0 lef_read "$view not read: $message"
} else {
    set master "NULL"
    foreach lib [[ord::get_db] getLibs] {
        if {[$lib findMaster $top] != "NULL"} {
            set master [$lib findMaster $top]
        }
    }
    set pins [expr {$master == "NULL" ? 0 : [llength [$master getMTerms]]}]
    set terms [llength [[ord::get_db_block] getBTerms]]
    report [expr {$pins == $terms}] lef_read "master $top read with $pins pins for $terms ports"
}

finish_report check_views
