# Origin of every instance of a finished BBMUX layout, told by its name, and the placed-cell count
source [file join [file dirname [info script]] layout.tcl]

set layout [load_layout]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Instance names of the synthesized netlist, without escapes as in utilization.tcl
if {![file exists $netlist]} {
    report 0 categories "no synthesized netlist at $netlist"
    finish_report cell_breakdown
}
set in [open $netlist]
set text [read $in]
close $in
array set synthesized {}
foreach {all master name} [regexp -all -line -inline {^\s*((?:sg13g2_|RM_IHPSG13_)\S+)\s+(\S+)\s*\(} $text] {
    set synthesized([string map {\\ ""} $name]) $master
}
unset text

# Categories, first match wins: label, counted as placed, source of the names, name patterns,
# master patterns. Names come from the netlist or from the prefixes that the layout stages give.
# Timing-driven placement and setup repair both name their buffers rebuffer, so the stage
# databases tell which one added them. The tie cells of repair are named after their load, so
# their master tells them apart.
set categories {
    {"macros"                      0 netlist {*}                    {RM_IHPSG13_*}}
    {"pads"                        0 netlist {*}                    {sg13g2_IOPad*}}
    {"synthesized logic"           1 netlist {*}                    {sg13g2_*}}
    {"timing buffers"              1 name    {rebuffer*}            {*}}
    {"slew, load and fanout repair" 1 name   {load_slew* fanout* max_cap*} {*}}
    {"rebuilt logic"               1 name    {remap*}               {*}}
    {"hold buffers"                1 name    {hold* out_hold* eco_hold* scan_en_delay*} {*}}
    {"clock tree"                  1 name    {clkbuf_* clk_trunk* clk_out_port* clk_out_forward clk_in_capture* clk_in_tree* clk_sram* clk_capture*} {*}}
    {"scan lockup latches"         1 name    {scan_lockup_*}        {sg13g2_dllrq_*}}
    {"spare cells"                 1 name    {spare_*}              {*}}
    {"tie cells"                   1 name    {*_[0-9]* scan_lockup_*_tie} {sg13g2_tiehi sg13g2_tielo}}
    {"antenna diodes"              1 name    {ANTENNA_*}            {sg13g2_antennanp}}
    {"decap"                       0 name    {DECAP_*}              {sg13g2_decap_*}}
    {"filler"                      0 name    {FILLER_*}             {sg13g2_fill_*}}
    {"well taps"                   0 name    {TAP_*}                {*}}
    {"bond pads"                   0 name    {IO_BOND_*}            {*}}
    {"pad ring filler and corners" 0 name    {IO_FILL_* IO_CORNER_*} {*}}
}

proc category_of {name master} {
    global categories synthesized
    set index 0
    foreach category $categories {
        lassign $category label placed source names masters
        set listed [expr {$source != "netlist" || [info exists synthesized($name)]}]
        if {$listed} {
            foreach name_pattern $names {
                if {![string match $name_pattern $name]} {
                    continue
                }
                foreach master_pattern $masters {
                    if {[string match $master_pattern $master]} {
                        return $index
                    }
                }
            }
        }
        incr index
    }
    return -1
}

# Sign-off counts as placed the standard cells of any class but spacers, which are fill and decap
proc counted {master} {
    set type [$master getType]
    return [expr {[string match CORE* $type] && $type != "CORE_SPACER"}]
}

# Sorting
foreach category $categories {
    lappend cells 0
    lappend areas 0.0
}
set strays {}
set misplaced {}
set placed_cells 0
set netlist_left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    set index [category_of $name [$master getName]]
    if {[counted $master]} {
        incr placed_cells
    }
    if {$index < 0} {
        lappend strays "$name ([$master getName])"
        continue
    }
    if {[lindex $categories $index 1] != [counted $master]} {
        lappend misplaced "$name ([$master getName], [$master getType]) in [lindex $categories $index 0]"
    }
    if {[lindex $categories $index 2] == "netlist"} {
        incr netlist_left
    }
    lset cells $index [expr {[lindex $cells $index] + 1}]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    lset areas $index [expr {[lindex $areas $index] + $area}]
}

# Table
set rule [string repeat - 86]
puts $rule
puts [format "%-30s %-6s %7s %12s  %s" category placed cells "area (um2)" names]
puts $rule
set placed_sum 0
set placed_area 0.0
set index 0
foreach category $categories {
    lassign $category label placed source names masters
    set shown [expr {$source == "netlist" ? "synthesized netlist" : [join $names " "]}]
    if {[lsearch -exact $masters *] < 0} {
        append shown " \[[join $masters " "]\]"
    }
    puts [format "%-30s %-6s %7d %12.1f  %s" $label [expr {$placed ? "yes" : "no"}] \
        [lindex $cells $index] [lindex $areas $index] $shown]
    if {$placed} {
        incr placed_sum [lindex $cells $index]
        set placed_area [expr {$placed_area + [lindex $areas $index]}]
    }
    incr index
}
puts $rule
puts [format "%-30s %-6s %7d %12.1f" "placed standard cells" "" $placed_sum $placed_area]
puts $rule

set netlist_cells [array size synthesized]
puts "INFO cell_breakdown: $layout, $placed_sum placed standard cells ([format %.0f $placed_area] um2); $netlist_left of the $netlist_cells instances of the synthesized netlist remain"

# Results
set count [llength $strays]
report [expr {$count == 0}] categories [expr {$count == 0 ? \
    "every one of the [llength [$block getInsts]] instances falls in a category" : \
    "$count [expr {$count == 1 ? "instance falls" : "instances fall"}] in no category, such as [join [lrange $strays 0 4] {, }]"}]
set count [llength $misplaced]
report [expr {$count == 0 && $placed_sum == $placed_cells}] placed [expr {$count == 0 ? \
    "the placed categories hold $placed_sum cells, the standard cells other than fill and decap are $placed_cells" : \
    "$count cells stand in a category of the other kind, such as [join [lrange $misplaced 0 4] {, }]"}]

finish_report cell_breakdown
