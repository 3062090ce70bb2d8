# BBMUX clock tree on sign-off's parasitics: insertion delay and skew of clk, and clock-path slew
source [file join [file dirname [info script]] layout.tcl]

set insertion_limit 3.5
set skew_limit 0.6
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set tree_modes {func capture}
set test_clock_muxes {in_clk u_core.u_clk_rst.u_in_clk_mux.u_mux spi_sclk u_core.u_clk_rst.u_spi_clk_mux.u_mux}

# Libraries of each corner, as signoff/bbmux_common.toml names the corners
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

# Modes and their SDC files from the sign-off configuration's modes (BBMUX_MODES, BBMUX's by default)
set modes_file [expr {[info exists ::env(BBMUX_MODES)] ? $::env(BBMUX_MODES) : "signoff/bbmux_modes.toml"}]

proc modes {} {
    global tree_modes modes_file
    set in [open $modes_file]
    set text [read $in]
    close $in
    set modes {}
    foreach {all name files} [regexp -all -inline {\[\[mode\]\]\s*name\s*=\s*"([^"]+)"\s*sdc\s*=\s*\[([^\]]*)\]} $text] {
        dict set modes $name [regexp -all -inline {[^\s",]+} $files]
    }
    foreach mode $tree_modes {
        if {![dict exists $modes $mode]} {
            error "$modes_file has no mode $mode"
        }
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
    global parasitics_dir
    load_layout
    read_libraries [corner_libs $corner]
    foreach file $files {
        read_sdc $file
    }
    set_operating_conditions -analysis_type on_chip_variation
    read_spef $parasitics_dir/$corner.spef
    set_propagated_clock [all_clocks]
}

# Nets and pins of a clock network, from the given nets through pads, buffers, inverters, muxes
# and clock gates to the clock pins of the registers and macros. Liberty's clock pins alone would
# leave out the buffers of the tree. Nets of the chip's ports are left out, because the board
# sets their delay and slew.
proc clock_network {queue} {
    array set seen {}
    set nets {}
    set names {}
    while {[llength $queue] > 0} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {$net == "NULL" || [info exists seen([$net getName])]} {
            continue
        }
        set seen([$net getName]) 1
        set board [expr {[llength [$net getBTerms]] > 0}]
        if {!$board} {
            lappend nets $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {!$board} {
                lappend names [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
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
    return [list $nets [lsort -unique $names]]
}

proc clock_source_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm != "NULL"} {
                lappend nets [$bterm getNet]
            } else {
                lappend nets [[sta::sta_to_db_pin $source] getNet]
            }
        }
    }
    return $nets
}

# Driver pins without parasitics, as the timer lists them
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set drivers {}
    set counts 0
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
            incr counts
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            dict set drivers [string map {\\ {}} $name] 1
        } elseif {[string trim $line] != ""} {
            error "unexpected line in the annotation report: $line"
        }
    }
    if {$counts != 2} {
        error "the annotation report has $counts of its 2 counts"
    }
    return $drivers
}

proc annotation {scene nets} {
    global parasitics_dir
    if {[catch {unannotated_drivers} bare]} {
        report 0 "annotation $scene" $bare
        return
    }
    set missing {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[$iterm isOutputSignal] && [dict exists $bare $name]} {
                lappend missing [$net getName]
            }
        }
    }
    set text "[llength $missing] of [llength $nets] clock nets have no parasitics in $parasitics_dir"
    if {[llength $missing] > 0} {
        append text ", among them [join [lrange $missing 0 2] {, }]"
    }
    report [expr {[llength $missing] == 0 && [llength $nets] > 0}] "annotation $scene" $text
}

