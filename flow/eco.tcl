# BBMUX ECO round on the routed database: timing repair on extracted wires and the nets of the
# last DRC markers, rerouted incrementally
source [file join [file dirname [info script]] config.tcl]

# Results repeat exactly only at one thread count, so it is fixed here and not taken from the make call.
set_thread_count 4
read_db $build_dir/route/route.odb

# Corners and modes
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
set ::clock_tree_built 1
set shift_sdc [file join [file dirname $sdc_file] bbmux_shift.sdc]
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc

# Parasitics
# Sign-off's own extraction of the last layout is used where it has run, since our extraction
# reads the rules at their nominal values. Otherwise the routed wires are extracted here.
set rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set_extraction_rules_file $rules_file
set spef_dir build/signoff/bbmux/parasitics
set slow_spef $spef_dir/slow_1p08V_125C.spef
set fast_spef $spef_dir/fast_1p32V_m40C.spef
set signoff_rc [expr {[file exists $slow_spef] && [file exists $fast_spef]}]
if {$signoff_rc} {
    read_spef -name slow_rc $slow_spef
    read_spef -name fast_rc $fast_spef
    define_scene slow -mode func -liberty $slow_libs -spef slow_rc
    define_scene fast -mode func -liberty $fast_libs -spef fast_rc
    define_scene shift_slow -mode shift -liberty $slow_libs -spef slow_rc
    define_scene shift_fast -mode shift -liberty $fast_libs -spef fast_rc
} else {
    define_scene slow -mode func -liberty $slow_libs
    define_scene fast -mode func -liberty $fast_libs
    define_scene shift_slow -mode shift -liberty $slow_libs
    define_scene shift_fast -mode shift -liberty $fast_libs
}
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
if {!$signoff_rc} {
    extract_parasitics -ext_model_file $rules_file -for_timing
}
puts "eco: parasitics from [expr {$signoff_rc ? "sign-off, $spef_dir" : "our own extraction"}]"

set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set block [ord::get_db_block]
set hold_margin 0.1
set delay_cell sg13g2_dlygate4sd3_1
set diode sg13g2_antennanp

proc pad_of {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad] && [[$iterm getMTerm] getName] == "pad"} {
            return $inst
        }
    }
    error "no pad on $port"
}

# Late arrival of clk at its registers and SRAM pins, from its pad, and the spread of the SRAM
# and output port pins against the mean
proc report_clk {tag} {
    set start [get_property [get_pins "[[pad_of clk] getName]/pad"] arrival_max_rise]
    set sram {}
    set port {}
    set all {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set value [expr {[get_property $pin arrival_max_rise] - $start}]
        lappend all $value
        if {[string match *u_sram.u_macro/* [get_full_name $pin]]} {
            lappend sram $value
        } elseif {[string match u_core.u_out_port.out_* [get_full_name $pin]]} {
            lappend port $value
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set all [lsort -real $all]
    set sram [lsort -real $sram]
    set port [lsort -real $port]
    puts [format "$tag: clk %.3f to %.3f ns from the pad, skew %.3f, SRAM pins %+.3f to %+.3f, output port %+.3f to %+.3f from the mean" \
        [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}] \
        [expr {[lindex $sram 0] - $mean}] [expr {[lindex $sram end] - $mean}] \
        [expr {[lindex $port 0] - $mean}] [expr {[lindex $port end] - $mean}]]
}

proc report_slack {title} {
    puts "eco: $title"
    foreach scene {slow fast shift_slow shift_fast} {
        report_checks -path_delay max -scenes $scene -format slack_only
        report_checks -path_delay min -scenes $scene -format slack_only
    }
    report_tns
    report_tns -min
}
report_slack "routed"

# The pins of every signal net and the place of every cell, to find what the round changes
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] == "CORE"} {
            dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
    }
    return $places
}

# Fillers and decap out, routes open for edits
remove_fillers
global_route -start_incremental
set pins_before [net_pins]
set places_before [cell_places]

# Repair on the extracted wires
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin

# Ends that hold repair leaves get a delay cell in front of the pin where setup can spare it,
# about 0.8 ns at the slow corner. Output ports are left to the padding of the clock tree stage.
set mended 0
foreach end [find_timing_paths -path_delay min -slack_max [expr {$hold_margin - 1e-4}] -group_path_count 500 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port] || [get_property $pin slack_max] < 1.0} {
        continue
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [get_full_name $pin] -buffer_name eco_hold -net_name eco_hold
    incr mended
}
puts "eco: $mended hold ends mended by hand"

# Only new and resized cells move in legalization.
set locked {}
set places_now [cell_places]
dict for {name place} $places_now {
    if {[dict exists $places_before $name] && [lindex [dict get $places_before $name] 0] == [lindex $place 0]} {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] == "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Wires of the nets whose pins changed or moved, and of the nets at the last DRC markers
set pins_after [net_pins]
set moved {}
dict for {name place} [cell_places] {
    if {![dict exists $places_before $name] || [dict get $places_before $name] != $place} {
        lappend moved $name
    }
}
set touched {}
dict for {name names} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $names} {
        lappend touched $name
    }
}
foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial]} {
            lappend touched [$net getName]
        }
    }
}
set markers 0
if {[file exists $build_dir/route/drc.rpt]} {
    set report [open $build_dir/route/drc.rpt]
    foreach line [split [read $report] \n] {
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet [string map {\\ ""} $name]]
            if {$net != "NULL" && ![$net isSpecial]} {
                lappend touched [$net getName]
                incr markers
            }
        }
    }
    close $report
}
set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $moved] cells new, resized or moved, $markers signal nets at DRC markers, [llength $touched] nets rerouted"
global_route -end_incremental

# Decap, detailed route, antennas and filler, as in routing
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
global_connect
file mkdir $build_dir/eco
detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1
if {[check_antennas] > 0} {
    repair_antennas $diode -ratio_margin 20
    detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1
    check_antennas
}
puts "eco: [detailed_route_num_drvs] violations after detailed routing"
filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

save_stage eco

extract_parasitics -ext_model_file $rules_file -for_timing
report_slack "after the round, our own extraction"
set_mode func
report_clk eco
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
report_design_area
