# BBMUX floorplan: pad ring, SRAM rows, rows and tracks
source [file join [file dirname [info script]] config.tcl]

set_thread_count $threads

# Libraries and netlist
read_views
read_libraries $slow_libs
read_verilog $netlist
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master == "NULL"} {
        error "no master $name"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc site_size {name} {
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findSite $name]
        if {$found != "NULL"} {
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            return [list [expr {double([$found getWidth]) / $dbu}] [expr {double([$found getHeight]) / $dbu}]]
        }
    }
    error "no site $name"
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Cell and macro area
# Flops count at the size of their scan twin, since the swap follows the floorplan.
array set twin $scan_twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getArea] / double($dbu * $dbu)}]
    } elseif {[string match CORE* $type]} {
        set name [$master getName]
        if {[info exists twin($name)]} {
            set master [$db findMaster $twin($name)]
        }
        set cell_area [expr {$cell_area + [$master getArea] / double($dbu * $dbu)}]
    }
}

# Core width from the SRAM rows
lassign [master_size [lindex $sram_masters 0]] packet_w packet_h
lassign [master_size [lindex $sram_masters 1]] meta_w meta_h
lassign [site_size $site] site_w row_h
set row_span [expr {4 * $packet_w + 3 * $sram_channel}]
set core_w [snap [expr {$row_span + 2 * $core_end_margin}] $site_w]

# Core height from the utilization
set core_h [expr {($cell_area + $macro_area) / ($core_utilization / 100.0) / $core_w}]
set core_h [snap $core_h $row_h]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]

# Pinout, west to east or north to south
proc bus {name msb lsb} {
    set bits {}
    for {set i $msb} {$i >= $lsb} {incr i -1} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}
set west [concat VDD VSS [bus in_stream 2 0] in_sop in_valid in_clk [bus in_data 7 0] IOVDD IOVSS]
set east [concat IOVDD IOVSS out_req out_sof out_valid [bus out_data 15 8] out_clk [bus out_data 7 0] IOVDD IOVSS]
set north {VDD VSS spi_sclk spi_cs_n spi_mosi spi_miso IOVDD IOVSS test_mode scan_en VDD VSS}
set south {clk rst_n VDD VSS IOVDD IOVSS VDD VSS VDD VSS}

# Pad instances by query: signal pads by the port on their pad pin, supply pads by master in name order
set supply_master(VDD) sg13g2_IOPadVdd
set supply_master(VSS) sg13g2_IOPadVss
set supply_master(IOVDD) sg13g2_IOPadIOVdd
set supply_master(IOVSS) sg13g2_IOPadIOVss
foreach kind [array names supply_master] {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] == $supply_master($kind)} {
            lappend names [$inst getName]
        }
    }
    set supply_pads($kind) [lsort -dictionary $names]
}

proc ring_pad {entry} {
    global supply_pads
    if {[info exists supply_pads($entry)]} {
        if {[llength $supply_pads($entry)] == 0} {
            error "too few $entry pads in the netlist"
        }
        set name [lindex $supply_pads($entry) 0]
        set supply_pads($entry) [lrange $supply_pads($entry) 1 end]
        return $name
    }
    set bterm [[ord::get_db_block] findBTerm $entry]
    if {$bterm == "NULL"} {
        error "no port $entry"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] == "pad" && [[[$iterm getInst] getMaster] isPad]} {
            return [[$iterm getInst] getName]
        }
    }
    error "no pad on port $entry"
}

foreach side {west east north south} {
    set pads($side) {}
    foreach entry [set $side] {
        lappend pads($side) [ring_pad $entry]
    }
}
foreach kind [array names supply_pads] {
    if {[llength $supply_pads($kind)] > 0} {
        error "$kind pads left over: $supply_pads($kind)"
    }
}

proc is_supply {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [expr {[$master getType] == "PAD_POWER"}]
}

