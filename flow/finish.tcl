# BBMUX final database: fillers, supply connections, final DEF and netlist
source [file join [file dirname [info script]] config.tcl]

load_stage route
set block [ord::get_db_block]

# Fillers
# Decap went in before detailed routing, where it fits. Only plain fillers are added here,
# because decap next to routed Metal1 breaks the kit's M1.b spacing.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement -prefix FILLER_ $fill_masters
check_placement

# Supplies of every cell, the fillers included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
            puts "finish: [$inst getName]/[[$iterm getMTerm] getName] on no supply net"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "$unconnected supply pins on no net"
}

# Final views
# signoff/bbmux.toml reads the DEF, and the scan simulation the netlist without physical cells.
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$top.odb
write_def $final_dir/$top.def
write_verilog -remove_cells [concat $fill_masters {sg13g2_decap_4 sg13g2_decap_8}] $final_dir/$top.v
