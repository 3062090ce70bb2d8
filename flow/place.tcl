# BBMUX placement: timing-driven global placement, scan chains, spare cells, legalization
source [file join [file dirname [info script]] config.tcl]

load_stage pdn
read_sdc $sdc_file
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Regions
# Each group of cells is held in boxes taken from the macros and pads as placed, so that the
# placement follows the data flow from the west pads to the east pads.
proc cells_matching {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc make_region {name boxes insts} {
    if {[llength $insts] == 0} {
        error "region $name has no cells"
    }
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts "place: region $name, [llength $insts] cells in [llength $boxes] boxes"
}

# Band between the SRAM rows, inside their halos
set core [$block getCoreArea]
set band_y1 [$core yMin]
set band_y2 [$core yMax]
set sram_x1 [$core xMax]
set sram_x2 [$core xMin]
set packet_master [$db findMaster [lindex $sram_masters 0]]
foreach inst [$block getInsts] {
    if {[$inst getMaster] != $packet_master} {
        continue
    }
    set box [$inst getBBox]
    set sram_x1 [expr {min($sram_x1, [$box xMin])}]
    set sram_x2 [expr {max($sram_x2, [$box xMax])}]
    if {[$box yMin] == [$core yMin]} {
        set band_y1 [expr {max($band_y1, [$box yMax] + [um $macro_halo])}]
    } else {
        set band_y2 [expr {min($band_y2, [$box yMin] - [um $macro_halo])}]
    }
}

# Read capture registers along the read data pins of their own SRAM
set depth [um $capture_region_depth]
for {set index 0} {[set macro [cells_matching [list [format $capture_macro $index]]]] != {}} {incr index} {
    set pins_x1 [$core xMax]
    set pins_x2 [$core xMin]
    set pins_y 0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[string match $capture_pins [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set pins_x1 [expr {min($pins_x1, [$box xMin])}]
            set pins_x2 [expr {max($pins_x2, [$box xMax])}]
            set pins_y [expr {$pins_y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    set pins_y [expr {$pins_y / $count}]
    set box [$macro getBBox]
    if {$pins_y < ([$box yMin] + [$box yMax]) / 2} {
        set y1 [expr {[$box yMin] - $depth}]
        set y2 [expr {[$box yMin] - [um $macro_halo]}]
    } else {
        set y1 [expr {[$box yMax] + [um $macro_halo]}]
        set y2 [expr {[$box yMax] + $depth}]
    }
    set patterns {}
    foreach pattern $capture_cells {
        lappend patterns [format $pattern $index]
    }
    make_region capture_$index [list [list [expr {max($pins_x1 - [um 20], [$core xMin])}] $y1 \
        [expr {min($pins_x2 + [um 20], [$core xMax])}] $y2]] [cells_matching $patterns]
}

# Input port and the FIFO's write side at the west end of the band and in the west margin
set west_x [expr {[$core xMin] + [um $input_region_width]}]
make_region input_port [list \
    [list [$core xMin] [expr {$band_y1 + $depth}] $west_x [expr {$band_y2 - $depth}]] \
    [list [$core xMin] [$core yMin] [expr {$sram_x1 - [um $macro_halo]}] [$core yMax]]] \
    [cells_matching $input_port_cells]

# Output port beside its pads, along the east edge of the core
set pads_y1 [$core yMax]
set pads_y2 [$core yMin]
foreach bterm [$block getBTerms] {
    set wanted 0
    foreach pattern $output_pads {
        if {[string match $pattern [$bterm getName]]} {
            set wanted 1
        }
    }
    if {!$wanted} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            set box [[$iterm getInst] getBBox]
            set pads_y1 [expr {min($pads_y1, [$box yMin])}]
            set pads_y2 [expr {max($pads_y2, [$box yMax])}]
        }
    }
}
make_region output_port [list [list [expr {[$core xMax] - [um $output_region_width]}] \
    [expr {max($pads_y1, [$core yMin])}] [$core xMax] [expr {min($pads_y2, [$core yMax])}]]] \
    [cells_matching $output_port_cells]

# Frame builder in the east end of the band, clear of the capture registers
set east_column 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] == $packet_master} {
        set east_column [expr {max($east_column, [[$inst getBBox] xMin])}]
    }
}
make_region framer [list [list $east_column [expr {$band_y1 + $depth}] \
    [expr {[$core xMax] - [um $output_region_width]}] [expr {$band_y2 - $depth}]]] \
    [cells_matching $framer_cells]

