# Bad layout for the floorplan check: the first packet SRAM of a good DEF mirrored (N to FS)
# Usage: tclsh tests/cases/flipped_macro.tcl GOOD.def BAD.def
lassign $argv good bad
set in [open $good]
set out [open $bad w]
set flipped 0
while {[gets $in line] >= 0} {
    if {!$flipped && [regexp {^(\s*- \S+ RM_IHPSG13_1P_1024x64_c2_bm_bist .*\)) N ;$} $line -> head]} {
        set line "$head FS ;"
        set flipped 1
    }
    puts $out $line
}
close $in
close $out
if {!$flipped} {
    puts stderr "no packet SRAM in orientation N found in $good"
    exit 1
}
