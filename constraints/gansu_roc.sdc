# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name rx_clk -period $rx_clk_period [get_ports rx_clk]
create_clock -name spi_sck -period $spi_sck_period [get_ports spi_sck]

# the output link forwards clk divided by two, so tx_clk is defined where the receiver sees it
create_generated_clock -name tx_clk -source [get_ports clk] -divide_by 2 [get_ports tx_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# board
set_load 5.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# the SRAM views state the A_DOUT limit in farads under a picofarad unit, so the datasheet's 0.064 pF is set here
set_max_capacitance 0.064 [get_pins -hierarchical *.u_sram.u_macro/A_DOUT*]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every port sits at a pad, so its budget counts from the edge of its clock at the clock pin, where the
# board sees both.

# receive link
set rx_edge [list -clock rx_clk]
set rx_inputs [get_ports {rx_data[*] rx_valid rx_first}]
set_input_delay {*}$rx_edge -max $rx_input_max $rx_inputs
set_input_delay {*}$rx_edge -min $rx_input_min $rx_inputs

# output link, counted from the tx_clk pin
set tx_edge [list -clock tx_clk]
set tx_outputs [get_ports {tx_data[*] tx_valid tx_first}]
set_output_delay {*}$tx_edge -max $tx_output_max $tx_outputs
set_output_delay {*}$tx_edge -min 0.0 $tx_outputs
# The output registers load only on the clk edge that raises tx_clk, so their data have two clk periods
# to the next rising tx_clk edge, and hold is checked at the edge that launched them. The testbench fails
# if an output changes on any other clk edge.
set_multicycle_path -setup -start 2 -from [get_clocks clk] -to $tx_outputs
set_multicycle_path -hold -start 1 -from [get_clocks clk] -to $tx_outputs

# spi
set spi_edge [list -clock spi_sck]
set_input_delay {*}$spi_edge -max $spi_budget [get_ports {spi_mosi spi_cs_n}]
set_input_delay {*}$spi_edge -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay {*}$spi_edge -max $spi_budget [get_ports spi_miso]
set_output_delay {*}$spi_edge -min 0.0 [get_ports spi_miso]

# test and status pins, 20% of their clock period
set clk_edge [list -clock clk]
set_output_delay {*}$clk_edge -max [expr {0.2 * $clk_period}] [get_ports {bist_done bist_fail}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {bist_done bist_fail}]

# scan chains 0 and 1 shift on clk, chain 2 on rx_clk and chain 3 on spi_sck
foreach {bit clock period} [list 0 clk $clk_period 1 clk $clk_period 2 rx_clk $rx_clk_period 3 spi_sck $spi_sck_period] {
  set edge [list -clock $clock]
  set_input_delay {*}$edge -max [expr {0.2 * $period}] [get_ports scan_in[$bit]]
  set_input_delay {*}$edge -min 0.0 [get_ports scan_in[$bit]]
  set_output_delay {*}$edge -max [expr {0.2 * $period}] [get_ports scan_out[$bit]]
  set_output_delay {*}$edge -min 0.0 [get_ports scan_out[$bit]]
}

# crossings between the asynchronous clocks
# every crossing enters a sync_2ff or is a word held stable behind a synchronized handshake, so the
# path is bounded to the faster period to keep Gray code and held words within one capture cycle,
# and hold is not checked because the synchronizer samples at an arbitrary phase
foreach {launch capture} {rx_clk clk clk rx_clk spi_sck clk clk spi_sck} {
  set bound [expr {min([get_property [get_clocks $launch] period], [get_property [get_clocks $capture] period])}]
  set_max_delay -ignore_clock_latency $bound -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# asynchronous inputs
# rst_n asserts asynchronously and is released through reset_sync (or, for the spi domain, while
# spi_cs_n is high), so it has no clock; its delay is bounded to one core period and hold is not checked
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# bist_mode is synchronized in mbist_ctrl by a sync_2ff; same bound and reason as above
set_max_delay -ignore_clock_latency $clk_period -from [get_ports bist_mode]
set_false_path -hold -from [get_ports bist_mode]
