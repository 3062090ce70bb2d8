# Bad netlist for the scan shift simulation: the scan input of one flop halfway down the netlist is tied low
# Usage: tclsh tests/cases/broken_scan_chain.tcl GOOD.v BAD.v
lassign $argv good bad
set in [open $good]
set text [read $in]
close $in

set places [regexp -all -indices -inline {\.SCD\(([^()]+)\)} $text]
if {[llength $places] == 0} {
    puts stderr "no scan flop in $good"
    exit 1
}
# The list holds the whole match and the net of each flop in turn
set middle [expr {([llength $places] / 2) & ~1}]
set whole [lindex $places $middle]
set net [lindex $places [expr {$middle + 1}]]
puts "tied the scan input on net [string range $text {*}$net] low"
set text [string replace $text {*}$whole ".SCD(1'b0)"]

set out [open $bad w]
puts -nonewline $out $text
close $out
