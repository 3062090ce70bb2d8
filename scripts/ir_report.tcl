# BBMUX static IR drop per rail, fed from the six core VDD and six core VSS pads: the workload at
# 1.25 times its power, and memory BIST on one SRAM row at a time
source [file join [file dirname [info script]] layout.tcl]

set supply 1.08
set scale 1.25
set limit_pct 2.0
set corner slow_1p08V_125C

# BBMUX_ACTIVITY is a VCD or SAIF of the workload on the final netlist, under BBMUX_ACTIVITY_SCOPE
set activity [expr {[info exists ::env(BBMUX_ACTIVITY)] ? $::env(BBMUX_ACTIVITY) : ""}]
set scope [expr {[info exists ::env(BBMUX_ACTIVITY_SCOPE)] ? $::env(BBMUX_ACTIVITY_SCOPE) : "bbmux_tb/dut"}]
if {$activity == "" || ![file exists $activity]} {
    report 0 activity "no workload activity: BBMUX_ACTIVITY names no VCD or SAIF file ('$activity')"
    finish_report ir_report
}

set layout [load_layout]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib $slow_libs {
    read_liberty $lib
}
read_sdc $sdc_file
load_parasitics
set_propagated_clock [all_clocks]

# The pads drive the board from IOVDD, so the switching of their pad pins is kept off the core
# rails. Left in, the out_clk pad alone set the worst VDD drop, through the east side's pad ring.
proc read_activity {} {
    global activity scope
    if {[string match *.saif* $activity]} {
        read_saif -scope $scope $activity
    } else {
        read_vcd -scope $scope $activity
    }
    set pad_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT} && [$inst findITerm pad] != "NULL"} {
            lappend pad_pins "[$inst getName]/pad"
        }
    }
    set_power_activity -pins [get_pins $pad_pins] -activity 0.0 -duty 0.0
}
read_activity

# Sources: the supply pins over the core supply pads, and nothing else
set work [file join [file dirname $layout] ir]
file mkdir $work
array set pad_master {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss}
array set volts [list VDD $supply VSS 0.0]
foreach net {VDD VSS} {
    set pads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] == $pad_master($net)} {
            lappend pads [$inst getBBox]
        }
    }
    set sources {}
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            foreach pad $pads {
                if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] && [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
                    lappend sources [format "%.3f, %.3f, %.3f, %.3f" \
                        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                        [expr {min([$box getDX], [$box getDY]) / double($dbu)}] $volts($net)]
                }
            }
        }
    }
    report [expr {[llength $pads] == 6 && [llength $sources] == 6}] "sources $net" \
        "[llength $sources] supply pins over [llength $pads] core $net pads (six of each)"
    set source_file($net) $work/$net.sources
    set out [open $source_file($net) w]
    puts $out [join $sources \n]
    close $out
    set_pdnsim_net_voltage -net $net -voltage $volts($net)
}
if {$misses > 0} {
    finish_report ir_report
}

# Drop of one net, from the voltage of every pin on it
proc worst_drop {net name} {
    global source_file work volts
    set file $work/${net}_$name.csv
    analyze_power_grid -net $net -vsrc $source_file($net) -voltage_file $file
    set in [open $file]
    gets $in
    set worst 0.0
    while {[gets $in line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set worst [expr {max($worst, abs($voltage - $volts($net)))}]
    }
    close $in
    return $worst
}

proc total_power {} {
    global work
    report_power -format json > $work/power.json
    set in [open $work/power.json]
    set text [read $in]
    close $in
    if {![regexp {"Total"\s*:\s*\{[^\}]*"total"\s*:\s*([0-9.eE+-]+)} $text -> watts]} {
        error "no total in the power report"
    }
    return [expr {1000.0 * $watts}]
}

# BIST runs March C- on one row at a time: four packet SRAMs and the metadata SRAM on their
# side of the band, each accessed in every cycle.
proc bist_row {row} {
    global block
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set north [expr {[[$inst getBBox] yCenter] > $middle}]
        if {($row == "north") == $north} {
            lappend macros [$inst getName]
        }
    }
    foreach name $macros {
        foreach port {A B} {
            set enable [get_pins -quiet $name/${port}_MEN]
            if {[llength $enable] == 0} {
                continue
            }
            set_power_activity -pins $enable -activity 0.0 -duty 1.0
            set_power_activity -pins [get_pins [list $name/${port}_WEN $name/${port}_REN]] -activity 0.5 -duty 0.5
            set_power_activity -pins [get_pins -quiet [list $name/${port}_ADDR* $name/${port}_DIN*]] -activity 0.5 -duty 0.5
        }
    }
    return [llength $macros]
}

# Scenarios
set rows {}
foreach scenario {workload bist_north bist_south} {
    set active 0
    if {$scenario != "workload"} {
        read_activity
        set active [bist_row [lindex [split $scenario _] 1]]
    }
    set power [expr {$scale * [total_power]}]
    foreach net {VDD VSS} {
        set drop [expr {$scale * [worst_drop $net $scenario]}]
        set pct [expr {100.0 * $drop / $supply}]
        report [expr {$pct <= $limit_pct}] "$net $scenario" \
            [format "%.1f mV, %.2f%% of %.2f V at %.1f mW, %s times the power%s (limit %.1f%%)" \
                [expr {1000.0 * $drop}] $pct $supply $power $scale \
                [expr {$active ? " with $active SRAMs active" : ""}] $limit_pct]
        lappend rows [list $scenario $net $power [expr {1000.0 * $drop}] $pct]
    }
}

# Report
set report_file [file join [file dirname $layout] ir_report.rpt]
set out [open $report_file w]
puts $out "Static IR drop of $layout"
puts $out "Corner $corner, supply $supply V, sources: the supply pins over the six core VDD and six core VSS pads"
puts $out "Activity: [file tail $activity]. Every scenario is scaled to $scale times its power, since drop scales with power."
puts $out "BIST: the workload plus one SRAM row at one access a cycle (enable high, read and write enables and address and data at half a toggle a cycle)."
puts $out ""
puts $out [format "%-12s %-5s %10s %10s %8s %8s" scenario net power_mW drop_mV drop_pct limit]
foreach row $rows {
    lassign $row scenario net power drop pct
    puts $out [format "%-12s %-5s %10.1f %10.1f %8.2f %8.1f" $scenario $net $power $drop $pct $limit_pct]
}
close $out
puts "INFO ir_report: written to $report_file"

finish_report ir_report
