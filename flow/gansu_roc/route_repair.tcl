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
set start [clock seconds]
repair_design
puts "repair_design: [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -setup -repair_tns $repair_endpoints -max_passes $repair_passes -skip_last_gasp \
  -max_utilization $repair_utilization -max_buffer_percent $repair_buffer_percent
puts "repair_timing -setup: [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
puts "repair_timing -hold: [expr {[clock seconds] - $start}] s"

finish_routed_edit $out $snapshot 7_4_repair
