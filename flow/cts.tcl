# BBMUX clock trees and the timing repair behind them
source [file join [file dirname [info script]] config.tcl]

# Results repeat exactly only at one thread count, so it is fixed here and not taken from the make call.
set_thread_count 4
read_db $build_dir/place/place.odb

# Corners and modes
read_libraries [concat $slow_libs $fast_libs]

read_sdc -mode func $sdc_file
define_scene slow -mode func -liberty $slow_libs
define_scene fast -mode func -liberty $fast_libs

set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set_dont_use $dont_use

# Estimates leave out the bond pad on each input's net, which extraction finds at about 1.6 pF
# (0.9 ns from the board's driver at the slow corner), so it stands in as a port load. The SDC
# read again after the tree sets no load on inputs, so this one stays.
set bond_pad_load 1.6
set_load $bond_pad_load [all_inputs]
set_routing_layers -signal $signal_layer_min-$signal_layer_max

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pad_output {port} {
    return [[pad_of $port] findITerm p2c]
}

proc pin_at {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_at $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc pin_names {iterms} {
    set names {}
    foreach iterm $iterms {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $names
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Groups of at most `size` pins, taken in order of y and then x
proc chunks {iterms size} {
    set keyed {}
    foreach iterm $iterms {
        lassign [pin_at $iterm] x y
        lappend keyed [list $iterm $y $x]
    }
    set sorted {}
    foreach entry [lsort -real -index 1 [lsort -real -index 2 $keyed]] {
        lappend sorted [lindex $entry 0]
    }
    set count [expr {int(ceil([llength $sorted] / double($size)))}]
    set per [expr {int(ceil([llength $sorted] / double($count)))}]
    set groups {}
    for {set i 0} {$i < [llength $sorted]} {incr i $per} {
        lappend groups [lrange $sorted $i [expr {$i + $per - 1}]]
    }
    return $groups
}

# A buffer in front of the given pins, at their centroid unless a place is given
proc buffer_pins {cell name iterms {location {}}} {
    if {$location == {}} {
        set location [centroid $iterms]
    }
    set inst [insert_buffer -buffer_cell $cell -load_pins [pin_names $iterms] \
        -location $location -buffer_name $name -net_name $name]
    lappend ::hand_built $inst
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Late clock arrival at each clock's registers, latches and SRAM clock pins, counted from the
# clock's pad, with the port registers and the SRAM pins against the mean
proc report_sinks {groups} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins [all_registers -clock $clock -clock_pins]
        if {[llength $pins] == 0 || [get_property $clock is_generated]} {
            continue
        }
        set pad_pin [get_pins "[[pad_of $name] getName]/pad"]
        set start [get_property $pad_pin arrival_max_rise]
        set arrivals {}
        foreach pin $pins {
            lappend arrivals [expr {[get_property $pin arrival_max_rise] - $start}]
        }
        set sorted [lsort -real $arrivals]
        set sum 0.0
        foreach value $arrivals {
            set sum [expr {$sum + $value}]
        }
        set mean [expr {$sum / [llength $arrivals]}]
        puts [format "cts: %-8s %5d sinks, %.3f to %.3f ns from the pad, mean %.3f, skew %.3f" $name [llength $arrivals] \
            [lindex $sorted 0] [lindex $sorted end] $mean [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
        foreach {label pattern} $groups {
            set values {}
            foreach pin $pins {
                if {[string match $pattern [get_full_name $pin]]} {
                    lappend values [expr {[get_property $pin arrival_max_rise] - $start}]
                }
            }
            if {[llength $values] > 0} {
                set values [lsort -real $values]
                puts [format "cts: %-8s %-14s %3d pins, %+.3f to %+.3f ns from the mean" $name $label [llength $values] \
                    [expr {[lindex $values 0] - $mean}] [expr {[lindex $values end] - $mean}]]
            }
        }
    }
}
set sink_groups {
    SRAM *u_sram.u_macro/*CLK
    output u_core.u_out_port.out_*
    capture u_core.u_in_port.cap_*
}

set hand_built {}
set leaf_fanout 8

# Slew, load and fanout left from placement
estimate_parasitics -placement
repair_design

# Output port
# The toggle register of out_clk and the output registers share one parent buffer beside the east
# pads. Registers behind the data clock gate get their leaves below the gate, and the gate moves
# up to the parent, since a long wire on its weak output costs more than one on its enable.
set clk_root [[pad_output clk] getNet]
set port_regs {}
foreach inst [$block getInsts] {
    if {[string match {u_core.u_out_port.out_*} [$inst getName]] && [$inst findITerm CLK] != "NULL"} {
        lappend port_regs [$inst findITerm CLK]
    }
}
set port_center [centroid $port_regs]
set direct {}
array set gated {}
foreach clock_pin $port_regs {
    set net [$clock_pin getNet]
    if {$net == $clk_root} {
        lappend direct $clock_pin
    } else {
        lappend gated([$net getName]) $clock_pin
    }
}
set parent_loads $direct
foreach name [array names gated] {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    $gate setLocation [expr {round([lindex $port_center 0] * $dbu)}] [expr {round([lindex $port_center 1] * $dbu)}]
    lappend parent_loads [$gate findITerm CLK]
}
set port_parent [buffer_pins sg13g2_buf_8 clk_out_port $parent_loads $port_center]
buffer_pins sg13g2_buf_8 clk_out_port_ctl $direct
# Every load of a gated net goes below a leaf, the scan lockup latches that chains hang there too;
# left on the gate's output they saw 400 ps of clock slew.
foreach name [lsort [array names gated]] {
    foreach group [chunks [loads_of [$block findNet $name]] $leaf_fanout] {
        buffer_pins sg13g2_buf_8 clk_out_port_data $group
    }
}
puts "cts: output port, [llength $port_regs] registers under [$port_parent getName]"

# The out_clk pad gets a buffer of its own beside the toggle register. After placement it hung on
# buffers that also drive the logic reading the phase of out_clk, and each of them delays the clock
# at the pin, which the output data then has to wait for.
set toggle [[lindex $direct [lsearch -glob [pin_names $direct] {u_core.u_out_port.out_clk*}]] getInst]
set clock_pad_in [[pad_of out_clk] findITerm c2p]
set forward [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clk_out_forward]
set forward_net [odb::dbNet_create $block clk_out_forward_net]
[$forward findITerm A] connect [[$toggle findITerm Q] getNet]
$clock_pad_in disconnect
$clock_pad_in connect $forward_net
[$forward findITerm X] connect $forward_net
$forward setLocation {*}[$toggle getLocation]
$forward setPlacementStatus PLACED
global_connect

# in_clk
# The capture registers hang on the first level below the test clock mux, so that in_clk reaches
# them before the input data can change.
set in_mux [[lindex [loads_of [[pad_output in_clk] getNet]] 0] getInst]
set in_root [output_net $in_mux]
set capture {}
set rest {}
foreach iterm [loads_of $in_root] {
    set inst [$iterm getInst]
    set d [$inst findITerm D]
    set from_pad 0
    if {$d != "NULL" && [$d getNet] != "NULL"} {
        foreach source [[$d getNet] getITerms] {
            if {[$source isOutputSignal] && [[[$source getInst] getMaster] isPad]} {
                set from_pad 1
            }
        }
    }
    if {$from_pad} {
        lappend capture $iterm
    } else {
        lappend rest $iterm
    }
}
foreach group [chunks $capture $leaf_fanout] {
    buffer_pins sg13g2_buf_4 clk_in_capture $group
}
set in_tree [output_net [buffer_pins sg13g2_buf_8 clk_in_tree $rest]]
puts "cts: in_clk, [llength $capture] capture registers on the first level, [llength $rest] pins below [$in_tree getName]"

# clk trunk
# It runs up the west margin to the middle of the band and east to the metadata SRAMs, with a
# buffer at most trunk_step apart. The last buffer is the root of the tree.
set trunk_cell sg13g2_buf_16
set trunk_step 450.0
set meta_x1 1e12
set meta_y1 1e12
set meta_y2 -1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == [lindex $sram_masters 1]} {
        set box [$inst getBBox]
        set meta_x1 [expr {min($meta_x1, [$box xMin] / double($dbu))}]
        set meta_y1 [expr {min($meta_y1, [$box yMin] / double($dbu))}]
        set meta_y2 [expr {max($meta_y2, [$box yMax] / double($dbu))}]
    }
}
set core [$block getCoreArea]
set lane_x [expr {[$core xMin] / double($dbu) + 40.0}]
set start_y [expr {[$core yMin] / double($dbu) + 5.0}]
set tap_x [expr {$meta_x1 - $macro_halo - 15.0}]
set tap_y [expr {($meta_y1 + $meta_y2) / 2.0}]
set legs [list [list $lane_x $start_y $lane_x $tap_y] [list $lane_x $tap_y $tap_x $tap_y]]
set points [list [list $lane_x $start_y]]
foreach leg $legs {
    lassign $leg x1 y1 x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set steps [expr {int(ceil($length / $trunk_step))}]
    for {set i 1} {$i <= $steps} {incr i} {
        lappend points [list [expr {$x1 + ($x2 - $x1) * $i / $steps}] [expr {$y1 + ($y2 - $y1) * $i / $steps}]]
    }
}
foreach point $points {
    lappend hand_built [insert_buffer -buffer_cell $trunk_cell -net [$clk_root getName] -location $point \
        -buffer_name clk_trunk -net_name clk_trunk]
}
puts [format "cts: clk trunk of %d buffers to (%.0f, %.0f)" [llength $points] $tap_x $tap_y]

# Hand-built parts stay as they are. The tree builder would otherwise balance the capture and
# output registers against the deep branches and buffer the trunk again. The in_clk pad drives the
# test clock mux without a buffer for the same reason.
set held {}
foreach inst $hand_built {
    set_dont_touch [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial] && $net != $clk_root && $net != $in_tree} {
            lappend held [$net getName]
        }
    }
}
lappend held [[[pad_output in_clk] getNet] getName]
foreach net [lsort -unique $held] {
    set_dont_touch $net
}
set_dont_touch [list [$forward getName] [$forward_net getName]]
detailed_placement

# Tree
# The 0.6 ns limit on skew counts the SRAM and port pins too, and routing added up to 0.15 ns to
# the tree's own skew in trials, so the builder aims well below it.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $leaf_fanout -max_skew 0.1
report_cts
repair_clock_tree -max_skew 0.1 -no_timing

# The tree builder balances the output port on its slowest leaves, those behind the clock gate,
# so the other leaf (the out_clk toggle, out_sof and out_valid) gets buffers in front until the two
# sides meet. That leaf starts about 0.9 ns early and each buffer takes 0.1 ns off, so it needs about
# eight; with fewer it is the earliest sink of the chip and sets the skew. The loop stops at 0.15 ns
# because routing brings the gated leaves about 0.1 ns earlier than this estimate.
proc mean_arrival {iterms} {
    set sum 0.0
    foreach name [pin_names $iterms] {
        set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $iterms]}]
}
set gated_pins {}
foreach name [array names gated] {
    set gated_pins [concat $gated_pins $gated($name)]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_leaf [[lindex $direct 0] getNet]
for {set i 0} {$i < 12} {incr i} {
    set gap [expr {[mean_arrival $gated_pins] - [mean_arrival $direct]}]
    puts [format "cts: output port, leaves behind the gate %.3f ns later than the others" $gap]
    if {$gap < 0.15} {
        break
    }
    foreach iterm [$port_leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getInst]
        }
    }
    set upstream [[$leaf findITerm A] getNet]
    unset_dont_touch [list [$leaf getName] [$upstream getName]]
    set delay [buffer_pins sg13g2_buf_2 clk_out_port_ctl [list [$leaf findITerm A]] [centroid [list [$leaf findITerm A]]]]
    set_dont_touch [list [$leaf getName] [$delay getName] [$upstream getName] [[output_net $delay] getName]]
    set port_leaf [[$leaf findITerm A] getNet]
    estimate_parasitics -placement
}

# The grade's SRAM read clock (sram_read_clock in config.tcl): each packet SRAM's clock pin moves
# to the net that clocks its capture registers' gate. A tree buffer left with no load goes.
if {$sram_read_clock == "shared"} {
    set shared 0
    set removed 0
    for {set index 0} {[set macro [$block findInst [format [string map {\\ {}} $capture_macro] $index]]] != "NULL"} {incr index} {
        set gate [$block findInst [format [string map {\\ {}} $capture_gate] $index]]
        if {$gate == "NULL"} {
            error "cts: no capture clock gate for [$macro getName]"
        }
        set gate_net [[$gate findITerm CLK] getNet]
        set pin [$macro findITerm A_CLK]
        set old [$pin getNet]
        if {$old == $gate_net} {
            continue
        }
        $pin disconnect
        $pin connect $gate_net
        incr shared
        # A buffer left without load goes, and so does the one before it when that was its only load
        while {$old != "NULL" && [llength [loads_of $old]] == 0} {
            set above NULL
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} {
                    set leaf [$iterm getInst]
                    $iterm disconnect
                    set above [[$leaf findITerm A] getNet]
                    [$leaf findITerm A] disconnect
                    odb::dbInst_destroy $leaf
                    incr removed
                }
            }
            odb::dbNet_destroy $old
            set old $above
        }
    }
    if {$shared != 8} {
        error "cts: $shared packet SRAM clock pins moved to their capture gate's net, not 8"
    }
    puts "cts: $shared SRAM clock pins on their capture gate's clock net, $removed tree buffers left without load removed"

    # A point 3 um outside the macro edge nearest to the pin, so that legalizing a buffer there
    # moves it little and the lead measured below holds
    proc outside_pin {iterm} {
        lassign [pin_at $iterm] x y
        set box [[$iterm getInst] getBBox]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set edges [list \
            [list [expr {$y - [$box yMin] / double($dbu)}] $x [expr {[$box yMin] / double($dbu) - 3.0}]] \
            [list [expr {[$box yMax] / double($dbu) - $y}] $x [expr {[$box yMax] / double($dbu) + 3.0}]] \
            [list [expr {$x - [$box xMin] / double($dbu)}] [expr {[$box xMin] / double($dbu) - 3.0}] $y] \
            [list [expr {[$box xMax] / double($dbu) - $x}] [expr {[$box xMax] / double($dbu) + 3.0}] $y]]
        return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
    }

    # The pin now leads its capture registers by the gate and its leaves. Buffers in front of it
    # bring that lead down to the planned skew, sram_read_skew, so that the window of 0.6 ns over
    # every sink keeps room for routing.
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set read_buffers 0
    for {set index 0} {[set macro [$block findInst [format [string map {\\ {}} $capture_macro] $index]]] != "NULL"} {incr index} {
        set pin_name "[$macro getName]/A_CLK"
        set registers [get_pins -of_objects [get_cells [format "[string map {\\ {}} [lindex $capture_cells 0]]" $index]] -filter "name == CLK"]
        for {set i 0} {$i < $sram_lead_buffers} {incr i} {
            set capture_first 1e9
            foreach register $registers {
                set capture_first [expr {min($capture_first, [get_property $register arrival_max_rise])}]
            }
            set lead [expr {$capture_first - [get_property [get_pins $pin_name] arrival_max_rise]}]
            if {$lead <= $sram_read_skew} {
                break
            }
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin_name -location [outside_pin [$macro findITerm A_CLK]] \
                -buffer_name clk_sram -net_name clk_sram
            estimate_parasitics -placement
            incr read_buffers
        }
        puts [format "cts: %s leads its capture registers by %.3f ns" $pin_name $lead]
    }
    puts "cts: $read_buffers buffers in front of packet SRAM clock pins for the planned read skew"
    detailed_placement
    estimate_parasitics -placement
    for {set index 0} {[set macro [$block findInst [format [string map {\\ {}} $capture_macro] $index]]] != "NULL"} {incr index} {
        set capture_first 1e9
        foreach register [get_pins -of_objects [get_cells [format "[string map {\\ {}} [lindex $capture_cells 0]]" $index]] -filter "name == CLK"] {
            set capture_first [expr {min($capture_first, [get_property $register arrival_max_rise])}]
        }
        puts [format "cts: %s leads its capture registers by %.3f ns after legalizing" [$macro getName] \
            [expr {$capture_first - [get_property [get_pins "[$macro getName]/A_CLK"] arrival_max_rise]}]]
    }
}

# An SRAM clock pin may lead the mean of the registers by up to sram_lead (config.tcl), for the
# SRAMs' hold. A pin that the tree put further ahead gets buffers in front, with room left for
# routing.
set clk_pins [all_registers -clock [get_clocks clk] -clock_pins]
set sum 0.0
foreach pin $clk_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set clk_mean [expr {$sum / [llength $clk_pins]}]
set sram_buffers 0
foreach pin $clk_pins {
    set name [get_full_name $pin]
    if {![string match *u_sram.u_macro/*CLK $name]} {
        continue
    }
    for {set i 0} {$i < $sram_lead_buffers && [get_property [get_pins $name] arrival_max_rise] < $clk_mean - $sram_lead} {incr i} {
        lassign [split $name /] inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $name -location [pin_at $iterm] \
            -buffer_name clk_sram -net_name clk_sram
        estimate_parasitics -placement
        incr sram_buffers
    }
}
puts "cts: $sram_buffers buffers in front of SRAM clock pins"
detailed_placement

# Constraints again, now with the tree
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_slack {title scenes} {
    puts "cts: $title"
    foreach scene $scenes {
        report_checks -path_delay max -scenes $scene -format slack_only
        report_checks -path_delay min -scenes $scene -format slack_only
    }
    report_tns
    report_tns -min
}
report_slack "after the tree" {slow fast}

# Repair
# The SRAMs ask about 1 ns of hold at the slow corner, and a small hold margin left nothing at
# sign-off before, so hold is repaired to 0.1 ns.
set hold_margin 0.1
repair_timing -setup -setup_margin 0.05

# Output hold by hand
# Data must change at least 1 ns after out_clk at the pins, at every corner. Hold repair leaves
# these ends, where the clock is a register's output, so delay cells go in front of each pad until
# the margin is met.
set delay_cell sg13g2_dlygate4sd3_1
set core [$block getCoreArea]
set out_pads {}
foreach port [get_ports {out_data[*] out_sof out_valid}] {
    lappend out_pads [pad_of [get_name $port]]
}
set padded 0
for {set round 0} {$round < 12} {incr round} {
    set added 0
    foreach pad $out_pads {
        set pin "[$pad getName]/c2p"
        if {[get_property [get_pins $pin] slack_min] >= $hold_margin} {
            continue
        }
        lassign [pin_at [$pad findITerm c2p]] x y
        set x [expr {min(max($x, [$core xMin] / double($dbu) + 5.0), [$core xMax] / double($dbu) - 5.0)}]
        set y [expr {min(max($y, [$core yMin] / double($dbu) + 5.0), [$core yMax] / double($dbu) - 5.0)}]
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list $x $y] \
            -buffer_name out_hold -net_name out_hold
        incr added
    }
    if {$added == 0} {
        break
    }
    incr padded $added
    estimate_parasitics -placement
}
puts "cts: $padded delay cells in front of [llength $out_pads] output pads"

repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
estimate_parasitics -placement
report_sinks $sink_groups

# Hold in the scan modes
# Shift and capture come in only now: in both, clk reaches the in_clk and spi_sclk registers
# through the test clock muxes, which would merge the trees and mix the arrivals reported above.
set scan_modes {shift capture}
foreach mode $scan_modes {
    read_sdc -mode $mode [file join [file dirname $sdc_file] bbmux_$mode.sdc]
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_load $bond_pad_load [all_inputs]
}
set_mode func
estimate_parasitics -placement

# scan_en in capture
# The tester may change scan_en at the clk edge, and its buffer tree reaches the scan enables and
# clock gates about 2 ns before the clock tree reaches their flops at the slow corner. Delay cells
# right behind the pad close that gap for all of them at once, where hold repair would buffer
# thousands of pins.
set scan_en_net [[pad_output scan_en] getNet]
lassign [pin_at [pad_output scan_en]] pad_x pad_y
set pad_x [expr {min(max($pad_x, [$core xMin] / double($dbu) + 5.0), [$core xMax] / double($dbu) - 5.0)}]
set pad_y [expr {min(max($pad_y, [$core yMin] / double($dbu) + 5.0), [$core yMax] / double($dbu) - 5.0)}]
set scan_en_delays 0
for {set i 0} {$i < 8} {incr i} {
    set worst 1e9
    foreach scene {capture_slow capture_fast} {
        foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -scenes $scene] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    puts [format "cts: scan_en in capture, worst hold slack %.3f ns after %d delay cells" $worst $scan_en_delays]
    if {$worst >= $hold_margin + 0.2} {
        break
    }
    insert_buffer -buffer_cell $delay_cell -net [$scan_en_net getName] -location [list $pad_x $pad_y] \
        -buffer_name scan_en_delay -net_name scan_en_delay
    incr scan_en_delays
    estimate_parasitics -placement
}

repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
check_placement

estimate_parasitics -placement
set scenes {slow fast}
foreach mode $scan_modes {
    lappend scenes ${mode}_slow ${mode}_fast
}
report_slack "after repair" $scenes
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage cts
