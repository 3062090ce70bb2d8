# Output port and frame request on the forwarded clock, timed at the pins

# out_clk is the core clock divided by two in a toggle register. The clock is created on the
# port, because the tree builder stops on a generated clock at the divider's own output.
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 2 [get_ports out_clk]
set_clock_uncertainty -setup 0.3 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# Words must change at least 1.0 ns after the out_clk edge at the pins.
set out_port [get_ports {out_data[*] out_sof out_valid}]
set_output_delay -clock out_clk -max 8.5 $out_port
set_output_delay -clock out_clk -min -1.0 $out_port

# The output registers load only on core edges where out_clk rises, so each word has a whole
# out_clk period from the core edge that launches it to the next out_clk edge.
set_multicycle_path -setup -start 2 -from [get_clocks clk] -to $out_port

# The hold check stays on the out_clk edge that leaves with the launching core edge.
set_multicycle_path -hold -start 1 -from [get_clocks clk] -to $out_port

set_input_delay -clock out_clk -max 8.0 [get_ports out_req]
set_input_delay -clock out_clk -min 0.0 [get_ports out_req]

# req_pending samples out_req only on core edges where out_clk rises, so the request has a
# whole out_clk period from its launch.
set_multicycle_path -setup -end 2 -from [get_ports out_req] -to [get_cells u_core.u_out_port.req_pending*]

# The hold check stays on the core edge that leaves with the launching out_clk edge.
set_multicycle_path -hold -end 1 -from [get_ports out_req] -to [get_cells u_core.u_out_port.req_pending*]
