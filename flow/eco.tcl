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

# The grade's SRAM read clock on routed wires
# The lead of each packet SRAM's clock pin over its capture registers comes out smaller on the
# routed wires than the tree stage estimated. Buffers in front of the pin go, nearest the pin
# first, until the lead reaches sram_read_lead, as long as the pin stays inside the window of
# sram_read_window below the latest clk sink.
if {$sram_read_clock == "shared"} {
    set_mode func
    proc late {pin} {
        return [get_property [get_pins $pin] arrival_max_rise]
    }
    set latest -1e9
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    set floor [expr {$latest - $sram_read_window}]
    set chain_removed {}
    for {set index 0} {[set macro [$block findInst [format [string map {\\ {}} $capture_macro] $index]]] != "NULL"} {incr index} {
        set capture_first 1e9
        foreach register [get_pins -of_objects [get_cells [format "[string map {\\ {}} [lindex $capture_cells 0]]" $index]] -filter "name == CLK"] {
            set capture_first [expr {min($capture_first, [get_property $register arrival_max_rise])}]
        }
        set arrival [late "[$macro getName]/A_CLK"]
        set iterm [$macro findITerm A_CLK]
        set taken 0
        while {$capture_first - $arrival < $sram_read_lead} {
            set driver NULL
            foreach pin [[$iterm getNet] getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                }
            }
            if {$driver == "NULL" || ![string match clk_sram* [$driver getName]]} {
                break
            }
            set before [late "[$driver getName]/A"]
            if {$before < $floor} {
                break
            }
            lappend chain_removed [$driver getName]
            set arrival $before
            set iterm [$driver findITerm A]
            incr taken
        }
        puts [format "eco: %s leads its capture registers by %.3f ns with %d buffers fewer" [$macro getName] \
            [expr {$capture_first - $arrival}] $taken]
    }
    puts [format "eco: latest clk sink %.3f ns, SRAM clock pins kept above %.3f ns" $latest $floor]
    if {[llength $chain_removed] > 0} {
        remove_buffers {*}$chain_removed
    }

    # Where the window stops that, the capture registers come later instead: buffers behind
    # their clock gate delay all of them, about capture_delay_step each, as many as the lead
    # needs and as keep the registers below the latest clk sink.
    set capture_delay_cell sg13g2_buf_4
    set capture_delay_step 0.1
    set capture_delay_margin 0.03
    set delayed 0
    for {set index 0} {[set macro [$block findInst [format [string map {\\ {}} $capture_macro] $index]]] != "NULL"} {incr index} {
        set capture_first 1e9
        set capture_last -1e9
        foreach register [get_pins -of_objects [get_cells [format "[string map {\\ {}} [lindex $capture_cells 0]]" $index]] -filter "name == CLK"] {
            set capture_first [expr {min($capture_first, [get_property $register arrival_max_rise])}]
            set capture_last [expr {max($capture_last, [get_property $register arrival_max_rise])}]
        }
        set lead [expr {$capture_first - [late "[$macro getName]/A_CLK"]}]
        set wanted [expr {int(ceil(($sram_read_lead - $lead) / $capture_delay_step))}]
        set room [expr {int(floor(($latest - $capture_delay_margin - $capture_last) / $capture_delay_step))}]
        set count [expr {max(0, min($wanted, $room))}]
        set gate [$block findInst [format [string map {\\ {}} $capture_gate] $index]]
        set box [$gate getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set at [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $capture_delay_cell -net [[[$gate findITerm GCLK] getNet] getName] \
                -location $at -buffer_name clk_capture -net_name clk_capture
            incr delayed
        }
        puts [format "eco: %s leads by %.3f ns, its capture registers end %.3f ns below the latest sink: %d buffers behind the gate" \
            [$macro getName] $lead [expr {$latest - $capture_last}] $count]
    }
    puts "eco: $delayed buffers behind capture clock gates"
}

# Repair on the extracted wires
# BBMUX-120: weak drivers on long wires, with edges of 1.5 to 1.8 ns, read up to 0.45 ns slower
# on sign-off's parasitics than on our extraction (bist_fail_q[1] in the grade's first sign-off),
# so the grade's round sharpens every signal edge to 1.2 ns first.
if {$grade == 120} {
    set_max_transition 1.2 [current_design]
}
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
