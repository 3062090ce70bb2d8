# BBMUX routing: global route, repair on its wires, antennas, decap, detailed route, fill
source [file join [file dirname [info script]] config.tcl]

# Results repeat exactly only at one thread count, so it is fixed here and not taken from the make call.
set_thread_count 4
read_db $build_dir/cts/cts.odb

# Corners and modes
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
set ::clock_tree_built 1
set shift_sdc [file join [file dirname $sdc_file] bbmux_shift.sdc]
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc
define_scene slow -mode func -liberty $slow_libs
define_scene fast -mode func -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
# Estimates leave out the bond pad on each input's net, which extraction finds at about 1.6 pF,
# so it stands in as a port load until the wires are extracted.
set bond_pad_load 1.6
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_load $bond_pad_load [all_inputs]
}

set rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set_extraction_rules_file $rules_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max

set block [ord::get_db_block]
set hold_margin 0.1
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
    puts "route: $title"
    foreach scene {slow fast shift_slow shift_fast} {
        report_checks -path_delay max -scenes $scene -format slack_only
        report_checks -path_delay min -scenes $scene -format slack_only
    }
    report_tns
    report_tns -min
}

# Global route
# Metal1 to Metal3 carry the pin access, and crowding them slows detailed routing most. These
# shares left the corners of the metadata SRAMs a few tracks over, on edges with tracks to spare.
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
file mkdir $build_dir/route
global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack "global route"

# Repair on the global routes
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
file delete $build_dir/route/congestion.rpt
global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route after repair"
set overflow 0
if {[file exists $build_dir/route/congestion.rpt]} {
    set report [open $build_dir/route/congestion.rpt]
    set overflow [regexp -all {violation type} [read $report]]
    close $report
}
puts "route: $overflow gcell edges over the adjusted capacity"

# Antennas
repair_antennas $diode -ratio_margin 20
check_placement
check_antennas

# Decap in every gap that takes one, ahead of detailed routing, where it stays clean of M1.b
# The placer fills gaps whole, so the slivers go in as filler first and come out again.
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
puts "route: $decaps decap cells"
global_connect

# Detailed route
detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1
puts "route: [detailed_route_num_drvs] violations after detailed routing"
check_antennas

# Filler in what the decap left
filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage route

foreach mode {shift func} {
    set_mode $mode
    set_load 0 [all_inputs]
}
extract_parasitics -ext_model_file $rules_file -for_timing
report_slack "detailed route, extracted"
set_mode func
report_clk route
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
