# Holds a placed BBMUX layout to its floorplan and scan targets; exits 1 on any miss
source [file join [file dirname [info script]] .. flow config.tcl]

set layout [expr {[info exists ::env(BBMUX_CHECK_LAYOUT)] ? $::env(BBMUX_CHECK_LAYOUT) : "$build_dir/place/place.def"}]
if {[file extension $layout] == ".odb"} {
    read_db $layout
} else {
    read_views
    read_def $layout
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

proc um {value} {
    return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization at the floorplan
# Cells that placement adds (repair buffers, spare groups, lockup latches) are left out, and flops not yet
# swapped count at the size of their scan twin, as the floorplan counts them.
array set twin $scan_twins
set cell_area 0
set macro_area 0
set added_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists twin([$master getName])]} {
        set master [$db findMaster $twin([$master getName])]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* [$master getType]]} {
        if {[regexp {^(rebuffer|spare_|scan_lockup_)} [$inst getName]]} {
            set added_area [expr {$added_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set placed [expr {100.0 * ($cell_area + $added_area + $macro_area) / $core_area}]
report [expr {abs($utilization - $core_utilization) <= 1.0}] utilization \
    [format "%.2f%% of a %s x %s um core at the floorplan (target %.0f%% within a point), %.2f%% with what placement added" \
        $utilization [um [$core dx]] [um [$core dy]] $core_utilization $placed]

# SRAM rows
proc stream_of {inst} {
    return [lindex [regexp -all -inline {\d+} [$inst getName]] end]
}
set packet {}
set meta {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name == [lindex $sram_masters 0]} {
        lappend packet [list [stream_of $inst] $inst]
    } elseif {$name == [lindex $sram_masters 1]} {
        lappend meta [list [stream_of $inst] $inst]
    }
}
set packet [lsort -integer -index 0 $packet]
set meta [lsort -integer -index 0 $meta]
report [expr {[llength $packet] == 8 && [llength $meta] == 2}] macros "[llength $packet] packet and [llength $meta] metadata SRAMs"

set grid [[$db getTech] getManufacturingGrid]
foreach entry [concat $packet $meta] {
    lassign $entry stream inst
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    report [expr {$x % $grid == 0 && $y % $grid == 0 && $inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "macro_grid [$inst getName]" "at ([um $x], [um $y]), [$inst getPlacementStatus], on the [um $grid] um grid and inside the core"
}

for {set i 0} {$i < [llength $packet]} {incr i} {
    lassign [lindex $packet $i] stream inst
    set box [$inst getBBox]
    if {$i < 4} {
        set ok [expr {[$inst getOrient] == "R0" && [$box yMax] == [$core yMax]}]
        set want "R0 against the north edge, pins south"
    } else {
        set ok [expr {[$inst getOrient] == "MX" && [$box yMin] == [$core yMin]}]
        set want "MX against the south edge, pins north"
    }
    report $ok "macro_row stream $stream" "[$inst getOrient] at y [um [$box yMin]] to [um [$box yMax]], wanted $want"
}
foreach row {{0 1 2 3} {4 5 6 7}} {
    set gaps {}
    foreach left [lrange $row 0 2] right [lrange $row 1 3] {
        set a [[lindex [lindex $packet $left] 1] getBBox]
        set b [[lindex [lindex $packet $right] 1] getBBox]
        lappend gaps [um [expr {[$b xMin] - [$a xMax]}]]
    }
    set ok 1
    foreach gap $gaps {
        if {$gap < $sram_channel} {
            set ok 0
        }
    }
    report $ok "macro_channels streams [join $row ,]" "west to east with channels of $gaps um (at least $sram_channel)"
}
if {[llength $meta] == 2} {
    set upper [lindex [lindex $meta 0] 1]
    set lower [lindex [lindex $meta 1] 1]
    set a [$upper getBBox]
    set b [$lower getBBox]
    set centered [expr {abs(([$a xMin] + [$a xMax]) - ([$core xMin] + [$core xMax])) <= 2 * $dbu}]
    set back [expr {[$a yMin] - [$b yMax]}]
    report [expr {[$upper getOrient] == "MX" && [$lower getOrient] == "R0" && $centered && $back >= 0 && $back <= round($meta_gap * $dbu)}] \
        macro_metadata "[$upper getOrient] over [$lower getOrient], [um $back] um apart back to back, pins facing out, centered $centered"
}

# Keep-outs: no cell within the halo of a macro, and the channels soft-blocked
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} {
        continue
    }
    set box [$inst getBBox]
    foreach entry [concat $packet $meta] {
        set macro [[lindex $entry 1] getBBox]
        if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo
            && [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
            lappend intruders [$inst getName]
        }
    }
}
report [expr {[llength $intruders] == 0}] keepout_halo "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
report [expr {$soft >= 6}] keepout_channels "$soft soft placement blockages over the six SRAM channels"

# Pads, sides and order
proc bus {name msb lsb} {
    set bits {}
    for {set i $msb} {$i >= $lsb} {incr i -1} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}
set expected(west) [concat VDD VSS [bus in_stream 2 0] in_sop in_valid in_clk [bus in_data 7 0] IOVDD IOVSS]
set expected(east) [concat IOVDD IOVSS out_req out_sof out_valid [bus out_data 15 8] out_clk [bus out_data 7 0] IOVDD IOVSS]
set expected(north) {VDD VSS spi_sclk spi_cs_n spi_mosi spi_miso IOVDD IOVSS test_mode scan_en VDD VSS}
set expected(south) {clk rst_n VDD VSS IOVDD IOVSS VDD VSS VDD VSS}
array set supply_name {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}

set bonded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $bondpad_master} {
        lappend bonded [$inst getBBox]
    }
}
foreach side {west east north south} {
    set found($side) {}
}
set pads {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match PAD* $type] && ![string match *SPACER* $type]} {
        lappend pads $inst
    }
}
set unbonded {}
set abutting {}
foreach inst $pads {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[info exists supply_name([$master getName])]} {
        set entry $supply_name([$master getName])
    } else {
        set entry [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
    }
    if {[$box xMax] <= [$core xMin]} {
        lappend found(west) [list $entry [expr {-[$box yMin]}]]
    } elseif {[$box xMin] >= [$core xMax]} {
        lappend found(east) [list $entry [expr {-[$box yMin]}]]
    } elseif {[$box yMin] >= [$core yMax]} {
        lappend found(north) [list $entry [$box xMin]]
    } else {
        lappend found(south) [list $entry [$box xMin]]
    }
    set touching 0
    foreach bond $bonded {
        if {[$bond xMax] >= [$box xMin] && [$bond xMin] <= [$box xMax] && [$bond yMax] >= [$box yMin] && [$bond yMin] <= [$box yMax]} {
            set touching 1
        }
    }
    if {!$touching} {
        lappend unbonded [$inst getName]
    }
    if {[$master getType] == "PAD_POWER"} {
        foreach other $pads {
            if {$other == $inst} {
                continue
            }
            set o [$other getBBox]
            if {[$o xMax] >= [$box xMin] && [$o xMin] <= [$box xMax] && [$o yMax] >= [$box yMin] && [$o yMin] <= [$box yMax]} {
                lappend abutting [$inst getName]
            }
        }
    }
}
foreach side {west east north south} {
    set order {}
    foreach entry [lsort -integer -index 1 $found($side)] {
        lappend order [lindex $entry 0]
    }
    report [expr {$order == $expected($side)}] "pads $side" "[llength $order] pads: $order"
}
report [expr {[llength $unbonded] == 0}] pads_bonded "[llength $bonded] bond pads, [llength $unbonded] pads without one [lrange $unbonded 0 2]"
report [expr {[llength $abutting] == 0}] pads_supply_gap "[llength $abutting] supply pads abut another pad [lrange $abutting 0 2]"

