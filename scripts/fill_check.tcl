# Row fill of a finished BBMUX layout: decap wherever it fits, filler elsewhere, no empty site
source [file join [file dirname [info script]] layout.tcl]

set layout [load_layout]
set block [ord::get_db_block]

# Narrowest decap
set decap_width 0
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] == "CORE_SPACER" && [string match *decap* [$master getName]]} {
            if {$decap_width == 0 || [$master getWidth] < $decap_width} {
                set decap_width [$master getWidth]
            }
        }
    }
}
report [expr {$decap_width > 0}] decap_cell "narrowest decap [um $decap_width] um wide"

# Row spans covered by instances, keyed by the row's bottom edge
array set spans {}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock] || [$master isPad]} {
        lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    if {![string match CORE* [$master getType]]} {
        continue
    }
    if {[$master getType] != "CORE_SPACER"} {
        set kind cell
    } elseif {[string match *decap* [$master getName]]} {
        set kind decap
    } else {
        set kind fill
    }
    lappend spans([$box yMin]) [list [$box xMin] [$box xMax] $kind]
}

# Walk each row: uncovered stretches are empty, and a run of fillers as wide as a decap should have been decap
set empty_sites 0
set empty_rows 0
set first_empty ""
set decap_runs 0
set first_run ""
set decap_count 0
set fill_count 0
set site_count 0

proc close_run {row} {
    upvar run_start start run_end end decap_width width decap_runs runs first_run first
    if {$end - $start >= $width && $width > 0} {
        incr runs
        if {$first == ""} {
            set first "([um $start], [um [[$row getBBox] yMin]]) in [$row getName]"
        }
    }
    set start $end
}

foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    incr site_count [$row getSiteCount]
    set intervals {}
    if {[info exists spans([$box yMin])]} {
        set intervals $spans([$box yMin])
    }
    foreach other $blocks {
        lassign $other x1 y1 x2 y2
        if {$y1 < [$box yMax] && $y2 > [$box yMin]} {
            lappend intervals [list $x1 $x2 cell]
        }
    }

    set position [$box xMin]
    set run_start $position
    set run_end $position
    set row_empty 0
    foreach interval [concat [lsort -integer -index 0 $intervals] [list [list [$box xMax] [$box xMax] end]]] {
        lassign $interval x1 x2 kind
        if {$x2 < [$box xMin] || $x1 > [$box xMax]} {
            continue
        }
        if {$x1 > $position} {
            incr empty_sites [expr {($x1 - $position) / $site_width}]
            set row_empty 1
            if {$first_empty == ""} {
                set first_empty "([um $position], [um [$box yMin]]) in [$row getName]"
            }
        }
        if {$kind == "fill" && $x1 == $run_end} {
            set run_end $x2
        } else {
            close_run $row
            set run_start $x2
            set run_end $x2
            if {$kind == "fill"} {
                set run_start $x1
            }
        }
        if {$kind == "fill"} {
            incr fill_count
        } elseif {$kind == "decap"} {
            incr decap_count
        }
        set position [expr {max($position, $x2)}]
    }
    incr empty_rows $row_empty
}

report [expr {$empty_sites == 0}] empty_sites \
    "$empty_sites of $site_count sites empty in $empty_rows rows[expr {$first_empty == "" ? "" : ", first at $first_empty"}]"
report [expr {$decap_runs == 0 && $decap_count > 0}] decap_fill \
    "$decap_count decap cells, $fill_count fillers, $decap_runs filler runs wide enough for a decap[expr {$first_run == "" ? "" : ", first at $first_run"}]"

finish_report fill_check
