# Scan swap: every flop to its scan twin, enable from the scan_en pad
# Runs ahead of the power grid. The chains are stitched after global placement.
source [file join [file dirname [info script]] config.tcl]

load_stage floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable
set scan_en_pad NULL
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] == "pad" && [[[$iterm getInst] getMaster] isPad]} {
        set scan_en_pad [$iterm getInst]
    }
}
if {$scan_en_pad == "NULL"} {
    error "no pad on scan_en"
}
set scan_enable [[$scan_en_pad findITerm p2c] getNet]
if {$scan_enable == "NULL"} {
    error "the scan_en pad drives no net"
}

# The twins carry two more pins, so each flop is rebuilt under its own name.
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

# Swap
array set twin $scan_twins
array set swapped {}
set kept 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[info exists twin($name)]} {
        set inst [replace_master $inst [$db findMaster $twin($name)]]
        incr swapped($name)
    } elseif {[lsearch -exact $scan_masters $name] < 0} {
        continue
    } else {
        incr kept
    }
    [$inst findITerm SCE] connect $scan_enable
}

set total $kept
foreach name [lsort [array names swapped]] {
    puts "scan: $swapped($name) $name swapped to $twin($name)"
    incr total $swapped($name)
}
puts "scan: $kept flops were scan flops already, $total scan flops on [$scan_enable getName]"

# Flops the twins cannot serve
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [lsearch -exact $scan_masters [$master getName]] < 0
        && ![string match sg13g2_*gcp_* [$master getName]] && ![$master isBlock]} {
        puts "scan: [$inst getName] ([$master getName]) stays off the chains"
    }
}

save_stage scan