# Die from the east side
# A supply pad never abuts another pad: the kit's rules break there, so a filler goes between.
lassign [master_size sg13g2_IOPadIn] pad_w pad_depth
lassign [master_size sg13g2_Corner] corner_w corner_h
lassign [master_size $bondpad_master] bondpad_w bondpad_h
set east_gaps 0
for {set i 0} {$i < [llength $pads(east)] - 1} {incr i} {
    if {[is_supply [lindex $pads(east) $i]] || [is_supply [lindex $pads(east) [expr {$i + 1}]]]} {
        incr east_gaps
    }
}
set side_ns [expr {[llength $pads(east)] * $pad_w + $east_gaps * $supply_pad_gap}]
set ring_offset [expr {$bondpad_h + $seal_ring_space}]
set die_h [expr {ceil($side_ns + 2 * ($corner_h + $ring_offset))}]
set die_w [expr {ceil($core_w + 2 * ($core_to_pads + $pad_depth + $ring_offset))}]

set core_x [snap [expr {($die_w - $core_w) / 2}] $site_w]
set core_y [snap [expr {($die_h - $core_h) / 2}] $track_pitch_y]
set core_to_pads_ns [expr {$core_y - $ring_offset - $pad_depth}]
if {$core_to_pads_ns < $core_to_pads} {
    error "core of [format %.1f $core_h] um leaves [format %.1f $core_to_pads_ns] um to the north and south pads"
}

# SRAM columns, west to east, each channel at least its width after snapping to the sites
set row_xs [list [snap [expr {$core_x + ($core_w - $row_span) / 2}] $site_w]]
for {set i 1} {$i < 4} {incr i} {
    lappend row_xs [expr {ceil(([lindex $row_xs end] + $packet_w + $sram_channel) / $site_w) * $site_w}]
}

puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um at (%.2f, %.2f), utilization %.2f%%" $core_w $core_h $core_x $core_y $utilization]
puts [format "floorplan: die %.2f x %.2f um, pad ring %.0f um inside the die edge" $die_w $die_h $ring_offset]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]]

# The rows that fit decide the core's real extent, which the macros and checks follow
set core_box [[ord::get_db_block] getCoreArea]
set core_x [expr {double([$core_box xMin]) / $dbu}]
set core_y [expr {double([$core_box yMin]) / $dbu}]
set core_w [expr {double([$core_box dx]) / $dbu}]
set core_h [expr {double([$core_box dy]) / $dbu}]

