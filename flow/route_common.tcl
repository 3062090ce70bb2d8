# BBMUX corners, modes, decap, filler and reports of routing and the ECO round

# Corners and modes
read_libraries [concat $slow_libs $fast_libs]
set ::clock_tree_built 1
set scan_modes {shift capture}
read_sdc -mode func $sdc_file
foreach mode $scan_modes {
    read_sdc -mode $mode [file join [file dirname $sdc_file] bbmux_$mode.sdc]
}

set rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set_extraction_rules_file $rules_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max

set block [ord::get_db_block]
set hold_margin 0.1
set diode sg13g2_antennanp

# Every mode at both corners, on the given parasitics where there are any
proc define_scenes {{slow_rc ""} {fast_rc ""}} {
    global slow_libs fast_libs scan_modes
    set slow_spef [expr {$slow_rc == "" ? {} : [list -spef $slow_rc]}]
    set fast_spef [expr {$fast_rc == "" ? {} : [list -spef $fast_rc]}]
    define_scene slow -mode func -liberty $slow_libs {*}$slow_spef
    define_scene fast -mode func -liberty $fast_libs {*}$fast_spef
    foreach mode $scan_modes {
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs {*}$slow_spef
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs {*}$fast_spef
    }
    foreach mode [concat $scan_modes func] {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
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

proc report_slack {tag title} {
    puts "$tag: $title"
    global scan_modes
    set scenes {slow fast}
    foreach mode $scan_modes {
        lappend scenes ${mode}_slow ${mode}_fast
    }
    foreach scene $scenes {
        report_checks -path_delay max -scenes $scene -format slack_only
        report_checks -path_delay min -scenes $scene -format slack_only
    }
    report_tns
    report_tns -min
}

# Timing, clock and design figures on the extracted wires
proc report_extracted {tag title} {
    report_slack $tag $title
    set_mode func
    report_clk $tag
    report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 3
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
}

# Decap in every gap that takes one, ahead of detailed routing, where it stays clean of M1.b
# The placement blockages come out first: they only steered the placer, and the filler placer keeps
# out of them, which left the rows by the metadata SRAMs without decap. The placer fills gaps
# whole, so the slivers go in as filler first and come out again.
proc insert_decap {tag} {
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    set decaps 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_fill_* $master]} {
            odb::dbInst_destroy $inst
        } elseif {[string match sg13g2_decap_* $master]} {
            incr decaps
        }
    }
    puts "$tag: $decaps decap cells"
    global_connect
}

# Filler in what the decap left
proc insert_filler {} {
    filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
}
