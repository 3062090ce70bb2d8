# Netlist of a layout stage, for the equivalence check. Cells with no logic (bond pads, pad
# fillers and corners, fill, decap and antenna cells) are left out.

read_db $::env(BBMUX_LAYOUT)

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[string match bondpad_* $name] || [string match sg13g2_Filler* $name] || $name eq "sg13g2_Corner"
            || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name] || $name eq "sg13g2_antennanp"} {
            lappend physical $name
        }
    }
}
write_verilog -remove_cells $physical $::env(BBMUX_LAYOUT_NETLIST)
