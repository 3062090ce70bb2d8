# Scan shift mode

set core_period 40.0

# In shift the clock muxes put clk on the in_clk and spi_sclk domains, and every reset
# comes straight from rst_n.
set_case_analysis 1 [get_ports test_mode]

# scan_en is held high for the whole shift, so every clock gate is open and the scan muxes
# take the chain.
set_case_analysis 1 [get_ports scan_en]

# The in_clk and spi_sclk pins carry no clock in shift, so their arcs through the test clock
# muxes are cut and only clk reaches those domains.
set_disable_timing -from A0 -to X [get_cells {u_core.u_clk_rst.u_in_clk_mux.u_mux u_core.u_clk_rst.u_spi_clk_mux.u_mux}]

source constraints/bbmux_board.sdc
source constraints/bbmux_clk.sdc

# Every other port is timed against clk, the scan inputs on in_data[3:0] and the scan
# outputs on out_data[3:0] among them.
set scan_inputs [get_ports {in_clk in_data[*] in_sop in_valid in_stream[*] out_req spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock clk -max 10.0 $scan_inputs
set_input_delay -clock clk -min 0.0 $scan_inputs

set scan_outputs [get_ports {out_clk out_sof out_valid out_data[*] spi_miso}]
set_output_delay -clock clk -max 10.0 $scan_outputs
set_output_delay -clock clk -min 0.0 $scan_outputs

