# Bad layout for the clock-tree check: ten delay cells in front of the first packet SRAM's clock pin
# Run in the layout tool with BBMUX_CASE_IN (a good .odb) and BBMUX_CASE_OUT (the bad .odb)
read_db $::env(BBMUX_CASE_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set sram NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
        set sram $inst
        break
    }
}
if {$sram == "NULL"} {
    error "no packet SRAM in $::env(BBMUX_CASE_IN)"
}

set pin [$sram findITerm A_CLK]
set net [$pin getNet]
$pin disconnect
lassign [$sram getLocation] x y
set delay [$db findMaster sg13g2_dlygate4sd3_1]
for {set i 0} {$i < 10} {incr i} {
    set cell [odb::dbInst_create $block $delay "late_clock_$i"]
    $cell setLocation $x [expr {$y - ($i + 1) * 3780}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "late_clock_net_$i"]
    [$cell findITerm X] connect $net
}
$pin connect $net
write_db $::env(BBMUX_CASE_OUT)
