# Input port on in_clk, timed at the pins

create_clock -name in_clk -period 10.0 [get_ports in_clk]
set_clock_uncertainty -setup 0.3 [get_clocks in_clk]
set_clock_uncertainty -hold 0.05 [get_clocks in_clk]

set in_port [get_ports {in_data[*] in_sop in_valid in_stream[*]}]
set_input_delay -clock in_clk -max 4.0 $in_port
set_input_delay -clock in_clk -min 1.0 $in_port
