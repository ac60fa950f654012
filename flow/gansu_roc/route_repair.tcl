source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
source flow/lib/routing.tcl
source flow/lib/edits.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
load_stage $out/7_3_route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $routed_dont_use
set block [ord::get_db_block]

# Repair on the routed wires
# Detailed routing goes round the SRAMs and congestion where the estimates of placement and global
# routing do not, so slew, load, setup and hold are repaired once more on extracted parasitics at both
# corners. Only new and resized cells move, and only the nets whose pins changed are routed again.
# the SPEF of each corner comes from extract.tcl, in a session of its own
read_corner_parasitics $out/reports/7_3_route.spef {slow fast}
read_repair_constraints
report_slack_summary "routed"

set snapshot [snapshot_design]
remove_fillers
global_route -start_incremental
# With size-1 and size-2 buffers barred, repair_design took the delay cell sg13g2_dlygate4sd3_1 as the
# smallest buffer: 30 of them in run x4, one driving 274 fF on the worst setup path (1.8 ns). Delay cells are
# barred from the electrical and setup repairs and serve the hold repair only.
set delay_cells [get_lib_cells */sg13g2_dlygate*]
if {![llength $delay_cells]} {
  error "no delay cells found"
}
set_dont_use $delay_cells
set start [clock seconds]
repair_design
puts "repair_design: [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -setup -repair_tns $repair_endpoints -max_passes $repair_passes -skip_last_gasp \
  -max_utilization $repair_utilization -max_buffer_percent $repair_buffer_percent
puts "repair_timing -setup: [expr {[clock seconds] - $start}] s"
unset_dont_use $delay_cells
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
puts "repair_timing -hold: [expr {[clock seconds] - $start}] s"

finish_routed_edit $out $snapshot 7_4_repair
