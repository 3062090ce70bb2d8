# Layout loading and result lines for the sign-off scripts
source [file join [file dirname [info script]] .. flow config.tcl]

# BBMUX_CHECK_LAYOUT names the database or DEF; the final database by default.
proc load_layout {} {
    global build_dir top threads
    set_thread_count $threads
    set layout [expr {[info exists ::env(BBMUX_CHECK_LAYOUT)] ? $::env(BBMUX_CHECK_LAYOUT) : "$build_dir/final/$top.odb"}]
    if {![file exists $layout]} {
        puts "FAIL layout: $layout does not exist"
        exit 1
    }
    if {[file extension $layout] == ".odb"} {
        read_db $layout
    } else {
        read_views
        read_def $layout
    }
    return $layout
}

# Reports go to BBMUX_CHECK_DIR, or beside the layout
proc report_dir {layout} {
    set dir [expr {[info exists ::env(BBMUX_CHECK_DIR)] ? $::env(BBMUX_CHECK_DIR) : [file dirname $layout]}]
    file mkdir $dir
    return $dir
}

# Parasitics: extracted with the kit's rules once the layout is routed, estimated before
proc load_parasitics {} {
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] != "NULL"} {
            extract_parasitics -for_timing -ext_model_file $rules
            return
        }
    }
    puts "INFO parasitics: the layout has no routing, so wires are estimated from the placement"
    estimate_parasitics -placement
}

set misses 0

proc report {ok name text} {
    global misses
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr misses
    }
}

proc finish_report {script} {
    global misses
    if {$misses > 0} {
        puts "$script: $misses checks missed"
        exit 1
    }
    puts "$script: all checks passed"
}

proc um {value} {
    return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
