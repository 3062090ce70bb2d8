# BBMUX-120: setup and hold of the grade's path groups on sign-off's parasitics, for one corner
# and one mode a run
source [file join [file dirname [info script]] layout.tcl]

set corner $::env(BBMUX_PATHS_CORNER)
set mode $::env(BBMUX_PATHS_MODE)
set sdc_files [split $::env(BBMUX_PATHS_SDC) :]
set parasitics $::env(BBMUX_PARASITICS)
set report_file $::env(BBMUX_PATHS_REPORT)

# Libraries of the corner. Setup is judged at the slow corner only and hold at every corner.
set slow_corner slow_1p08V_125C
switch $corner {
    slow_1p08V_125C {set cells slow_1p08V_125C; set pads slow_1p08V_3p0V_125C; set srams slow_1p08V_125C}
    typ_1p20V_25C {set cells typ_1p20V_25C; set pads typ_1p2V_3p3V_25C; set srams typ_1p20V_25C}
    fast_1p32V_m40C {set cells fast_1p32V_m40C; set pads fast_1p32V_3p6V_m40C; set srams fast_1p32V_m55C}
    default {error "no libraries for corner $corner"}
}
set judged [expr {$corner == $slow_corner ? {max min} : {min}}]
set layout [load_layout]
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach sram $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${sram}_$srams.lib
}
set ::clock_tree_built 1
foreach file $sdc_files {
    read_sdc $file
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $parasitics/$corner.spef
set_propagated_clock [all_clocks]

# Worst path of one side as {slack path}, or {} when the side has no timed path
proc worst {side args} {
    set paths [find_timing_paths {*}$args -path_delay $side -sort_by_slack]
    if {[llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    return [list [get_property $path slack] "$start -> $end"]
}

# A pin that a tie cell drives is a constant, so it has no timed path by design.
proc tied {pins} {
    foreach pin $pins {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1 || ![string match *tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
            return 0
        }
    }
    return [expr {[llength $pins] > 0}]
}

# One row of a group: its label, the worst setup and hold, and whether its pins are tied off
proc add_row {group label pins args} {
    global rows
    set row [list $label [worst max {*}$args] [worst min {*}$args]]
    lappend row [expr {[lindex $row 1] == {} || [lindex $row 2] == {} ? [tied $pins] : 0}]
    lappend rows($group) $row
}

# Bus label of a pin kind from the pins that exist, such as A_ADDR[9:0]
proc bus_label {pins} {
    set names {}
    foreach pin $pins {
        lappend names [lindex [split [get_full_name $pin] /] end]
    }
    set indices {}
    foreach name [lsort -unique $names] {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
            lappend indices $index
        } else {
            set base $name
        }
    }
    if {[llength $indices] == 0} {
        return $base
    }
    set indices [lsort -integer $indices]
    return "$base\[[lindex $indices end]:[lindex $indices 0]\]"
}

proc slack_text {worst} {
    if {$worst == {}} {
        return untimed
    }
    return [format %+.3f [lindex $worst 0]]
}

# Table and result line of a group. A side that is judged fails when it has no timed path, or
# when a row has none and is not tied off.
proc judge {group} {
    global rows out mode corner judged slow_corner
    puts $out "\n# $group"
    puts $out [format "%-44s %8s %8s  %-100s %s" row "setup ns" "hold ns" "worst setup path" "worst hold path"]
    set tied_off {}
    if {![info exists rows($group)]} {
        set rows($group) {}
    }
    foreach row $rows($group) {
        lassign $row label setup hold tie
        puts $out [format "%-44s %8s %8s  %-100s %s" $label [slack_text $setup] [slack_text $hold] \
            [lindex $setup 1] [lindex $hold 1]]
        foreach side {max min} result [list $setup $hold] {
            if {$result == {}} {
                if {$tie} {
                    lappend tied_off $label
                } elseif {$side in $judged} {
                    lappend untimed($side) $label
                }
            } elseif {![info exists worst($side)] || [lindex $result 0] < [lindex $worst($side) 0]} {
                set worst($side) $result
            }
        }
    }

    set head "$mode $corner $group"
    if {[array size worst] == 0} {
        report 0 grade_paths "$head: no timed path"
        return
    }
    if {[llength $tied_off] > 0} {
        puts "INFO grade_paths: $head: tied off, so untimed: [join [lsort -unique $tied_off] {, }]"
    }
    set parts {}
    set ok 1
    foreach side {max min} side_name {setup hold} {
        if {[info exists worst($side)]} {
            set text "$side_name [slack_text $worst($side)] ns at [lindex $worst($side) 1]"
        } else {
            set text "no timed $side_name path"
        }
        if {$side ni $judged} {
            puts "INFO grade_paths: $head: $text, judged at $slow_corner only"
            continue
        }
        if {![info exists worst($side)] || [lindex $worst($side) 0] < 0} {
            set ok 0
        }
        if {[info exists untimed($side)]} {
            append text ", no timed $side_name path at [join $untimed($side) {, }]"
            set ok 0
        }
        lappend parts $text
    }
    report $ok grade_paths "$head: [join $parts {, }]"
}

set out [open $report_file w]
puts $out "# $layout, $mode mode at $corner"

# SRAM read: macro clock pin through the read data to the capture registers
set packet_macros [get_cells u_core.u_buffer.g_macro*.u_sram.u_macro]
foreach macro $packet_macros {
    set name [get_full_name $macro]
    regsub {\.u_sram\.u_macro$} $name {} prefix
    set clock_pin [get_pins $name/A_CLK]
    add_row sram_read $name {} -from $clock_pin -through [get_pins $name/A_DOUT*] -to [get_cells $prefix.cap_q*]
}
judge sram_read

# SRAM read clock: late arrivals at the macro and its capture registers
puts $out "\n# sram_read clock, late arrival in ns, skew is the capture registers' arrival less the macro's"
puts $out [format "%-44s %8s %8s %8s %8s %8s" macro A_CLK "cap min" "cap max" "skew min" "skew max"]
foreach macro $packet_macros {
    set name [get_full_name $macro]
    regsub {\.u_sram\.u_macro$} $name {} prefix
    set macro_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set arrivals {}
    foreach pin [get_pins $prefix.cap_q*/CLK] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend arrivals $arrival
        }
    }
    if {![string is double -strict $macro_arrival] || [llength $arrivals] == 0} {
        puts $out [format "%-44s %s" $name "no clock arrival"]
        continue
    }
    set arrivals [lsort -real $arrivals]
    set first [lindex $arrivals 0]
    set last [lindex $arrivals end]
    puts $out [format "%-44s %8.3f %8.3f %8.3f %8.3f %8.3f" $name $macro_arrival $first $last \
        [expr {$first - $macro_arrival}] [expr {$last - $macro_arrival}]]
}

# SRAM inputs by pin kind, over the packet and the metadata macros
set kinds {ADDR* DIN* BM* WEN MEN REN}
set macro_sets [list packet {u_core.u_buffer.g_macro*.u_sram.u_macro} A \
    meta {u_core.u_meta.g_macro*.u_sram.u_macro} {A B}]
foreach {set_name pattern ports} $macro_sets {
    set count [llength [get_cells $pattern]]
    foreach port $ports {
        foreach kind $kinds {
            set pins [get_pins -quiet $pattern/${port}_$kind]
            if {[llength $pins] == 0} {
                puts "INFO grade_paths: $mode $corner sram_inputs: the $set_name macros have no ${port}_$kind pin"
                continue
            }
            add_row sram_inputs "$set_name [bus_label $pins] x$count" $pins -to $pins
        }
    }
}
judge sram_inputs

# Output port
foreach port [get_ports {out_data[*] out_sof out_valid}] {
    add_row output_port [get_full_name $port] {} -to $port
}
judge output_port

# Frame request
set port [get_ports out_req]
add_row out_req out_req {} -from $port
judge out_req

close $out
puts "grade_paths: report in $report_file"
finish_report grade_paths
