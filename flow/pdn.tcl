# BBMUX power grid: TopMetal ring and mesh, Metal1 rails, Metal5 straps over the SRAMs
source [file join [file dirname [info script]] config.tcl]

load_stage scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets of every cell, pad and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and mesh
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths {15.0 15.0} -spacings {6.0 6.0} \
    -core_offsets {5.0 5.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 3.0 -pitch 50.4 -offset 12.6 \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 12.0 -spacing 8.0 -pitch 75.6 -offset 18.9 \
    -extend_to_core_ring

# The rail vias stay four cuts wide under the wide straps, so the stacks take few Metal2 to Metal5 tracks.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across the Metal4 supply pins, tied up to the TopMetal1 mesh
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -starts_with POWER \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
global_connect

# Every piece of every SRAM supply pin takes at least one via up to a Metal5 strap.
set m4 [[[ord::get_db] getTech] findLayer Metal4]
foreach net {VDD VSS} {
    set landings($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [expr {[$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[$via getBottomLayer] == $m4} {
                lappend landings($net) [list [$box xCenter] [$box yCenter]]
            }
        }
    }
}
set unfed 0
set pieces 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set box [$inst getBBox]
    set height [[$inst getMaster] getHeight]
    foreach pin {VDD! VDDARRAY! VSS!} {
        set net [expr {$pin == "VSS!" ? "VSS" : "VDD"}]
        foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] != $m4} {
                    continue
                }
                set x1 [expr {[$box xMin] + [$shape xMin]}]
                set x2 [expr {[$box xMin] + [$shape xMax]}]
                if {[$inst getOrient] == "MX"} {
                    set y1 [expr {[$box yMin] + $height - [$shape yMax]}]
                    set y2 [expr {[$box yMin] + $height - [$shape yMin]}]
                } else {
                    set y1 [expr {[$box yMin] + [$shape yMin]}]
                    set y2 [expr {[$box yMin] + [$shape yMax]}]
                }
                incr pieces
                set fed 0
                foreach landing $landings($net) {
                    lassign $landing x y
                    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                        set fed 1
                        break
                    }
                }
                if {!$fed} {
                    incr unfed
                    puts "pdn: [$inst getName] $pin at ([expr {$x1 / $dbu}], [expr {$y1 / $dbu}]) has no strap"
                }
            }
        }
    }
}
if {$unfed > 0} {
    error "$unfed SRAM supply pin pieces without a Metal5 strap"
}
puts "pdn: all $pieces pieces of the SRAM supply pins reach a Metal5 strap"

