set clk_period 8.333
set rx_clk_period 10.0
set spi_sck_period 40.0
set rx_input_min 1.0
set rx_input_max 4.5
set tx_output_max 7.5
set spi_budget 16.0

# memory bist: bist_mode is left free, since its transitions are what this mode times
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/gansu_roc.sdc
