# BBMUX spare-cell groups: contents, reach over the placeable area and share of the cell area
source [file join [file dirname [info script]] layout.tcl]

set layout [load_layout]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set reach_limit 150.0
set share_target 1.0
set share_tolerance 0.5
set kinds {nand2 nor2 inv mux2 sdf tiehi tielo}

# Groups and the cell area
set cell_area 0.0
set spare_area 0.0
array set members {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] == "CORE_SPACER"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        lappend members($group) $inst
        set spare_area [expr {$spare_area + $area}]
    }
}

# Spare-cell map
set csv_file [file join [report_dir $layout] spare_map.csv]
set csv [open $csv_file w]
puts $csv "group,x_um,y_um,cells"
set groups {}
set incomplete {}
foreach group [lsort -integer [array names members]] {
    set x1 {}
    set cells {}
    set masters {}
    foreach inst $members($group) {
        set box [$inst getBBox]
        if {$x1 == {}} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        }
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
        lappend cells "[$inst getName]:[[$inst getMaster] getName]"
        lappend masters [[$inst getMaster] getName]
    }
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    lappend groups [list $group $x $y]
    puts $csv [join [list $group [um $x] [um $y] [join $cells " "]] ,]
    foreach kind $kinds {
        if {[lsearch -glob $masters "sg13g2_${kind}*"] < 0} {
            lappend incomplete "$group (no $kind)"
        }
    }
}
close $csv
puts "INFO spares: [llength $groups] groups written to $csv_file"

# Core, macros and rows, for the picture of the map
set outline [open [file join [report_dir $layout] spare_outline.csv] w]
puts $outline "kind,x1_um,y1_um,x2_um,y2_um"
set core [$block getCoreArea]
puts $outline [join [list core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] ,]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $outline [join [list macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] ,]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $outline [join [list row [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] ,]
}
close $outline

report [expr {[llength $groups] > 0 && [llength $incomplete] == 0}] groups \
    "[llength $groups] groups of [join $kinds {, }][expr {[llength $incomplete] ? ", incomplete: [join [lrange $incomplete 0 9] {, }]" : ""}]"

set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
report [expr {abs($share - $share_target) <= $share_tolerance}] share \
    [format "%.0f um2 of spares in %.0f um2 of cells, %.2f%% (target %.1f%% within %.1f)" \
        $spare_area $cell_area $share $share_target $share_tolerance]

# Reach: points every 5 um along both edges of every row, to their nearest group
# Each row first looks at the groups within twice the limit in y, and at all of them only for a
# point that none of those reaches.
proc nearest_group {groups x y} {
    set nearest 1e12
    foreach entry $groups {
        set nearest [expr {min($nearest, hypot($x - [lindex $entry 1], $y - [lindex $entry 2]))}]
    }
    return $nearest
}

set step [expr {round(5.0 * $dbu)}]
set limit [expr {$reach_limit * $dbu}]
set worst 0.0
set worst_at ""
set far_points 0
set points 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach y [list [$box yMin] [$box yMax]] {
        set near {}
        foreach entry $groups {
            if {abs([lindex $entry 2] - $y) <= 2 * $limit} {
                lappend near $entry
            }
        }
        set xs {}
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
            lappend xs $x
        }
        lappend xs [$box xMax]
        foreach x $xs {
            set nearest [nearest_group $near $x $y]
            if {$nearest > 2 * $limit} {
                set nearest [nearest_group $groups $x $y]
            }
            incr points
            if {$nearest > $limit} {
                incr far_points
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_at "([um $x], [um $y])"
            }
        }
    }
}
report [expr {$worst <= $limit && $points > 0}] reach \
    [format "farthest placeable point %.1f um from a group at %s (limit %.0f um), %d of %d sampled points beyond" \
        [expr {$worst / $dbu}] $worst_at $reach_limit $far_points $points]

finish_report spares
