# BBMUX routing: global route, repair on its wires, antennas, decap, detailed route, fill
source [file join [file dirname [info script]] config.tcl]

# Results repeat exactly only at one thread count, so it is fixed here and not taken from the make call.
set_thread_count 4
read_db $build_dir/cts/cts.odb

# Corners, modes and reports
source [file join [file dirname [info script]] route_common.tcl]
define_scenes

# Estimates leave out the bond pad on each input's net, which extraction finds at about 1.6 pF,
# so it stands in as a port load until the wires are extracted.
set bond_pad_load 1.6
foreach mode [concat $scan_modes func] {
    set_mode $mode
    set_load $bond_pad_load [all_inputs]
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
report_slack route "global route"

# Repair on the global routes
repair_design -slew_margin 10
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

# Hold buffers come after the design repair, so their slew is repaired once more
repair_design -slew_margin 10
detailed_placement
check_placement
file delete $build_dir/route/congestion.rpt
global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack route "global route after repair"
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

# Decap ahead of detailed routing
insert_decap route

# Detailed route
detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1
puts "route: [detailed_route_num_drvs] violations after detailed routing"
check_antennas

# Filler
insert_filler

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage route

foreach mode [concat $scan_modes func] {
    set_mode $mode
    set_load 0 [all_inputs]
}
extract_parasitics -ext_model_file $rules_file -for_timing
report_extracted route "detailed route, extracted"