# Feeds from the twelve core supply pads
# A pad's top metals are obstructed but for its supply pins, which pdngen cannot reach, so each feed is drawn here.
# It leaves the pad on TopMetal2 (on the vdd pin, or on TopVia2 over the vss rail), runs to its own ring, and
# changes to TopMetal1 where it has to pass the other ring. The part over the pad is a supply pin, which the
# drop analysis takes as the source.
set tech [[ord::get_db] getTech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set top_via_rule [$tech findViaGenerateRule viaTop2Array]
set core [$block getCoreArea]
set feed_width [expr {round(30.0 * $dbu)}]
set clearance [expr {round(5.0 * $dbu)}]

proc top_via {x1 y1 x2 y2} {
    global block tech tm1 tm2 top_via_rule dbu
    set cut [expr {round(0.9 * $dbu)}]
    set space [expr {round(1.06 * $dbu)}]
    set enclosure [expr {round(0.5 * $dbu)}]
    set columns [expr {int(($x2 - $x1 - 2 * $enclosure + $space) / ($cut + $space))}]
    set rows [expr {int(($y2 - $y1 - 2 * $enclosure + $space) / ($cut + $space))}]
    set name "feed_via_${columns}x${rows}"
    set via [$block findVia $name]
    if {$via == "NULL"} {
        set via [odb::dbVia_create $block $name]
        $via setViaGenerateRule $top_via_rule
        set params [odb::dbViaParams]
        $params setBottomLayer $tm1
        $params setCutLayer [$tech findLayer TopVia2]
        $params setTopLayer $tm2
        $params setXCutSize $cut
        $params setYCutSize $cut
        $params setXCutSpacing $space
        $params setYCutSpacing $space
        $params setNumCutCols $columns
        $params setNumCutRows $rows
        foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
            $params $setter $enclosure
        }
        $via setViaParams $params
    }
    return [list $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# A box given by depth from the pad's outer edge and offset along its side
proc pad_box {pad side d1 d2 l1 l2} {
    set box [$pad getBBox]
    switch $side {
        west {return [list [expr {[$box xMin] + $d1}] [expr {[$box yMin] + $l1}] [expr {[$box xMin] + $d2}] [expr {[$box yMin] + $l2}]]}
        east {return [list [expr {[$box xMax] - $d2}] [expr {[$box yMin] + $l1}] [expr {[$box xMax] - $d1}] [expr {[$box yMin] + $l2}]]}
        south {return [list [expr {[$box xMin] + $l1}] [expr {[$box yMin] + $d1}] [expr {[$box xMin] + $l2}] [expr {[$box yMin] + $d2}]]}
        north {return [list [expr {[$box xMin] + $l1}] [expr {[$box yMax] - $d2}] [expr {[$box xMin] + $l2}] [expr {[$box yMax] - $d1}]]}
    }
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Where a feed lands on its ring across the end of one of its own straps, pdngen has already put a
# TopVia2 array there, and a second array on top breaks cut spacing. The feed's array is cut into
# pieces that keep 1 um clear of every TopVia2 array of the net.
proc feed_vias {swire side x1 y1 x2 y2} {
    global block tm1 dbu
    set gap [expr {round(1.0 * $dbu)}]
    set reach [list [expr {$x1 - $gap}] [expr {$y1 - $gap}] [expr {$x2 + $gap}] [expr {$y2 + $gap}]]
    set along_x [expr {$side in {north south}}]
    set taken {}
    foreach other [[$swire getNet] getSWires] {
        foreach box [$other getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [expr {[$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[$via getBottomLayer] != $tm1
                || ![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $reach]} {
                continue
            }
            if {$along_x} {
                lappend taken [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
            } else {
                lappend taken [list [expr {[$box yMin] - $gap}] [expr {[$box yMax] + $gap}]]
            }
        }
    }

    set start [expr {$along_x ? $x1 : $y1}]
    set end [expr {$along_x ? $x2 : $y2}]
    set pieces {}
    foreach interval [lsort -integer -index 0 $taken] {
        lassign $interval low high
        if {$low > $start} {
            lappend pieces [list $start [expr {min($low, $end)}]]
        }
        set start [expr {max($start, $high)}]
    }
    if {$start < $end} {
        lappend pieces [list $start $end]
    }

    set placed 0
    foreach piece $pieces {
        lassign $piece low high
        if {$high - $low < round(2.0 * $dbu)} {
            continue
        }
        if {$along_x} {
            odb::dbSBox_create $swire {*}[top_via $low $y1 $high $y2] STRIPE
        } else {
            odb::dbSBox_create $swire {*}[top_via $x1 $low $x2 $high] STRIPE
        }
        incr placed
    }
    if {$placed == 0} {
        error "no room for a feed via at ([expr {$x1 / $dbu}], [expr {$y1 / $dbu}])"
    }
}

set feeds 0
foreach inst [$block getInsts] {
    set kind [[$inst getMaster] getName]
    if {$kind == "sg13g2_IOPadVdd"} {
        set net VDD
        set other VSS
        set d_pin [expr {round(141.5 * $dbu)}]
    } elseif {$kind == "sg13g2_IOPadVss"} {
        set net VSS
        set other VDD
        set d_pin [expr {round(160.0 * $dbu)}]
    } else {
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
    set pad_depth [expr {$side in {west east} ? [$box getDX] : [$box getDY]}]
    set pad_length [expr {$side in {west east} ? [$box getDY] : [$box getDX]}]

    # Own ring on this side, as depths from the pad's outer edge
    set ring {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] != "RING"} {
                continue
            }
            switch $side {
                west {set span [list [expr {[$wire xMin] - [$box xMin]}] [expr {[$wire xMax] - [$box xMin]}]]}
                east {set span [list [expr {[$box xMax] - [$wire xMax]}] [expr {[$box xMax] - [$wire xMin]}]]}
                south {set span [list [expr {[$wire yMin] - [$box yMin]}] [expr {[$wire yMax] - [$box yMin]}]]}
                north {set span [list [expr {[$box yMax] - [$wire yMax]}] [expr {[$box yMax] - [$wire yMin]}]]}
            }
            set along [expr {$side in {west east} ? [$wire getDY] : [$wire getDX]}]
            if {[lindex $span 0] > $pad_depth && $along > [$wire getDX] + [$wire getDY] - $along
                && ($ring == {} || [lindex $span 0] < [lindex $ring 0])} {
                set ring $span
            }
        }
    }
    lassign $ring ring_near ring_far

    # Widest band along the pin that keeps clear of the other net, layer by layer
    set ring_layer [expr {$side in {west east} ? $tm1 : $tm2}]
    set d_step [expr {$pad_depth + round(12.0 * $dbu)}]
    if {$net == "VDD" && $ring_layer == $tm2} {
        set segments [list [list $tm2 $d_pin $d_step] [list $tm1 $pad_depth $ring_far]]
    } else {
        set segments [list [list $tm2 $d_pin $ring_far]]
    }
    set blocked {}
    foreach segment $segments {
        lassign $segment layer d1 d2
        set reach [pad_box $inst $side $d1 $d2 0 $pad_length]
        foreach swire [[$block findNet $other] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [$wire getTechLayer] != $layer} {
                    continue
                }
                if {[overlaps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] $reach]} {
                    if {$side in {west east}} {
                        lappend blocked [list [expr {[$wire yMin] - [$box yMin] - $clearance}] [expr {[$wire yMax] - [$box yMin] + $clearance}]]
                    } else {
                        lappend blocked [list [expr {[$wire xMin] - [$box xMin] - $clearance}] [expr {[$wire xMax] - [$box xMin] + $clearance}]]
                    }
                }
            }
        }
    }
    set best {0 0}
    set start [expr {round(7.5 * $dbu)}]
    foreach interval [concat [lsort -integer -index 0 $blocked] [list [list [expr {$pad_length - $start}] $pad_length]]] {
        lassign $interval low high
        if {$low - $start > [lindex $best 1] - [lindex $best 0]} {
            set best [list $start $low]
        }
        set start [expr {max($start, $high)}]
    }
    lassign $best l1 l2
    if {$l2 - $l1 < $feed_width / 2} {
        error "no room for the feed of [$inst getName]"
    }
    set middle [expr {($l1 + $l2) / 2}]
    set half [expr {min($feed_width, $l2 - $l1) / 2}]
    set l1 [expr {$middle - $half}]
    set l2 [expr {$middle + $half}]

    # Wires and vias
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set d_rail [expr {round(178.0 * $dbu)}]
    if {$net == "VSS"} {
        odb::dbSBox_create $swire $tm2 {*}[pad_box $inst $side $d_pin $ring_far $l1 $l2] STRIPE
        feed_vias $swire $side {*}[pad_box $inst $side $d_pin $d_rail $l1 $l2]
        if {$ring_layer == $tm1} {
            feed_vias $swire $side {*}[pad_box $inst $side $ring_near $ring_far $l1 $l2]
        }
    } elseif {$ring_layer == $tm1} {
        odb::dbSBox_create $swire $tm2 {*}[pad_box $inst $side $d_pin $ring_far $l1 $l2] STRIPE
        feed_vias $swire $side {*}[pad_box $inst $side $ring_near $ring_far $l1 $l2]
    } else {
        odb::dbSBox_create $swire $tm2 {*}[pad_box $inst $side $d_pin $d_step $l1 $l2] STRIPE
        feed_vias $swire $side {*}[pad_box $inst $side $pad_depth $d_step $l1 $l2]
        odb::dbSBox_create $swire $tm1 {*}[pad_box $inst $side $pad_depth $ring_far $l1 $l2] STRIPE
        feed_vias $swire $side {*}[pad_box $inst $side $ring_near $ring_far $l1 $l2]
    }

    set bpin [odb::dbBPin_create [$block findBTerm $net]]
    odb::dbBox_create $bpin $tm2 {*}[pad_box $inst $side $d_pin $pad_depth $l1 $l2]
    $bpin setPlacementStatus FIRM
    incr feeds
}
puts "pdn: $feeds supply pads feed the core ring"
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# TopMetal2 lines that run side by side for more than 50 um keep 5 um apart where either is over
# 5 um wide (TM2.bR). The top plates of the via arrays count as lines too.
set tm2 [[[ord::get_db] getTech] findLayer TopMetal2]
set lines {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[$via getTopLayer] != $tm2} {
                    continue
                }
            } elseif {[$box getTechLayer] != $tm2} {
                continue
            }
            lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {min([$box getDX], [$box getDY])}]]
        }
    }
}
set close 0
for {set i 0} {$i < [llength $lines]} {incr i} {
    lassign [lindex $lines $i] ax1 ay1 ax2 ay2 a_width
    for {set j [expr {$i + 1}]} {$j < [llength $lines]} {incr j} {
        lassign [lindex $lines $j] bx1 by1 bx2 by2 b_width
        if {max($a_width, $b_width) <= 5 * $dbu} {
            continue
        }
        set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
        set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
        if {$gap_y > 0 && $gap_x < 0 && -$gap_x > 50 * $dbu && $gap_y < 5 * $dbu} {
            incr close
            puts "pdn: TopMetal2 at ([expr {$ax1 / $dbu}], [expr {$ay1 / $dbu}]) and ([expr {$bx1 / $dbu}], [expr {$by1 / $dbu}]) [expr {$gap_y / $dbu}] um apart"
        } elseif {$gap_x > 0 && $gap_y < 0 && -$gap_y > 50 * $dbu && $gap_x < 5 * $dbu} {
            incr close
            puts "pdn: TopMetal2 at ([expr {$ax1 / $dbu}], [expr {$ay1 / $dbu}]) and ([expr {$bx1 / $dbu}], [expr {$by1 / $dbu}]) [expr {$gap_x / $dbu}] um apart"
        }
    }
}
puts "pdn: [llength $lines] TopMetal2 shapes, $close pairs closer than 5 um over 50 um"
if {$close > 0} {
    error "TopMetal2 wide-line spacing (TM2.bR) broken $close times"
}

save_stage pdn