# Signal routing layers and tracks
set tech [$db getTech]
set top_level [[$tech findLayer $signal_layer_max] getRoutingLevel]
set stored [$block getMaxRoutingLayer]
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] == "NULL"} {
        continue
    }
    foreach shape [[$net getWire] getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            incr high_wires
        }
    }
}
report [expr {$signal_layer_min == "Metal1" && $signal_layer_max == "Metal5" && ($stored <= 0 || $stored == $top_level) && $high_wires == 0}] \
    routing_layers "signals on $signal_layer_min to $signal_layer_max (top level stored in the database: $stored), $high_wires signal wires above"
foreach name $track_layers {
    set tracks [$block findTrackGrid [$tech findLayer $name]]
    set ok [expr {$tracks != "NULL"}]
    if {$ok} {
        set pitch_x [lindex [$tracks getGridPatternX 0] 2]
        set pitch_y [lindex [$tracks getGridPatternY 0] 2]
        set ok [expr {$pitch_x == round($track_pitch_x * $dbu) && $pitch_y == round($track_pitch_y * $dbu)}]
        set text "[um $pitch_x] x [um $pitch_y] um"
    } else {
        set text "none"
    }
    report $ok "tracks $name" $text
}

# Scan chains
proc pad_net {port pin} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] == "pad" && [[[$iterm getInst] getMaster] isPad]} {
            return [[[$iterm getInst] findITerm $pin] getNet]
        }
    }
    return NULL
}
set scan_enable [pad_net scan_en p2c]

