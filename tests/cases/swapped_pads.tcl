# Bad layout for the pad list: two pads of a good DEF trade places (in_data[0] and in_data[1] by default)
# Usage: tclsh tests/cases/swapped_pads.tcl GOOD.def BAD.def [PAD PAD]
lassign $argv good bad first second
if {$first == ""} {
    set first u_pad_in_data_0
    set second u_pad_in_data_1
}
set in [open $good]
set text [read $in]
close $in

set pattern {^(\s*- %s \S+ .*\+ (?:PLACED|FIXED) )(\( -?\d+ -?\d+ \) \S+)( ;)$}
if {![regexp -line [format $pattern $first] $text -> head_1 place_1 tail_1]
    || ![regexp -line [format $pattern $second] $text -> head_2 place_2 tail_2]} {
    puts stderr "pads $first and $second not both placed in $good"
    exit 1
}
set text [string map [list "$head_1$place_1$tail_1" "$head_1$place_2$tail_1" "$head_2$place_2$tail_2" "$head_2$place_1$tail_2"] $text]

set out [open $bad w]
puts -nonewline $out $text
close $out
