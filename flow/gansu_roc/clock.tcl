source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
source flow/lib/edits.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
load_stage $out/5_place.odb constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $layout_dont_use
set block [ord::get_db_block]

# The tree builder gives macros a tree of their own, balanced apart from the registers, so the SRAM clock
# pins leave the clock net here and join leaves of the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK A_BIST_CLK} {
    set term [$inst findITerm $name]
    lappend sram_clock_pins $term
    $term disconnect
  }
}

# The registers of the clk test and status pins leave the tree too, for a branch of their own (DR-19).
set pin_registers [lmap pad $pin_register_pads {pad_register u_pad_$pad}]
foreach inst $pin_registers {
  [$inst findITerm CLK] disconnect
}

# clk with its clock gates, rx_clk and spi_sck
# Liberty's fanout limit of 8 binds the clock nets too, so leaves take at most 8 sinks and the trunk is
# buffered every 300 um.
set start [clock seconds]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets -apply_ndr none
puts "clock_tree_synthesis: [expr {[clock seconds] - $start}] s"

# SRAM clock pins on the register tree
set core_clock [[$block findITerm u_pad_clk/p2c] getNet]
attach_to_leaves $core_clock $sram_clock_pins $clock_fanout

# The pin registers of bist_done and bist_fail sit beside their pads, and a branch from the clock pad
# reaches them about 1.5 ns before the tree's mean. Through the tree, the pad's 3.4 ns into the board's
# 5 pF and the register's clock to output left no room in 20% of the period against the clock pin.
if {[llength $pin_registers]} {
  early_clock_branch $core_clock $pin_registers $clock_root_buffer $pin_branch_spacing clkbuf_pins
}

set_propagated_clock [all_clocks]

# The spi_sck sinks lie within about 100 um, closer than the buffer distance, so the tree builder hung all
# sixteen branches of its tree on the root buffer (fanout 16 in the sign-off of run r10). Every tree
# driver above the fanout limit gets a level of its own master in groups of eight, taken in x order.
split_clock_fanout $block $clock_fanout
estimate_parasitics -placement

# Registers in sparse rows, spare flops most of all, hung on leaf wires of up to 350 um, with clock-pin
# slews up to 340 ps at the typical corner against 150 ps (87 pins in the sign-off of run r10, whose
# worst read 0.17 ns at the slow corner on placement parasitics). Registers over 0.1 ns there get a
# buffer of their own.
shorten_clock_leaves $block 0.1 [lindex $clock_buffers 0]
estimate_parasitics -placement

# port budgets follow the built tree, so the constraints are read again
# With both corners in one session the fast corner takes the slow corner's tx_clk latency up to the
# divider, so hold at the forwarded outputs reads several nanoseconds short. It is judged in the
# one-corner reports instead, and left out of the repair.
read_repair_constraints
report_slack_summary "after the tree"

# setup repair on every violating endpoint, without the last-gasp phase
set start [clock seconds]
repair_setup -setup_margin $setup_margin -repair_tns $repair_endpoints -max_passes $repair_passes \
  -skip_last_gasp -max_utilization $repair_utilization -max_buffer_percent $repair_buffer_percent
puts "repair_timing -setup: [expr {[clock seconds] - $start}] s"

# hold repair at both corners
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
puts "repair_timing -hold: [expr {[clock seconds] - $start}] s"

# tx_clk drive, balanced by hand against the output registers
# Placement repair left the divider driving the tx_clk pad through a chain of small buffers, so tx_clk
# reached its pad over 4 ns after the data it forwards. The divider and the pad input get the data
# path's drive instead: the divider is upsized and one buf_16 beside it drives the wire to the pad.
set pad_input [$block findITerm u_pad_tx_clk/c2p]
set chain {}
set driver [[$pad_input getNet] getFirstOutput]
while {[regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
  lappend chain [[$driver getInst] getName]
  set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
}
if {[llength $chain]} {
  remove_buffers {*}$chain
}
set divider [$driver getInst]
replace_cell [$divider getName] $forwarded_clock_register
lassign [$divider getLocation] x y
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell $forwarded_clock_buffer -load_pins [get_pins u_pad_tx_clk/c2p] \
  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name tx_clk_drive \
  -net_name tx_clk_pad

# output link data, delayed by hand against the forwarded clock
# tx_clk reaches its pin through the divider register, its drive buffer and a rising pad output, so the
# data that the same clk edge launches changed 0.69 ns (fast corner) to 1.06 ns (slow corner) before the
# tx_clk edge at the pins, against a receiver hold of 0 (sign-off of run r10). Four delay cells of about
# 0.3 ns (fast) to 0.7 ns (slow) each go between each output register and its pad; the setup slack at
# these outputs was 6.2 ns at the slow corner.
# The cells stand at the pad's input pin, so that the last of them drives only the pad: placed at the
# register, the last one drove the whole wire to the pad (0.242 pF, 1.6 ns at the slow corner on the global
# route of run x1, where tx_data[0] missed by 0.67 ns).
set tx_delay_cell sg13g2_dlygate4sd3_1
set tx_delay_stages 4
set core [$block getCoreArea]
foreach pad [lsort [lmap term [get_pins u_pad_tx_*/c2p] {get_full_name $term}]] {
  if {$pad eq "u_pad_tx_clk/c2p"} continue
  lassign [[$block findITerm $pad] getAvgXY] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  for {set stage 0} {$stage < $tx_delay_stages} {incr stage} {
    insert_buffer -buffer_cell $tx_delay_cell -load_pins [get_pins $pad] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name tx_delay -net_name tx_delay_net
  }
}
foreach inst [$block getInsts] {
  if {[string match tx_delay* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement
check_placement
estimate_parasitics -placement
report_slack_summary "after repair"

report_clock_skew -digits 3 > $out/reports/6_cts_skew.txt
report_cell_counts $out/reports/6_cts_cells.txt
save_stage $out/6_cts.odb
