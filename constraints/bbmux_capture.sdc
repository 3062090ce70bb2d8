# Scan capture mode

set core_period 40.0

# In capture the clock muxes put clk on the in_clk and spi_sclk domains, as in shift.
set_case_analysis 1 [get_ports test_mode]

# The tester asserts rst_n only before the first pattern and holds it high through every shift
# and capture cycle after that, so no reset acts in capture.
set_case_analysis 1 [get_ports rst_n]

# The in_clk and spi_sclk pins carry no clock in capture, so their arcs through the test clock
# muxes are cut and only clk reaches those domains.
set_disable_timing -from A0 -to X [get_cells {u_core.u_clk_rst.u_in_clk_mux.u_mux u_core.u_clk_rst.u_spi_clk_mux.u_mux}]

source constraints/bbmux_board.sdc
source constraints/bbmux_clk.sdc

# Every other port is timed against clk, as the tester drives and strobes it. scan_en is among
# them, so that its fall ahead of the capture edge and its rise after it are timed too.
set capture_inputs [get_ports {scan_en in_clk in_data[*] in_sop in_valid in_stream[*] out_req spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock clk -max 10.0 $capture_inputs
set_input_delay -clock clk -min 0.0 $capture_inputs

set capture_outputs [get_ports {out_clk out_sof out_valid out_data[*] spi_miso}]
set_output_delay -clock clk -max 10.0 $capture_outputs
set_output_delay -clock clk -min 0.0 $capture_outputs
