# Bad layout for the spare-cell check: the spare group nearest the middle of a good DEF is removed
# Usage: tclsh tests/cases/missing_spare_group.tcl GOOD.def BAD.def
lassign $argv good bad
set in [open $good]
set lines [split [read $in] \n]
close $in

# Group places from the components
set x_min 1e12
set x_max -1e12
set y_min 1e12
set y_max -1e12
foreach line $lines {
    if {[regexp {^\s*- spare_(\d+)_\S+ \S+ .*\( (-?\d+) (-?\d+) \)} $line -> group x y]} {
        set place($group) [list $x $y]
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
    }
}
if {[array size place] == 0} {
    puts stderr "no spare cells in $good"
    exit 1
}
set middle_x [expr {($x_min + $x_max) / 2.0}]
set middle_y [expr {($y_min + $y_max) / 2.0}]
set best ""
set best_distance 1e12
foreach group [array names place] {
    lassign $place($group) x y
    set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
    if {$distance < $best_distance} {
        set best $group
        set best_distance $distance
    }
}

# The group's components and their pins in nets go
set out [open $bad w]
set removed 0
set in_components 0
foreach line $lines {
    if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        set in_components 0
    }
    if {$in_components && [regexp "^\\s*- spare_${best}_\\S+ " $line]} {
        incr removed
        continue
    }
    regsub -all "\\( spare_${best}_\\S+ \\S+ \\) ?" $line "" line
    lappend kept $line
}
foreach line $kept {
    if {[regexp {^COMPONENTS (\d+) ;} $line -> count]} {
        set line "COMPONENTS [expr {$count - $removed}] ;"
    }
    puts $out $line
}
close $out
puts "removed spare group $best ($removed cells)"
