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

# Tie cells
# Repair gives each constant pin a tie cell of its own, over 2,000 of them, nearly all on the
# SRAMs' BIST, mask and delay pins. One tie now drives up to eight neighbouring pins of one macro,
# as the Liberty fanout limit allows, and is held so that later repair leaves the groups alone.
proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

array set tie_groups {}
set ties_before 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master]} {
        continue
    }
    incr ties_before
    set net [[tie_output $inst] getNet]
    if {$net == "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] == $inst} {
            continue
        }
        set load [$iterm getInst]
        set group [expr {[[$load getMaster] isBlock] ? [$load getName] : "core"}]
        lappend tie_groups($master,$group) $iterm
    }
}

set tie_fanout 8
set ties_kept {}
foreach key [lsort [array names tie_groups]] {
    set master [lindex [split $key ,] 0]
    set keyed {}
    foreach iterm $tie_groups($key) {
        set box [$iterm getBBox]
        lappend keyed [list $iterm [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
    }
    set loads {}
    foreach entry [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] {
        lappend loads [lindex $entry 0]
    }
    for {set i 0} {$i < [llength $loads]} {incr i $tie_fanout} {
        set chunk [lrange $loads $i [expr {$i + $tie_fanout - 1}]]
        set tie [odb::dbInst_create $block [$db findMaster $master] tie_shared_[llength $ties_kept]]
        set net [odb::dbNet_create $block tie_shared_net_[llength $ties_kept]]
        [tie_output $tie] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $chunk {
            $iterm disconnect
            $iterm connect $net
            set box [$iterm getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {min(max($sum_x / [llength $chunk], [$core xMin]), [$core xMax] - [[$tie getBBox] getDX])}]
        set y [expr {min(max($sum_y / [llength $chunk], [$core yMin]), [$core yMax] - [[$tie getBBox] getDY])}]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend ties_kept $tie
    }
}

# The old ties and their nets now drive nothing.
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [string match tie_shared_* [$inst getName]]} {
        continue
    }
    set net [[tie_output $inst] getNet]
    if {$net == "NULL" || [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net != "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
foreach tie $ties_kept {
    set_dont_touch [list [$tie getName] [[[tie_output $tie] getNet] getName]]
}
global_connect
puts "place: $ties_before tie cells after repair, [llength $ties_kept] shared ones in their place"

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

# Spare groups
# Every placeable point must lie within spare_reach of a group's centre. The groups start on a
# staggered grid and each moves to the centre of the smallest circle around the points nearest to
# it. A group is added at the farthest point while any is out of reach, and dropped while the
# others can take over its points. The cells are fixed on the rows, because legalization would
# otherwise push them out of the placement regions, by up to 500 um.
set row_boxes {}
array set bottoms {}
array set tops {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    lappend row_boxes [list $x1 $y1 $x2 $y2]
    set bottoms($x1,$x2,$y1) $row
    set tops($x1,$x2,$y2) $row
}

# Stacks of rows of one width, each {x1 y1 x2 y2}
set stacks {}
foreach box $row_boxes {
    lassign $box x1 y1 x2 y2
    if {[info exists tops($x1,$x2,$y1)]} {
        continue
    }
    while {[info exists bottoms($x1,$x2,$y2)]} {
        set y2 [[$bottoms($x1,$x2,$y2) getBBox] yMax]
    }
    lappend stacks [list $x1 $y1 $x2 $y2]
}

# Where groups can stand: the stacks less the placement blockages that legalization keeps cells
# out of, which are all but the soft ones, widened to whole rows and sites
set core [$block getCoreArea]
set row_height [expr {[lindex $row_boxes 0 3] - [lindex $row_boxes 0 1]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set areas $stacks
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    set bx1 [expr {[$core xMin] + (([$box xMin] - [$core xMin]) / $site_width) * $site_width}]
    set bx2 [expr {[$core xMin] + (([$box xMax] - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    set by1 [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $row_height) * $row_height}]
    set by2 [expr {[$core yMin] + (([$box yMax] - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
    set pieces {}
    foreach area $areas {
        lassign $area x1 y1 x2 y2
        if {$bx1 >= $x2 || $bx2 <= $x1 || $by1 >= $y2 || $by2 <= $y1} {
            lappend pieces $area
            continue
        }
        if {$by1 > $y1} {
            lappend pieces [list $x1 $y1 $x2 $by1]
        }
        if {$by2 < $y2} {
            lappend pieces [list $x1 $by2 $x2 $y2]
        }
        if {$bx1 > $x1} {
            lappend pieces [list $x1 [expr {max($y1, $by1)}] $bx1 [expr {min($y2, $by2)}]]
        }
        if {$bx2 < $x2} {
            lappend pieces [list $bx2 [expr {max($y1, $by1)}] $x2 [expr {min($y2, $by2)}]]
        }
    }
    set areas $pieces
}

# Points to reach: both edges of every third row and of the rows ending a stack, every
# spare_sample along the row and at its ends
set step [um $spare_sample]
set samples {}
array set seen {}
foreach box $row_boxes {
    lassign $box x1 y1 x2 y2
    set index [expr {round(double($y1 - [$core yMin]) / ($y2 - $y1))}]
    set edges {}
    if {$index % 3 == 0 || ![info exists tops($x1,$x2,$y1)]} {
        lappend edges $y1
    }
    if {$index % 3 == 2 || ![info exists bottoms($x1,$x2,$y2)]} {
        lappend edges $y2
    }
    foreach y $edges {
        for {set x $x1} {$x < $x2 + $step} {incr x $step} {
            set x [expr {min($x, $x2)}]
            if {![info exists seen($x,$y)]} {
                set seen($x,$y) 1
                lappend samples [list $x $y]
            }
        }
    }
}
array unset seen

# Cells of a group, widest first, and the width of them in one row
set spare_cells {}
set spare_width 0
foreach master $spare_masters {
    set width [[$db findMaster $master] getWidth]
    lappend spare_cells [list $master $width]
    incr spare_width $width
}
set spare_cells [lsort -integer -decreasing -index 1 $spare_cells]

# Nearest point of an area where a group can stand, centred in the area where it is narrower
# than the group
proc spot_near {x y} {
    global areas spare_width site_width
    set best {}
    set best_distance 1e18
    foreach area $areas {
        lassign $area x1 y1 x2 y2
        set margin [expr {min($spare_width / 2 + $site_width, ($x2 - $x1) / 2)}]
        set near_x [expr {round(min(max($x, $x1 + $margin), $x2 - $margin))}]
        set near_y [expr {round(min(max($y, $y1), $y2 - 1))}]
        set distance [expr {hypot($near_x - $x, $near_y - $y)}]
        if {$distance < $best_distance} {
            set best [list $near_x $near_y]
            set best_distance $distance
        }
    }
    return $best
}

# Smallest circle around a few points, as {x y radius}
proc circle_of_two {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [list [expr {($ax + $bx) / 2.0}] [expr {($ay + $by) / 2.0}] [expr {hypot($ax - $bx, $ay - $by) / 2.0}]]
}

proc circle_of_three {a b c} {
    lassign $a ax ay
    lassign $b bx by
    lassign $c cx cy
    set d [expr {2.0 * ($ax * ($by - $cy) + $bx * ($cy - $ay) + $cx * ($ay - $by))}]
    if {$d == 0} {
        set circles [list [circle_of_two $a $b] [circle_of_two $a $c] [circle_of_two $b $c]]
        return [lindex [lsort -real -decreasing -index 2 $circles] 0]
    }
    set a2 [expr {$ax * $ax + $ay * $ay}]
    set b2 [expr {$bx * $bx + $by * $by}]
    set c2 [expr {$cx * $cx + $cy * $cy}]
    set ux [expr {($a2 * ($by - $cy) + $b2 * ($cy - $ay) + $c2 * ($ay - $by)) / $d}]
    set uy [expr {($a2 * ($cx - $bx) + $b2 * ($ax - $cx) + $c2 * ($bx - $ax)) / $d}]
    return [list $ux $uy [expr {hypot($ux - $ax, $uy - $ay)}]]
}

proc outside {circle point} {
    lassign $circle cx cy radius
    lassign $point x y
    return [expr {hypot($x - $cx, $y - $cy) > $radius + 1e-6}]
}

proc enclosing_circle {points} {
    set circle [list {*}[lindex $points 0] 0.0]
    for {set i 1} {$i < [llength $points]} {incr i} {
        set p [lindex $points $i]
        if {![outside $circle $p]} {
            continue
        }
        set circle [list {*}$p 0.0]
        for {set j 0} {$j < $i} {incr j} {
            set q [lindex $points $j]
            if {![outside $circle $q]} {
                continue
            }
            set circle [circle_of_two $p $q]
            for {set k 0} {$k < $j} {incr k} {
                set r [lindex $points $k]
                if {[outside $circle $r]} {
                    set circle [circle_of_three $p $q $r]
                }
            }
        }
    }
    return $circle
}

# Convex hull, which holds the points that set the circle
proc hull_of {points} {
    set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
    if {[llength $points] < 3} {
        return $points
    }
    set hull {}
    foreach pass [list $points [lreverse $points]] {
        set chain {}
        foreach p $pass {
            while {[llength $chain] >= 2} {
                lassign [lindex $chain end-1] ox oy
                lassign [lindex $chain end] ax ay
                lassign $p bx by
                if {($ax - $ox) * ($by - $oy) - ($ay - $oy) * ($bx - $ox) > 0} {
                    break
                }
                set chain [lrange $chain 0 end-1]
            }
            lappend chain $p
        }
        lappend hull {*}[lrange $chain 0 end-1]
    }
    return $hull
}

# Nearest of some groups to a point, and the distances to it and to the next nearest
proc nearest_two {groups indices x y} {
    set best -1
    set best_distance 1e18
    set second_distance 1e18
    foreach index $indices {
        lassign [lindex $groups $index] gx gy
        set distance [expr {hypot($x - $gx, $y - $gy)}]
        if {$distance < $best_distance} {
            set second_distance $best_distance
            set best $index
            set best_distance $distance
        } elseif {$distance < $second_distance} {
            set second_distance $distance
        }
    }
    return [list $best $best_distance $second_distance]
}

# Nearest group of every sample; groups are kept in buckets as wide as twice the reach, and all
# are searched only for a sample that the nine buckets around it do not serve.
proc assign {groups} {
    global samples bucket
    array set buckets {}
    set all {}
    set index 0
    foreach group $groups {
        lassign $group x y
        lappend buckets([expr {$x / $bucket}],[expr {$y / $bucket}]) $index
        lappend all $index
        incr index
    }
    set nearest {}
    foreach sample $samples {
        lassign $sample x y
        set column [expr {$x / $bucket}]
        set row [expr {$y / $bucket}]
        set indices {}
        foreach key [list [expr {$column - 1}],[expr {$row - 1}] $column,[expr {$row - 1}] [expr {$column + 1}],[expr {$row - 1}] \
            [expr {$column - 1}],$row $column,$row [expr {$column + 1}],$row \
            [expr {$column - 1}],[expr {$row + 1}] $column,[expr {$row + 1}] [expr {$column + 1}],[expr {$row + 1}]] {
            if {[info exists buckets($key)]} {
                lappend indices {*}$buckets($key)
            }
        }
        set entry [nearest_two $groups $indices $x $y]
        if {[lindex $entry 2] > $bucket} {
            set entry [nearest_two $groups $all $x $y]
        }
        lappend nearest $entry
    }
    return $nearest
}

proc farthest {nearest} {
    global samples
    set worst 0
    set worst_at {}
    foreach entry $nearest sample $samples {
        if {[lindex $entry 1] > $worst} {
            set worst [lindex $entry 1]
            set worst_at $sample
        }
    }
    return [list $worst $worst_at]
}

# Each group to the centre of its points, for a number of rounds; the best layout is kept.
proc relax {groups rounds} {
    set best_groups $groups
    set best_worst 1e18
    for {set round 0} {$round < $rounds} {incr round} {
        set nearest [assign $groups]
        set worst [lindex [farthest $nearest] 0]
        if {$worst < $best_worst} {
            set best_worst $worst
            set best_groups $groups
        }
        array unset members
        array set members {}
        foreach entry $nearest sample $::samples {
            lappend members([lindex $entry 0]) $sample
        }
        set moved {}
        set index 0
        foreach group $groups {
            if {[info exists members($index)]} {
                lassign [enclosing_circle [hull_of $members($index)]] cx cy
                set group [spot_near $cx $cy]
            }
            lappend moved $group
            incr index
        }
        if {$moved == $groups} {
            break
        }
        set groups $moved
    }
    return [list $best_groups $best_worst]
}

set bucket [expr {round(2 * $spare_reach * $dbu)}]
set reach [expr {$spare_reach * $dbu}]

# Staggered grid over the core, each point moved to the nearest spot within half a pitch
set pitch_x [expr {$spare_pitch_x * $dbu}]
set pitch_y [expr {$spare_pitch_y * $dbu}]
set grid_rows [expr {int(ceil([$core dy] / $pitch_y))}]
set grid_columns [expr {int(ceil([$core dx] / $pitch_x))}]
set pitch_x [expr {[$core dx] / double($grid_columns)}]
set pitch_y [expr {[$core dy] / double($grid_rows)}]
set groups {}
for {set row 0} {$row < $grid_rows} {incr row} {
    set y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
    for {set column 0} {$column <= $grid_columns} {incr column} {
        set x [expr {[$core xMin] + ($column + ($row % 2 ? 0.0 : 0.5)) * $pitch_x}]
        if {$x > [$core xMax]} {
            continue
        }
        set spot [spot_near $x $y]
        if {abs([lindex $spot 0] - $x) <= $pitch_x / 2 && abs([lindex $spot 1] - $y) <= $pitch_y / 2} {
            lappend groups $spot
        }
    }
}
set grid_groups [llength $groups]

lassign [relax $groups $spare_rounds] groups worst
while {$worst > $reach} {
    if {[llength $groups] > 2 * $grid_groups} {
        error "spare: [llength $groups] groups and still a point [expr {$worst / $dbu}] um from the nearest"
    }
    lappend groups [spot_near {*}[lindex [farthest [assign $groups]] 1]]
    lassign [relax $groups $spare_rounds] groups worst
}
set added [expr {[llength $groups] - $grid_groups}]

# Groups whose points the others can take over are dropped, those with the nearest stand-ins first.
set dropped 0
set failures 0
while {$failures < 3} {
    array unset cover
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set cover($index) 0
    }
    foreach entry [assign $groups] {
        lassign $entry index distance second
        set cover($index) [expr {max($cover($index), $second)}]
    }
    set order {}
    foreach index [array names cover] {
        lappend order [list $index $cover($index)]
    }
    set candidate [lindex [lsort -real -index 1 [lsort -integer -index 0 $order]] $failures 0]
    lassign [relax [lreplace $groups $candidate $candidate] $spare_rounds] trial trial_worst
    if {$trial_worst <= $reach} {
        set groups $trial
        set worst $trial_worst
        incr dropped
        set failures 0
    } else {
        incr failures
    }
}
puts [format "spare: %d groups, %d added to the grid and %d dropped, farthest sampled point %.1f um away" \
    [llength $groups] $added $dropped [expr {$worst / $dbu}]]

# Cells of each group side by side from its spot, widest first, spilling into the rows next to it
# in its stack
array set taken {}
set centres {}
set group 0
foreach spot $groups {
    lassign $spot x y
    set home {}
    foreach box $row_boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y < $y2} {
            set home $box
        }
    }
    lassign $home x1 y1 x2 y2
    set rows [list $bottoms($x1,$x2,$y1)]
    for {set offset 1} {$offset <= 2} {incr offset} {
        set above [expr {$y1 + $offset * ($y2 - $y1)}]
        set below [expr {$y1 - $offset * ($y2 - $y1)}]
        if {[info exists bottoms($x1,$x2,$above)]} {
            lappend rows $bottoms($x1,$x2,$above)
        }
        if {[info exists bottoms($x1,$x2,$below)]} {
            lappend rows $bottoms($x1,$x2,$below)
        }
    }
    set row_count [expr {int(ceil(double($spare_width) / ($x2 - $x1 - 2 * $site_width)))}]
    set line_width [expr {max(int(ceil(double($spare_width) / $row_count / $site_width)) * $site_width,
        [lindex $spare_cells 0 1])}]
    set left [expr {$x1 + (($x - $line_width / 2 - $x1) / $site_width) * $site_width}]
    set left [expr {min(max($left, $x1), $x2 - $line_width)}]

    set prefix "spare_$group"
    set xs {}
    set ys {}
    set low [odb::dbNet_create $block "${prefix}_low"]
    set high [odb::dbNet_create $block "${prefix}_high"]
    set line 0
    set used 0
    foreach cell $spare_cells {
        lassign $cell master width
        if {$used > 0 && $used + $width > $line_width} {
            incr line
            set used 0
        }
        set row [lindex $rows $line]
        set row_y [[$row getBBox] yMin]
        set cell_x [expr {$left + $used}]
        for {set site $cell_x} {$site < $cell_x + $width} {incr site $site_width} {
            if {[info exists taken($site,$row_y)]} {
                error "spare group $group overlaps another at ([expr {$site / double($dbu)}], [expr {$row_y / double($dbu)}])"
            }
            set taken($site,$row_y) 1
        }
        set name [regsub {^sg13g2_} $master {}]
        set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$name"]
        $inst setOrient [$row getOrient]
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        incr used $width
        lappend xs $cell_x [expr {$cell_x + $width}]
        lappend ys $row_y [[$row getBBox] yMax]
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
    lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    incr group
}

# Reach of the groups as placed, from both edges of every row every 5 um
set samples {}
foreach box $row_boxes {
    lassign $box x1 y1 x2 y2
    foreach y [list $y1 $y2] {
        for {set x $x1} {$x < $x2 + [um 5]} {incr x [um 5]} {
            lappend samples [list [expr {min($x, $x2)}] $y]
        }
    }
}
puts [format "spare: farthest row point %.1f um from a group as placed" [expr {[lindex [farthest [assign $centres]] 0] / $dbu}]]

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