# Pin edges and ends of the metadata SRAMs
# Global routing ran a few tracks over along the pin edges and at the ends of the pair, where
# every route from north to south of the band has to pass, so the cells there are held to a lower
# density.
set meta_master [$db findMaster [lindex $sram_masters 1]]
foreach inst [$block getInsts] {
    if {[$inst getMaster] != $meta_master} {
        continue
    }
    set box [$inst getBBox]
    set pins_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set pins_y [expr {$pins_y + ([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
            incr count
        }
    }
    set pins_y [expr {$pins_y / $count}]
    set reach [expr {$macro_halo + $meta_pin_margin}]
    set x1 [expr {[$box xMin] / double($dbu) - $reach}]
    set x2 [expr {[$box xMax] / double($dbu) + $reach}]
    if {$pins_y < ([$box yMin] + [$box yMax]) / 2} {
        set y1 [expr {[$box yMin] / double($dbu) - $reach}]
        set y2 [expr {[$box yMin] / double($dbu) - $macro_halo}]
    } else {
        set y1 [expr {[$box yMax] / double($dbu) + $macro_halo}]
        set y2 [expr {[$box yMax] / double($dbu) + $reach}]
    }
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $meta_pin_density
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    create_blockage -region [list $x1 $y1 [expr {$x1 + $meta_pin_margin}] $y2] -max_density $meta_pin_density
    create_blockage -region [list [expr {$x2 - $meta_pin_margin}] $y1 $x2 $y2] -max_density $meta_pin_density
}

# Global placement
global_placement -timing_driven -density $place_density -random_seed 1

# Slew, load and fanout
# Repair comes ahead of the scan stitching, so that every chain runs from flop to flop without a
# buffer between and the floorplan check can trace it.
set_max_fanout 8 [current_design]
estimate_parasitics -placement
repair_design

# Clock domain of each scan flop: the pads reached back through buffers, clock gates and clock muxes
# In shift mode every clock mux picks clk, so a flop behind a mux counts in its other source's domain.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc port_of_pad {pad} {
    foreach bterm [[[$pad findITerm pad] getNet] getBTerms] {
        return [$bterm getName]
    }
    return [$pad getName]
}

array set clock_roots {}
proc clock_roots_of {net} {
    global clock_roots
    set key [$net getName]
    if {[info exists clock_roots($key)]} {
        return $clock_roots($key)
    }
    set clock_roots($key) {}
    set driver [driver_of $net]
    if {$driver == "NULL"} {
        set roots [list $key]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isPad]} {
            set roots [list [port_of_pad $inst]]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set roots [clock_roots_of [[$inst findITerm A] getNet]]
        } elseif {[regexp {gcp_} $master]} {
            set roots [clock_roots_of [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^sg13g2_mux2_} $master]} {
            set roots [lsort -unique [concat \
                [clock_roots_of [[$inst findITerm A0] getNet]] \
                [clock_roots_of [[$inst findITerm A1] getNet]]]]
        } else {
            set roots [list [$inst getName]]
        }
    }
    set clock_roots($key) $roots
    return $roots
}

proc domain_of {flop} {
    set roots [clock_roots_of [[$flop findITerm CLK] getNet]]
    if {[llength $roots] > 1} {
        set roots [lsearch -all -inline -not -exact $roots clk]
    }
    return [join $roots +]
}

