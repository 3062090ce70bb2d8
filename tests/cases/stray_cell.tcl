# Bad layout for the cell breakdown: a buffer whose name no layout stage gives, beside the first spare group
# Run in the layout tool with BBMUX_CASE_IN (a good .odb) and BBMUX_CASE_OUT (the bad .odb)
read_db $::env(BBMUX_CASE_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set spare [$block findInst spare_0_inv_1]
if {$spare == "NULL"} {
    error "no spare group 0 in $::env(BBMUX_CASE_IN)"
}
set stray [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] stray_buffer]
$stray setLocation {*}[$spare getLocation]
$stray setPlacementStatus PLACED
puts "added [$stray getName] at [$spare getLocation]"
write_db $::env(BBMUX_CASE_OUT)