# Insertion delay and skew of clk. Arrivals are those of the rising edge at each sink pin,
# counted from the pad pin of the clk pad, late ones from its late arrival and early ones from
# its early arrival. A lockup latch, whose gate is active low, counts with that rising edge,
# which closes it.
proc tree {mode scene} {
    global insertion_limit skew_limit test_clock_muxes
    if {[catch {get_pins "[[pad_of clk] getName]/pad"} pad_pin]} {
        report 0 "insertion $scene" $pad_pin
        return
    }
    set start_late [get_property $pad_pin arrival_max_rise]
    set start_early [get_property $pad_pin arrival_min_rise]

    # Sinks behind the test clock muxes
    set block [ord::get_db_block]
    set domain_sinks {}
    dict for {domain mux} $test_clock_muxes {
        set inst [$block findInst $mux]
        if {$inst == "NULL"} {
            report 0 "skew $scene" "no test clock mux $mux"
            return
        }
        foreach name [lindex [clock_network [list [[$inst findITerm X] getNet]]] 1] {
            dict set domain_sinks $name $domain
        }
    }

    set sinks [all_registers -clock_pins -clock clk]
    if {[llength $sinks] == 0} {
        report 0 "insertion $scene" "no register is clocked by clk"
        return
    }
    set all {}
    set core {}
    set early {}
    set macros {}
    set registers {}
    set domains {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        set late_arrival [expr {[get_property $pin arrival_max_rise] - $start_late}]
        set early_arrival [expr {[get_property $pin arrival_min_rise] - $start_early}]
        lappend all [list $late_arrival $name]
        if {[dict exists $domain_sinks $name]} {
            dict lappend domains [dict get $domain_sinks $name] $late_arrival
            continue
        }
        lappend core [list $late_arrival $name]
        lappend early [list $early_arrival $name]
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend macros $late_arrival
        } else {
            lappend registers $late_arrival
        }
    }
    set all [lsort -real -index 0 $all]
    set core [lsort -real -index 0 $core]
    set early [lsort -real -index 0 $early]

    lassign [lindex $all end] insertion latest
    report [expr {$insertion <= $insertion_limit}] "insertion $scene" \
        [format "%.3f ns from the clk pad to %s, late arrivals over %d sinks (limit %.1f ns)" \
            $insertion $latest [llength $all] $insertion_limit]

    if {[llength $core] == 0} {
        report 0 "skew $scene" "no sink of clk outside the test clock muxes"
        return
    }
    lassign [lindex $core 0] first first_name
    lassign [lindex $core end] last last_name
    set skew [expr {$last - $first}]
    set which [expr {$mode == "func" ? "sinks" : "core sinks"}]
    report [expr {$skew <= $skew_limit}] "skew $scene" \
        [format "%.3f ns over %d %s, late arrivals from %.3f ns at %s to %.3f ns at %s (limit %.1f ns)" \
            $skew [llength $core] $which $first $first_name $last $last_name $skew_limit]

    # Late minus early over the same sinks, without credit for the shared part of the tree
    lassign [lindex $early 0] earliest earliest_name
    puts [format "INFO window %s: %.3f ns from the earliest early arrival, %.3f ns at %s, to the latest late one" \
        $scene [expr {$last - $earliest}] $earliest $earliest_name]

    if {[llength $macros] > 0 && [llength $registers] > 0} {
        puts [format "INFO macros %s: %d SRAM clock pins from %.3f to %.3f ns, registers and latches from %.3f to %.3f ns" \
            $scene [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] \
            [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
    } else {
        report 0 "skew $scene" "[llength $macros] SRAM clock pins and [llength $registers] registers on clk"
    }

    if {[dict size $domains] > 0} {
        set text [format "the core's %d sinks from %.3f to %.3f ns" [llength $core] $first $last]
        dict for {domain arrivals} $domains {
            append text [format ", %s's %d from %.3f to %.3f ns" $domain [llength $arrivals] \
                [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        }
        puts "INFO domains $scene: $text"
        puts [format "INFO spread %s: %.3f ns over all %d sinks; the specification bounds the core's sinks only" \
            $scene [expr {[lindex $all end 0] - [lindex $all 0 0]}] [llength $all]]
    } elseif {$mode != "func"} {
        report 0 "skew $scene" "no sink of clk behind the test clock muxes"
    }
}

proc slew {scene pins limit} {
    set worst 0.0
    set worst_pin ""
    set over 0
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
    report [expr {$over == 0 && [llength $pins] > 0}] "clock_slew $scene" \
        [format "worst %.3f ns at %s, %d of %d clock-tree pins over %.3f ns" $worst $worst_pin $over [llength $pins] $limit]
}

set parasitics_dir [expr {[info exists ::env(BBMUX_PARASITICS)] ? $::env(BBMUX_PARASITICS) : "build/signoff/bbmux/parasitics"}]

# One mode at one corner, run as a session of its own
if {[info exists ::env(BBMUX_CLOCK_SCENE)]} {
    lassign $::env(BBMUX_CLOCK_SCENE) mode corner
    set files [dict get [modes] $mode]
    set scene "$mode $corner"
    load_timing $corner $files

    lassign [clock_network [clock_source_nets]] nets names
    annotation $scene $nets

    if {$mode in $tree_modes} {
        tree $mode $scene
    }

    set limits [clock_path_limits $files]
    if {[llength $limits] > 0} {
        set pins {}
        foreach name $names {
            lappend pins {*}[get_pins -quiet [list $name]]
        }
        slew $scene $pins [tcl::mathfunc::min {*}$limits]
    }
    finish_report clock_scene
    exit 0
}

# Sign-off's parasitics of each corner, written after the final layout
set final_layouts [glob -nocomplain $build_dir/final/$top.def $build_dir/final/$top.odb]
set fresh {}
foreach corner $corners {
    set spef $parasitics_dir/$corner.spef
    if {![file exists $spef]} {
        report 0 "parasitics $corner" "$spef does not exist; sign-off writes it"
        continue
    }
    if {[llength $final_layouts] == 0} {
        report 0 "parasitics $corner" "no final layout in $build_dir/final to compare $spef with"
        continue
    }
    set newer {}
    foreach layout $final_layouts {
        if {[file mtime $layout] > [file mtime $spef]} {
            lappend newer $layout
        }
    }
    if {[llength $newer] > 0} {
        report 0 "parasitics $corner" "$spef is older than [join $newer { and }]; sign-off must run again"
        continue
    }
    report 1 "parasitics $corner" "$spef, written after [join $final_layouts { and }]"
    lappend fresh $corner
}

# Insertion and skew in the tree modes, and clock-path slew wherever a mode's SDC bounds it
if {[catch {modes} modes]} {
    report 0 modes $modes
    finish_report clock_tree
}
set bounded 0
foreach {mode files} $modes {
    set limited [expr {[llength [clock_path_limits $files]] > 0}]
    incr bounded $limited
    if {!$limited && $mode ni $tree_modes} {
        continue
    }
    set expected annotation
    if {$mode in $tree_modes} {
        lappend expected insertion skew
    }
    if {$limited} {
        lappend expected clock_slew
    }
    foreach corner $fresh {
        set ::env(BBMUX_CLOCK_SCENE) [list $mode $corner]
        set failed [catch {exec [info nameofexecutable] -exit -no_splash -no_init [info script] 2>@1} output]
        set results {}
        foreach line [split $output \n] {
            if {[regexp {^(PASS|FAIL|INFO) (\S+)} $line -> verdict name]} {
                puts $line
                lappend results $name
                if {$verdict == "FAIL"} {
                    incr misses
                    set failed 0
                }
            }
        }
        foreach name $expected {
            if {$name ni $results} {
                puts "FAIL $name $mode $corner: the session gave no result"
                incr misses
            }
        }
        if {$failed} {
            puts "FAIL clock_scene $mode $corner: the session failed without a result"
            incr misses
        }
    }
}
unset -nocomplain ::env(BBMUX_CLOCK_SCENE)
if {$bounded == 0} {
    puts "INFO clock_slew: no mode's SDC sets a clock-path max transition"
}

finish_report clock_tree
