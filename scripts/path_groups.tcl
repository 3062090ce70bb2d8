# Failing setup ends of one layout stage, grouped by register bank (indices folded), with the
# count, worst slack and the worst path's start of each group, at the slow corner in the
# functional mode. Estimated wires before routing, extracted ones after.
#   BBMUX_BUILD, BBMUX_SDC: the build and its constraints; BBMUX_GROUPS_STAGE: place, cts, route,
#   eco or final; BBMUX_GROUPS_REPORT: the report file
source [file join [file dirname [info script]] layout.tcl]

set stage $::env(BBMUX_GROUPS_STAGE)
set report_file $::env(BBMUX_GROUPS_REPORT)
set layout [expr {$stage == "final" ? "$build_dir/final/$top.odb" : "$build_dir/$stage/$stage.odb"}]
if {![file exists $layout]} {
    puts "FAIL path_groups: $layout does not exist"
    exit 1
}
set_thread_count $threads
read_db $layout
read_libraries $slow_libs
if {$stage != "place"} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$stage != "place"} {
    set_propagated_clock [all_clocks]
}
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
load_parasitics

proc bank {name} {
    regsub {\$.*$} $name {} name
    regsub {/[^/]*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
}

array set count {}
array set worst {}
array set start {}
set ends 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    set key [bank [get_full_name [get_property $path endpoint]]]
    incr ends
    if {![info exists count($key)]} {
        set count($key) 0
        set worst($key) $slack
        set start($key) [get_full_name [get_property $path startpoint]]
    }
    incr count($key)
    if {$slack < $worst($key)} {
        set worst($key) $slack
        set start($key) [get_full_name [get_property $path startpoint]]
    }
}
set out [open $report_file w]
puts $out "# $layout, [get_name [get_clocks clk]] at [get_property [get_clocks clk] period] ns, slow corner, func mode"
puts $out [format "# %d failing ends in %d groups, worst slack %.3f ns, total %.3f ns" $ends [array size count] \
    [expr {$ends ? [worst_slack -max] : 0.0}] [total_negative_slack -max]]
puts $out [format "%9s %6s  %-60s %s" "worst ns" ends group "worst path from"]
foreach key [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names count]] {
    puts $out [format "%9.3f %6d  %-60s %s" $worst($key) $count($key) $key $start($key)]
}
close $out
puts "INFO path_groups: $ends failing ends in [array size count] groups, report in $report_file"
