# BBMUX ECO round on the routed database: timing repair on extracted wires and the nets of the
# last DRC markers, rerouted incrementally
source [file join [file dirname [info script]] config.tcl]

# Results repeat exactly only at one thread count, so it is fixed here and not taken from the make call.
set_thread_count 4
read_db $build_dir/route/route.odb

# Corners, modes and reports
source [file join [file dirname [info script]] route_common.tcl]
set delay_cell sg13g2_dlygate4sd3_1

# Parasitics
# The routed wires are extracted here. Sign-off's own parasitics belong to the last final layout,
# which the round is about to change, so reading them made a rerun depend on the run before.
define_scenes
extract_parasitics -ext_model_file $rules_file -for_timing
report_slack eco "routed"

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
repair_design -slew_margin 10
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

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

# Hold buffers and delay cells come after the design repair, so their slew is repaired once more
repair_design -slew_margin 10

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

# Decap ahead of detailed routing
# Metal1 that the old routes left over a former filler keeps decap out of a few of the gaps that
# the round opens. The nets of the cells beside those gaps are rerouted too, and a second pass
# puts decap in them.
insert_decap eco
set decap_width [[[ord::get_db] findMaster sg13g2_decap_4] getWidth]
array set row_cells {}
foreach inst [$block getInsts] {
    if {[string match CORE* [[$inst getMaster] getType]]} {
        set box [$inst getBBox]
        lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
    }
}
set gaps {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set position [$box xMin]
    set left NULL
    set cells [expr {[info exists row_cells([$box yMin])] ? $row_cells([$box yMin]) : {}}]
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x1 x2 inst
        if {$x2 <= [$box xMin] || $x1 >= [$box xMax]} {
            continue
        }
        if {$x1 - $position >= $decap_width} {
            lappend gaps [list $left $inst]
        }
        set position [expr {max($position, $x2)}]
        set left $inst
    }
    if {[$box xMax] - $position >= $decap_width} {
        lappend gaps [list $left NULL]
    }
}

set beside {}
foreach gap $gaps {
    foreach inst $gap {
        if {$inst == "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend beside [$net getName]
            }
        }
    }
}
puts "eco: [llength $gaps] gaps without decap, [llength $beside] nets beside them rerouted"
if {[llength $gaps] > 0} {
    insert_decap eco
}
global_route -end_incremental

# Detailed route, antennas and filler, as in routing
file mkdir $build_dir/eco
detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1
if {[check_antennas] > 0} {
    repair_antennas $diode -ratio_margin 20
    detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1
    check_antennas
}
puts "eco: [detailed_route_num_drvs] violations after detailed routing"
insert_filler

save_stage eco

extract_parasitics -ext_model_file $rules_file -for_timing
report_extracted eco "after the round, our own extraction"
