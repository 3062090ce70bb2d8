# SPI register port on spi_sclk, timed at the pins

create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.3 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

# The master launches on the falling edge and the slave samples on the rising edge.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -clock_fall -max 20.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs

# spi_miso leaves on a rising edge and is sampled on the next one.
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# The spi_miso driver is switched by spi_cs_n without a register. Counting both board delays,
# it must turn within one SPI period of the falling edge that launched spi_cs_n.
set_max_delay 50.0 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
