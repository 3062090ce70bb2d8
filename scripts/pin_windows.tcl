# Port paths of one sign-off corner, for scripts/pin_windows.py

set setup_script $::env(PIN_WINDOWS_SETUP)
set report $::env(PIN_WINDOWS_REPORT)
set written_sdc $::env(PIN_WINDOWS_SDC)

# Inputs of the corner as sign-off's own session names them
namespace eval ::so {}
set in [open $setup_script]
foreach line [split [read $in] \n] {
    if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|root) } $line]} {
        eval $line
    }
}
close $in
foreach name {libs odb spef sdc vars root} {
    if {![info exists ::so::$name]} {
        error "$setup_script sets no ::so::$name"
    }
}

proc read_parasitics {} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
    read_spef $::so::spef
    sta::set_path_divider /
}

# Loading order of sign-off's session
foreach lib $::so::libs {
    read_liberty $lib
}
read_db $::so::odb
read_parasitics

dict for {name value} $::so::vars {
    set ::$name $value
    set ::env($name) $value
}
set here [pwd]
cd $::so::root
foreach file $::so::sdc {
    source $file
}
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Parasitics again, because nets that the SDC has already timed keep the model read before it
read_parasitics

# Constraints as the timer holds them, in sign-off's units, to compare with its effective SDC
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $written_sdc

# Port paths, each report headed by a line naming the port, side and path group
set out [open $report w]
close $out

proc port_paths {direction pattern group} {
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        foreach side {max min} {
            set out [open $::report a]
            puts $out "### $direction $name $side $group"
            close $out
            report_checks $direction $port -path_delay $side -path_group $group \
                -format full_clock_expanded -digits 6 >> $::report
        }
    }
}

port_paths -from {in_data[*] in_sop in_valid in_stream[*]} in_clk
port_paths -to {out_data[*] out_sof out_valid} out_clk
port_paths -from out_req clk
port_paths -from {spi_mosi spi_cs_n} spi_sclk
port_paths -from spi_cs_n asynchronous
port_paths -to spi_miso spi_sclk

set out [open $report a]
puts $out "### end"
close $out