# Tracks
foreach layer $track_layers {
    make_tracks $layer -x_offset [expr {$track_pitch_x / 2}] -x_pitch $track_pitch_x \
        -y_offset [expr {$track_pitch_y / 2}] -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layer_min-$signal_layer_max
$block setMinRoutingLayer [[[$db getTech] findLayer $signal_layer_min] getRoutingLevel]
$block setMaxRoutingLayer [[[$db getTech] findLayer $signal_layer_max] getRoutingLevel]

# Pad ring
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $ring_offset

set ring_lo [expr {$ring_offset + $corner_h}]
set ring_hi_x [expr {$die_w - $ring_offset - $corner_h}]
set ring_hi_y [expr {$die_h - $ring_offset - $corner_h}]

proc spread {count from to} {
    set pitch [expr {($to - $from) / double($count)}]
    set centers {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centers [expr {$from + ($i + 0.5) * $pitch}]
    }
    return $centers
}

# West: even spacing, north to south
set centers [lreverse [spread [llength $pads(west)] $ring_lo $ring_hi_y]]
foreach pad $pads(west) center $centers {
    place_pad -row IO_WEST -location [snap [expr {$center - $pad_w / 2}] 0.005] $pad
}

# East: packed from the north, with a filler gap around supply pads
set center [expr {$ring_hi_y - $pad_w / 2}]
for {set i 0} {$i < [llength $pads(east)]} {incr i} {
    set pad [lindex $pads(east) $i]
    place_pad -row IO_EAST -location [snap [expr {$center - $pad_w / 2}] 0.005] $pad
    set next [lindex $pads(east) [expr {$i + 1}]]
    set step $pad_w
    if {$next != "" && ([is_supply $pad] || [is_supply $next])} {
        set step [expr {$pad_w + $supply_pad_gap}]
    }
    set center [expr {$center - $step}]
}

# North: the SPI and test pads sit over the first and third SRAM channels
set channel_1 [expr {([lindex $row_xs 0] + $packet_w + [lindex $row_xs 1]) / 2}]
set channel_3 [expr {([lindex $row_xs 2] + $packet_w + [lindex $row_xs 3]) / 2}]
set group_pitch [expr {$pad_w + 10.0}]
set spi_lo [expr {$channel_1 - 2 * $group_pitch}]
set spi_hi [expr {$channel_1 + 2 * $group_pitch}]
set test_lo [expr {$channel_3 - $group_pitch}]
set test_hi [expr {$channel_3 + $group_pitch}]
set centers [concat \
    [spread 2 $ring_lo $spi_lo] \
    [spread 4 $spi_lo $spi_hi] \
    [spread 2 $spi_hi $test_lo] \
    [spread 2 $test_lo $test_hi] \
    [spread 2 $test_hi $ring_hi_x]]
foreach pad $pads(north) center $centers {
    place_pad -row IO_NORTH -location [snap [expr {$center - $pad_w / 2}] 0.005] $pad
}

# South: clk beside the southwest corner, the rest even
set clk_center [expr {$ring_lo + $pad_w / 2}]
place_pad -row IO_SOUTH -location [snap [expr {$clk_center - $pad_w / 2}] 0.005] [lindex $pads(south) 0]
set centers [spread [expr {[llength $pads(south)] - 1}] [expr {$ring_lo + $pad_w}] $ring_hi_x]
foreach pad [lrange $pads(south) 1 end] center $centers {
    place_pad -row IO_SOUTH -location [snap [expr {$center - $pad_w / 2}] 0.005] $pad
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}

# Pad supplies, joined before the bond pads so that every supply pad gets its terminal
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

set ring_pads [concat $pads(west) $pads(east) $pads(north) $pads(south)]
place_bondpad -bond $bondpad_master -offset [list [expr {($pad_w - $bondpad_w) / 2}] [expr {-$bondpad_h}]] {*}$ring_pads
remove_io_rows

# SRAM rows
# Streams 0-3 sit in the north row with pins facing south, streams 4-7 mirrored in the south row.
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] == $master} {
            set index [lindex [regexp -all -inline {\d+} [$inst getName]] end]
            lappend found [list $index [$inst getName]]
        }
    }
    set names {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend names [lindex $entry 1]
    }
    return $names
}
set packet_macros [macros_of [lindex $sram_masters 0]]
set meta_macros [macros_of [lindex $sram_masters 1]]
if {[llength $packet_macros] != 8 || [llength $meta_macros] != 2} {
    error "expected 8 packet and 2 metadata SRAMs, found [llength $packet_macros] and [llength $meta_macros]"
}

set north_y [expr {$core_y + $core_h - $packet_h}]
set south_y $core_y
for {set stream 0} {$stream < 8} {incr stream} {
    set x [lindex $row_xs [expr {$stream % 4}]]
    if {$stream < 4} {
        place_macro -macro_name [lindex $packet_macros $stream] -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [lindex $packet_macros $stream] -location [list $x $south_y] -orientation MX -exact
    }
}

# Metadata SRAMs back to back in the middle of the band, pins facing out
set meta_x [snap [expr {$core_x + ($core_w - $meta_w) / 2}] $site_w]
set band_middle [expr {$core_y + $core_h / 2}]
set meta_upper_y [snap [expr {$band_middle + $meta_gap / 2}] 0.005]
set meta_lower_y [snap [expr {$band_middle - $meta_gap / 2 - $meta_h}] 0.005]
place_macro -macro_name [lindex $meta_macros 0] -location [list $meta_x $meta_upper_y] -orientation MX -exact
place_macro -macro_name [lindex $meta_macros 1] -location [list $meta_x $meta_lower_y] -orientation R0 -exact

foreach name [concat $packet_macros $meta_macros] {
    [$block findInst $name] setPlacementStatus FIRM
}

# Halos and channels
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The placer would fill the channels and choke their mouths, so they are soft-blocked.
for {set channel 0} {$channel < 3} {incr channel} {
    set x1 [expr {[lindex $row_xs $channel] + $packet_w}]
    set x2 [lindex $row_xs [expr {$channel + 1}]]
    foreach y [list $north_y $south_y] {
        set blockage [odb::dbBlockage_create $block \
            [expr {round($x1 * $dbu)}] [expr {round($y * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round(($y + $packet_h) * $dbu)}]]
        $blockage setSoft
    }
}

save_stage floorplan
