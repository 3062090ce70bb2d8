# Bad layout for the IR report: the core VDD pins over all but one VDD pad are removed
# Run in the layout tool with BBMUX_CASE_IN (a good .odb) and BBMUX_CASE_OUT (the bad .odb)
read_db $::env(BBMUX_CASE_IN)
set block [ord::get_db_block]
set bpins [[$block findBTerm VDD] getBPins]
if {[llength $bpins] < 2} {
    error "fewer than two VDD pins in $::env(BBMUX_CASE_IN)"
}
foreach bpin [lrange $bpins 1 end] {
    odb::dbBPin_destroy $bpin
}
puts "removed [expr {[llength $bpins] - 1}] of [llength $bpins] VDD pins"
write_db $::env(BBMUX_CASE_OUT)
