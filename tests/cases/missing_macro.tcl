# Bad layout for the utilization check: the first packet SRAM of a good database is removed
# Run in the layout tool with BBMUX_CASE_IN (a good .odb) and BBMUX_CASE_OUT (the bad .odb)
read_db $::env(BBMUX_CASE_IN)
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
# The shared tie nets at its constant pins are held against repair, which also blocks removal.
foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
        $net setDoNotTouch 0
    }
}
puts "removed [$sram getName]"
odb::dbInst_destroy $sram
write_db $::env(BBMUX_CASE_OUT)
