set clk_period 50.0
set rx_clk_period 50.0
set spi_sck_period 50.0
set rx_input_min 0.0
set rx_input_max [expr {0.2 * $rx_clk_period}]
set tx_output_max [expr {0.2 * 2 * $clk_period}]
set spi_budget [expr {0.2 * $spi_sck_period}]

# scan shift: every chain shifts on its own clock pin at 20 MHz, with the reset synchronizers bypassed
# and the clock gates open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

source constraints/gansu_roc.sdc
