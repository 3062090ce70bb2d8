# BBMUX clock tree: insertion delay and skew of clk at the slow corner, and clock-path slew
# wherever a mode's SDC bounds it
source [file join [file dirname [info script]] layout.tcl]

set insertion_limit 3.5
set skew_limit 0.6

# Libraries of each corner, as signoff/bbmux.toml names the corners
proc corner_libs {corner} {
    global kit_dir sram_masters
    switch $corner {
        slow_1p08V_125C {set cells slow_1p08V_125C; set pads slow_1p08V_3p0V_125C; set srams slow_1p08V_125C}
        typ_1p20V_25C {set cells typ_1p20V_25C; set pads typ_1p2V_3p3V_25C; set srams typ_1p20V_25C}
        fast_1p32V_m40C {set cells fast_1p32V_m40C; set pads fast_1p32V_3p6V_m40C; set srams fast_1p32V_m55C}
        default {error "no libraries for corner $corner"}
    }
    set libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib $kit_dir/sg13g2_io/lib/sg13g2_io_$pads.lib]
    foreach sram $sram_masters {
        lappend libs $kit_dir/sg13g2_sram/lib/${sram}_$srams.lib
    }
    return $libs
}

# Modes and their SDC files from the sign-off configuration
proc modes {} {
    set in [open signoff/bbmux.toml]
    set text [read $in]
    close $in
    set modes {}
    foreach {all name files} [regexp -all -inline {\[\[mode\]\]\s*name\s*=\s*"([^"]+)"\s*sdc\s*=\s*\[([^\]]*)\]} $text] {
        lappend modes $name [regexp -all -inline {[^\s",]+} $files]
    }
    return $modes
}

# Clock-path transition limits that a mode's SDC sets, read in a bare interpreter where every
# other command does nothing
proc clock_path_limits {files} {
    set sdc [interp create]
    $sdc eval {
        set limits {}
        proc unknown {args} {return ""}
        proc set_max_transition {args} {
            global limits
            if {[lsearch -exact $args -clock_path] >= 0} {
                foreach word $args {
                    if {[string is double -strict $word]} {
                        lappend limits $word
                    }
                }
            }
        }
    }
    foreach file $files {
        $sdc eval [list source $file]
    }
    set limits [$sdc eval {set limits}]
    interp delete $sdc
    return $limits
}

proc load_timing {corner files} {
    load_layout
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    foreach file $files {
        read_sdc $file
    }
    load_parasitics
    set_propagated_clock [all_clocks]
}

# Pins of every clock network, from the clock's source through pads, buffers, inverters, muxes
# and clock gates to the clock pins of the registers and macros. Liberty's clock pins alone would
# leave out the buffers of the tree. Pins on the nets of the chip's ports are left out, as for
# the insertion delay, because the board sets their slew.
proc clock_network_pins {} {
    set block [ord::get_db_block]
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm != "NULL"} {
                lappend queue [$bterm getNet]
            } else {
                lappend queue [[sta::sta_to_db_pin $source] getNet]
            }
        }
    }
    array set seen {}
    set names {}
    while {[llength $queue] > 0} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {$net == "NULL" || [info exists seen([$net getName])]} {
            continue
        }
        set seen([$net getName]) 1
        set board [expr {[llength [$net getBTerms]] > 0}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {!$board} {
                lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
            }
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|mux2|lgcp|slgcp|dlygate|IOPad)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    set pins {}
    foreach name [lsort -unique $names] {
        lappend pins {*}[get_pins -quiet [list $name]]
    }
    return $pins
}

# Clock-path slew of one mode at one corner, run as a session of its own
if {[info exists ::env(BBMUX_CLOCK_SCENE)]} {
    lassign $::env(BBMUX_CLOCK_SCENE) mode corner
    array set mode_files [modes]
    load_timing $corner $mode_files($mode)
    set limit [tcl::mathfunc::min {*}[clock_path_limits $mode_files($mode)]]
    set worst 0.0
    set worst_pin ""
    set over 0
    set pins [clock_network_pins]
    foreach pin $pins {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            incr over
        }
    }
    report [expr {$over == 0 && [llength $pins] > 0}] "clock_slew $mode $corner" \
        [format "worst %.3f ns at %s, %d of %d clock-tree pins over %.3f ns" $worst $worst_pin $over [llength $pins] $limit]
    finish_report clock_slew
    exit 0
}

# Insertion delay and skew over every clk sink, macro clock pins included, in the functional mode
array set mode_files [modes]
load_timing slow_1p08V_125C $mode_files(func)

# Arrivals count from the pad pin of the clk pad, so the board's driver is left out
set pad_pin ""
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad] && [[$iterm getMTerm] getName] == "pad"} {
        set pad_pin [get_pins "[[$iterm getInst] getName]/pad"]
    }
}
if {$pad_pin == ""} {
    report 0 insertion "no pad on the clk port"
    finish_report clock_tree
}
set start [get_property $pad_pin arrival_max_rise]

set sinks [all_registers -clock_pins -clock clk]
set earliest ""
set latest ""
set macro_arrivals {}
foreach pin $sinks {
    set arrival [expr {[get_property $pin arrival_max_rise] - $start}]
    set name [get_full_name $pin]
    if {$earliest == "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
    }
    if {$latest == "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
    }
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend macro_arrivals $arrival
    }
}
if {$latest == ""} {
    report 0 insertion "no register is clocked by clk"
    finish_report clock_tree
}
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
report [expr {$insertion <= $insertion_limit}] insertion \
    [format "%.3f ns from the clk pad to %s (limit %.1f ns), late arrivals at the slow corner" $insertion [lindex $latest 1] $insertion_limit]
report [expr {$skew <= $skew_limit}] skew \
    [format "%.3f ns over %d sinks, earliest %.3f ns at %s (limit %.1f ns)" $skew [llength $sinks] [lindex $earliest 0] [lindex $earliest 1] $skew_limit]
if {[llength $macro_arrivals] > 0} {
    puts [format "INFO macros: %d SRAM clock pins from %.3f to %.3f ns" [llength $macro_arrivals] \
        [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
}

# Clock-path slew, a session for each mode and corner whose SDC bounds it
set bounded 0
foreach {mode files} [modes] {
    if {[llength [clock_path_limits $files]] == 0} {
        continue
    }
    incr bounded
    foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
        set ::env(BBMUX_CLOCK_SCENE) [list $mode $corner]
        if {[catch {exec [info nameofexecutable] -exit -no_splash -no_init [info script] 2>@1} output]} {
            incr misses
        }
        foreach line [split $output \n] {
            if {[regexp {^(PASS|FAIL|INFO) } $line]} {
                puts $line
            }
        }
        if {![regexp {(PASS|FAIL) clock_slew} $output]} {
            puts "FAIL clock_slew $mode $corner: the session gave no result"
            incr misses
        }
    }
}
unset -nocomplain ::env(BBMUX_CLOCK_SCENE)
if {$bounded == 0} {
    puts "INFO clock_slew: no mode's SDC sets a clock-path max transition"
}

finish_report clock_tree
