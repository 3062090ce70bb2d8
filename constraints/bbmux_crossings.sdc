# Bounds between the asynchronous clocks

# The FIFO's Gray write pointer crosses into the core through synchronizers, and its words are
# read only after that pointer has arrived, so each path is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks in_clk] -to [get_clocks clk]

# No hold relation exists between in_clk and clk.
set_false_path -hold -from [get_clocks in_clk] -to [get_clocks clk]

# The FIFO's Gray read pointer and the input-port reset cross into the in_clk domain through
# synchronizers, bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks in_clk]

# No hold relation exists between clk and in_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks in_clk]

# SPI requests are held stable before their toggle crosses into the core through a
# synchronizer, so each path is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]

# spi_cs_n reaches the arming synchronizer up to 20 ns after a falling spi_sclk edge, and the
# path inside the chip is bounded to one core period beyond that.
set_max_delay [expr {20.0 + $core_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]

# No hold relation exists between spi_sclk and clk.
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]

# Read data is held stable before the response toggle crosses into the SPI domain, and the
# arming flag releases the SPI reset asynchronously, so each path is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]

# No hold relation exists between clk and spi_sclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
