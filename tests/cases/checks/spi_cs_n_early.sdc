# spi_cs_n rising 5 ns before the spi_sck edge at the pins, which the clear-arc check must fail on
set_input_delay -clock spi_sck -min -5.0 [get_ports spi_cs_n]
