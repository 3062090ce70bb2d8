# Core clock and chip reset, for every mode

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# rst_n is asynchronous to every clock and is released through the reset synchronizers,
# so the pad-to-register delay is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]

# The asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]
