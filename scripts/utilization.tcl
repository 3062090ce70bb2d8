# BBMUX utilization of a finished layout: standard cells and macros over the core area
source [file join [file dirname [info script]] layout.tcl]

set layout [load_layout]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Instances of the synthesized netlist, which the floorplan sized the core for. Names are
# compared without their escapes, since the netlist and the database escape differently.
if {![file exists $netlist]} {
    report 0 utilization "no synthesized netlist at $netlist"
    finish_report utilization
}
set in [open $netlist]
set text [read $in]
close $in
array set synthesized {}
foreach {all name} [regexp -all -line -inline {^\s*(?:sg13g2_|RM_IHPSG13_)\S+\s+(\S+)\s*\(} $text] {
    set synthesized([string map {\\ ""} $name]) 1
}
unset text

# Cell area without fillers and decap, with what the flow added after synthesis counted apart
set macro_area 0.0
set cell_area 0.0
set added_area 0.0
set cells 0
set added 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* [$master getType]] && [$master getType] != "CORE_SPACER"} {
        incr cells
        if {[info exists synthesized([string map {\\ ""} [$inst getName]])]} {
            set cell_area [expr {$cell_area + $area}]
        } else {
            set added_area [expr {$added_area + $area}]
            incr added
        }
    }
}

set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set final [expr {100.0 * ($cell_area + $added_area + $macro_area) / $core_area}]
report [expr {abs($start - $core_utilization) <= 1.0}] utilization \
    [format "%.2f%% of the %s x %s um core from the synthesized cells and the macros (target %.0f%% within a point)" \
        $start [um [$core dx]] [um [$core dy]] $core_utilization]
puts [format "INFO utilization: %.2f%% with all %d placed cells, of which %d (%.0f um2) were added after synthesis; macros %.0f um2, cells %.0f um2" \
    $final $cells $added $added_area $macro_area [expr {$cell_area + $added_area}]]

finish_report utilization
