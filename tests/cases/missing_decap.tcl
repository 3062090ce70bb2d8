# Bad layout for the fill check: in a good DEF the first decap becomes a filler and the second is removed
# Usage: tclsh tests/cases/missing_decap.tcl GOOD.def BAD.def
lassign $argv good bad
set in [open $good]
set out [open $bad w]
set decaps 0
set removed ""
while {[gets $in line] >= 0} {
    if {$decaps < 2 && [regexp {^\s*- (\S+) sg13g2_decap_4 } $line -> name]} {
        incr decaps
        if {$decaps == 1} {
            set line [string map {sg13g2_decap_4 sg13g2_fill_4} $line]
        } else {
            set removed $name
            continue
        }
    }
    if {[regexp {^COMPONENTS (\d+) ;} $line -> count]} {
        set line "COMPONENTS [expr {$count - 1}] ;"
    }
    puts $out $line
}
close $in
close $out
if {$removed == ""} {
    puts stderr "fewer than two sg13g2_decap_4 cells in $good"
    exit 1
}