# A synchronizer's first stage takes its data from another domain, a pad or a tie cell and feeds one flop.
proc first_stage {flop domain} {
    if {[regexp {sync[^.]*\.(meta|stage)} [string map {\\ ""} [$flop getName]]]} {
        return 1
    }
    set q [[$flop findITerm Q] getNet]
    if {$q == "NULL" || [llength [$q getITerms]] != 2} {
        return 0
    }
    set d [[$flop findITerm D] getNet]
    if {$d == "NULL"} {
        return 0
    }
    set source [driver_of $d]
    if {$source == "NULL"} {
        return 1
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[$master isPad] || [string match sg13g2_tie* [$master getName]]} {
        return 1
    }
    if {[lsearch -exact $::scan_masters [$master getName]] >= 0 && [domain_of $inst] != $domain} {
        return 1
    }
    return 0
}

set flops {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
        lappend flops $inst
    }
}
array set members {}
foreach flop $flops {
    lappend members([domain_of $flop]) $flop
}

# Domains in order of their mean x, west first, where the scan inputs enter
set order {}
foreach domain [array names members] {
    set sum 0.0
    foreach flop $members($domain) {
        set sum [expr {$sum + [[$flop getBBox] xCenter]}]
    }
    lappend order [list $domain [expr {$sum / [llength $members($domain)]}]]
}
set domains {}
foreach entry [lsort -real -index 1 $order] {
    lappend domains [lindex $entry 0]
    puts "scan: domain [lindex $entry 0], [llength $members([lindex $entry 0])] flops"
}

# Each domain is cut into four bands by y, chain 0 in the south beside its pads; the chains stay equal within one flop.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length($chain) 0
    set segments($chain) {}
}
set strip [expr {round(40.0 * $dbu)}]
foreach domain $domains {
    set count [llength $members($domain)]
    set sizes {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lappend sizes [expr {$count / $scan_chains}]
    }
    set by_length {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lappend by_length [list $chain $length($chain)]
    }
    foreach entry [lrange [lsort -integer -index 1 [lsort -integer -index 0 $by_length]] 0 [expr {$count % $scan_chains - 1}]] {
        lset sizes [lindex $entry 0] [expr {[lindex $sizes [lindex $entry 0]] + 1}]
    }

    set sorted {}
    foreach flop $members($domain) {
        lappend sorted [list $flop [[$flop getBBox] xCenter] [[$flop getBBox] yCenter]]
    }
    set sorted [lsort -integer -index 2 $sorted]
    set first 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set band [lrange $sorted $first [expr {$first + [lindex $sizes $chain] - 1}]]
        incr first [lindex $sizes $chain]

        # Serpentine over strips of 40 um, west to east
        set keyed {}
        foreach entry $band {
            lassign $entry flop x y
            set column [expr {$x / $strip}]
            lappend keyed [list $flop $column [expr {$column % 2 ? -$y : $y}]]
        }
        set ordered {}
        foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
            lappend ordered [lindex $entry 0]
        }
        if {[llength $ordered] > 0} {
            lappend segments($chain) [list $domain $ordered]
            incr length($chain) [llength $ordered]
        }
    }
}

# Stitching
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc pad_net {port pin} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] == "pad" && [[[$iterm getInst] getMaster] isPad]} {
            return [[[$iterm getInst] findITerm $pin] getNet]
        }
    }
    error "no pad on $port"
}

