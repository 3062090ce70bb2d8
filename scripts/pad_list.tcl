# BBMUX pad list: every pad with its cell, side, place and signal, held to the board's pinout
source [file join [file dirname [info script]] layout.tcl]

set layout [load_layout]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Pinout, west to east or north to south
proc bus {name msb lsb} {
    set bits {}
    for {set i $msb} {$i >= $lsb} {incr i -1} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}
set pinout(west) [concat VDD VSS [bus in_stream 2 0] in_sop in_valid in_clk [bus in_data 7 0] IOVDD IOVSS]
set pinout(east) [concat IOVDD IOVSS out_req out_sof out_valid [bus out_data 15 8] out_clk [bus out_data 7 0] IOVDD IOVSS]
set pinout(north) {VDD VSS spi_sclk spi_cs_n spi_mosi spi_miso IOVDD IOVSS test_mode scan_en VDD VSS}
set pinout(south) {clk rst_n VDD VSS IOVDD IOVSS VDD VSS VDD VSS}

array set supply {
    sg13g2_IOPadVdd VDD
    sg13g2_IOPadVss VSS
    sg13g2_IOPadIOVdd IOVDD
    sg13g2_IOPadIOVss IOVSS
}

# Pads by side
foreach side {west east north south} {
    set found($side) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= [$core xMin]} {
        set side west
    } elseif {[$box xMin] >= [$core xMax]} {
        set side east
    } elseif {[$box yMin] >= [$core yMax]} {
        set side north
    } else {
        set side south
    }

    set signal ""
    if {[info exists supply([$master getName])]} {
        set signal $supply([$master getName])
    } else {
        set iterm [$inst findITerm pad]
        if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
            foreach bterm [[$iterm getNet] getBTerms] {
                set signal [$bterm getName]
            }
        }
    }
    set key [expr {$side in {west east} ? -[$box yCenter] : [$box xCenter]}]
    lappend found($side) [list $key [$inst getName] [$master getName] $side [um [$box xCenter]] [um [$box yCenter]] $signal]
}

# Pad list
set csv_file [file join [report_dir $layout] pad_list.csv]
set csv [open $csv_file w]
puts $csv "pad,cell,side,x_um,y_um,signal"
set total 0
foreach side {west east north south} {
    set found($side) [lsort -integer -index 0 $found($side)]
    set signals {}
    foreach entry $found($side) {
        lassign $entry key name cell side x y signal
        puts $csv [join [list $name $cell $side $x $y $signal] ,]
        lappend signals $signal
        incr total
    }

    set first_miss ""
    for {set i 0} {$i < max([llength $signals], [llength $pinout($side)])} {incr i} {
        if {[lindex $signals $i] != [lindex $pinout($side) $i]} {
            set first_miss ", pad [expr {$i + 1}] carries '[lindex $signals $i]' where the pinout has '[lindex $pinout($side) $i]'"
            break
        }
    }
    report [expr {$first_miss == ""}] "$side side" \
        "[llength $signals] pads, [llength $pinout($side)] in the pinout$first_miss"
}
close $csv
puts "INFO pad_list: $total pads written to $csv_file"

finish_report pad_list