# The enable reaches the flops through the buffer and inverter tree that placement builds.
array set source_of {}
proc buffered_source {net} {
    global source_of
    set start $net
    set inversions 0
    while {$net != "NULL"} {
        if {[info exists source_of([$net getName])]} {
            lassign $source_of([$net getName]) net more
            incr inversions $more
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver == "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            break
        }
        if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
    set source_of([$start getName]) [list $net $inversions]
    return [expr {$inversions % 2 ? "NULL" : $net}]
}

set flops {}
set stitched 0
set off_enable 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0 || [string match spare_* [$inst getName]]} {
        continue
    }
    lappend flops $inst
    if {[[$inst findITerm SCD] getNet] != "NULL"} {
        incr stitched
    }
    if {[buffered_source [[$inst findITerm SCE] getNet]] != $scan_enable} {
        incr off_enable
    }
}
report [expr {[llength $flops] > 0 && $off_enable == 0}] scan_enable "[llength $flops] scan flops, $off_enable not enabled from the scan_en pad"

if {$stitched == 0} {
    puts "INFO scan_chains: not stitched yet"
} else {
    array set on_chain {}
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [pad_net "in_data\[$chain\]" p2c]
        set count 0
        set latches 0
        set last NULL
        set end ""
        while {$net != "NULL"} {
            set next NULL
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin == "SCD" && ![info exists on_chain([$inst getName])]} {
                    set on_chain([$inst getName]) $chain
                    incr count
                    set last $inst
                    set next [[$inst findITerm Q] getNet]
                } elseif {$pin == "D" && [[$inst getMaster] getName] == $lockup_master} {
                    incr latches
                    set next [[$inst findITerm Q] getNet]
                } elseif {$pin == "A1" && [string first "u_core.g_scan_out\[$chain\]." [string map {\\ ""} [$inst getName]]] == 0} {
                    set end [$inst getName]
                }
            }
            if {$end != "" || $next == "NULL"} {
                break
            }
            set net $next
        }
        set tail [expr {$last == "NULL" ? "" : [string map {\\ ""} [$last getName]]}]
        set first_stage [regexp {sync[^.]*\.(meta|stage)} $tail]
        report [expr {$end != "" && !$first_stage}] "scan_chain $chain" \
            "in_data\[$chain\] to out_data\[$chain\], $count flops, $latches lockup latches, ends on $tail"
        lappend lengths $count
    }
    set sorted [lsort -integer $lengths]
    report [expr {[lindex $sorted end] - [lindex $sorted 0] <= 1 && [array size on_chain] == [llength $flops]}] scan_lengths \
        "lengths $lengths, [array size on_chain] of [llength $flops] scan flops on a chain"
}

if {$misses > 0} {
    puts "check_floorplan: $misses checks missed"
    exit 1
}
puts "check_floorplan: all checks passed"
