# Functional mode

# The core period is BBMUX's 9.708 ns (103 MHz), unless a speed grade's own constraints set
# grade_core_period before they read this file (BBMUX-120: constraints/bbmux120_func.sdc).
set core_period [expr {[info exists grade_core_period] ? $grade_core_period : 9.708}]

# test_mode and scan_en are straps held low in use, so the clock muxes pass in_clk and
# spi_sclk and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low outside scan shift.
set_case_analysis 0 [get_ports scan_en]

# The timer lets clk through the test clock muxes despite the select held low, which would
# clock the input port and SPI registers by both clocks, so the clk arc of each mux is cut.
set_disable_timing -from A1 -to X [get_cells {u_core.u_clk_rst.u_in_clk_mux.u_mux u_core.u_clk_rst.u_spi_clk_mux.u_mux}]

source constraints/bbmux_board.sdc
source constraints/bbmux_clk.sdc
source constraints/bbmux_in_port.sdc
source constraints/bbmux_out_port.sdc
source constraints/bbmux_spi.sdc
source constraints/bbmux_crossings.sdc