set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_out NULL
    foreach inst [$block getInsts] {
        if {[string first "u_core.g_scan_out\[$chain\].u_scan_out." [string map {\\ ""} [$inst getName]]] == 0
            && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
            set scan_out [$inst findITerm A1]
        }
    }
    if {$scan_out == "NULL"} {
        error "no scan output mux for chain $chain"
    }

    # Never end on a synchronizer's first stage
    set last [lindex $segments($chain) end]
    set tail [lindex $last 1]
    for {set k [expr {[llength $tail] - 1}]} {$k >= 0 && [first_stage [lindex $tail $k] [lindex $last 0]]} {incr k -1} {}
    if {$k < 0} {
        error "chain $chain has only first stages in its last domain"
    }
    set tail [concat [lreplace $tail $k $k] [list [lindex $tail $k]]]
    lset segments($chain) end 1 $tail

    set previous [pad_net "in_data\[$chain\]" p2c]
    set previous_flop NULL
    foreach segment $segments($chain) {
        lassign $segment domain ordered
        if {$previous_flop != "NULL"} {
            # Lockup latch, open while the launching clock is low
            set name "scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $block [$db findMaster $lockup_master] $name]
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
            set high [odb::dbNet_create $block "${name}_high"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
            set previous [output_net $latch Q]
            foreach inst [list $latch $tie] {
                $inst setLocation {*}[$previous_flop getLocation]
                $inst setPlacementStatus PLACED
            }
            incr lockups
        }
        foreach flop $ordered {
            [$flop findITerm SCD] connect $previous
            set previous [output_net $flop Q]
            set previous_flop $flop
        }
    }

    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old != "NULL" && [llength [$old getITerms]] == 1} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
    puts "scan: chain $chain from in_data\[$chain\] to out_data\[$chain\], $length($chain) flops, [llength $segments($chain)] domains"
}
puts "scan: $lockups lockup latches"

# Spare groups on a staggered grid, and one at the outer end of each SRAM channel
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc in_rows {x y} {
    foreach box $::row_boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

# Outer ends of the channels between the SRAMs of each row
set points {}
set core [$block getCoreArea]
set packet_master [$db findMaster [lindex $sram_masters 0]]
set packet_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] == $packet_master} {
        lappend packet_boxes [$inst getBBox]
    }
}
set end_margin [expr {round(($macro_halo + 5.0) * $dbu)}]
foreach a $packet_boxes {
    foreach b $packet_boxes {
        set gap [expr {[$b xMin] - [$a xMax]}]
        if {[$a yMin] == [$b yMin] && $gap > 0 && $gap < 2 * round($sram_channel * $dbu)} {
            set x [expr {([$a xMax] + [$b xMin]) / 2}]
            if {[$a yMax] == [$core yMax]} {
                lappend points [list $x [expr {[$core yMax] - $end_margin}]]
            } else {
                lappend points [list $x [expr {[$core yMin] + $end_margin}]]
            }
        }
    }
}

# The grid is spread between insets from the core edges, so that the edges and corners are covered as well
# as the inside. Odd rows sit halfway between the columns of even rows and also keep both end points.
set inset [expr {round($spare_inset * $dbu)}]
set span_x [expr {[$core dx] - 2 * $inset}]
set span_y [expr {[$core dy] - 2 * $inset}]
set steps_x [expr {int(ceil($span_x / ($spare_pitch_x * $dbu)))}]
set steps_y [expr {int(ceil($span_y / ($spare_pitch_y * $dbu)))}]
set pitch_x [expr {$span_x / double($steps_x)}]
set pitch_y [expr {$span_y / double($steps_y)}]
for {set row 0} {$row <= $steps_y} {incr row} {
    set y [expr {round([$core yMin] + $inset + $row * $pitch_y)}]
    set columns {}
    for {set column 0} {$column <= $steps_x} {incr column} {
        if {$row % 2 == 0} {
            lappend columns [expr {round([$core xMin] + $inset + $column * $pitch_x)}]
        } elseif {$column < $steps_x} {
            lappend columns [expr {round([$core xMin] + $inset + ($column + 0.5) * $pitch_x)}]
        }
    }
    if {$row % 2} {
        set columns [concat [list [expr {[$core xMin] + $inset}]] $columns [list [expr {[$core xMax] - $inset}]]]
    }
    foreach x $columns {
        # A point over a macro moves to the nearest row within half a pitch each way, else it is dropped.
        set best {}
        set best_distance 1e12
        foreach box $row_boxes {
            lassign $box x1 y1 x2 y2
            set near_x [expr {min(max($x, $x1), $x2 - 1)}]
            set near_y [expr {min(max($y, $y1), $y2 - 1)}]
            set distance [expr {hypot($near_x - $x, $near_y - $y)}]
            if {$distance < $best_distance && abs($near_x - $x) <= $pitch_x / 2 && abs($near_y - $y) <= $pitch_y / 2} {
                set best [list $near_x $near_y]
                set best_distance $distance
            }
        }
        if {$best == {}} {
            continue
        }

        # Points that land beside a group already placed are dropped.
        set crowded 0
        foreach point $points {
            if {hypot([lindex $point 0] - [lindex $best 0], [lindex $point 1] - [lindex $best 1]) < $pitch_x * $spare_crowding} {
                set crowded 1
            }
        }
        if {!$crowded} {
            lappend points $best
        }
    }
}

