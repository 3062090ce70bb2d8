# Board drive and load, and on-chip variation, for every mode

set board_inputs [get_ports {clk rst_n test_mode scan_en in_clk in_data[*] in_sop in_valid in_stream[*] out_req spi_sclk spi_cs_n spi_mosi}]
set board_outputs [get_ports {out_clk out_sof out_valid out_data[*] spi_miso}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $board_inputs
set_load 10.0 $board_outputs

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