# Sites still too far from a group get one of their own, the farthest first
set reach [expr {$spare_reach * $dbu}]
set sample [expr {round(20.0 * $dbu)}]
set sites {}
for {set x [expr {[$core xMin] + $sample / 2}]} {$x < [$core xMax]} {incr x $sample} {
    for {set y [expr {[$core yMin] + $sample / 2}]} {$y < [$core yMax]} {incr y $sample} {
        if {[in_rows $x $y]} {
            set nearest 1e12
            foreach point $points {
                set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
            }
            lappend sites [list $x $y $nearest]
        }
    }
}
# Each new group goes where, within reach of the worst site, it covers the most sites still uncovered.
set added 0
while {1} {
    set worst [lindex [lsort -real -decreasing -index 2 $sites] 0]
    if {[lindex $worst 2] <= $reach} {
        break
    }
    lassign $worst wx wy
    set open {}
    set candidates {}
    foreach site $sites {
        lassign $site sx sy nearest
        set distance [expr {hypot($sx - $wx, $sy - $wy)}]
        if {$nearest > $reach && $distance <= 2 * $reach} {
            lappend open [list $sx $sy]
        }
        if {$distance <= $reach} {
            lappend candidates [list $sx $sy]
        }
    }
    set best_count -1
    foreach candidate $candidates {
        lassign $candidate cx cy
        set count 0
        foreach site $open {
            if {hypot([lindex $site 0] - $cx, [lindex $site 1] - $cy) <= $reach} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best_count $count
            lassign $candidate x y
        }
    }
    lappend points [list $x $y]
    incr added
    set updated {}
    foreach site $sites {
        lassign $site sx sy nearest
        lappend updated [list $sx $sy [expr {min($nearest, hypot($sx - $x, $sy - $y))}]]
    }
    set sites $updated
}
puts [format "spare: %d groups, %d of them added where the grid left sites over %.0f um away" \
    [llength $points] $added $spare_reach]

set group 0
foreach point $points {
    lassign $point x y
    set prefix "spare_$group"
    set low [odb::dbNet_create $block "${prefix}_low"]
    set high [odb::dbNet_create $block "${prefix}_high"]
    foreach master $spare_masters {
        set cell [regsub {^sg13g2_} $master {}]
        set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$cell"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$pin == "L_LO"} {
                    $iterm connect $low
                } elseif {$pin == "L_HI"} {
                    $iterm connect $high
                }
            } elseif {$pin == "RESET_B"} {
                $iterm connect $high
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        # The spare flop stays free, since a dont_touch flop stops the clock tree builder.
        if {[lsearch -exact $scan_masters $master] < 0} {
            $inst setDoNotTouch 1
        }
    }
    incr group
}

global_connect

# Legalization
detailed_placement
check_placement

# Timing at placement
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -max
report_checks -path_delay max -format full_clock_expanded -digits 3

save_stage place
