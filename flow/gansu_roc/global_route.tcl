source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
source flow/lib/edits.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
load_stage $out/6_cts.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $layout_dont_use
estimate_parasitics -placement
read_repair_constraints

# electrical repair with scan_en free
# Under case analysis scan_en reaches every scan flop from its pad unbuffered (15,537 pins), so it is
# buffered here, ahead of routing.
set start [clock seconds]
repair_design
detailed_placement
puts "repair_design: [expr {[clock seconds] - $start}] s"

# global route
# FastRoute left over a thousand overflows in the narrow gaps between the SRAM rows after its
# congestion iterations, where CUGR left a handful in nine seconds, so CUGR routes here.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
global_route -use_cugr -allow_congestion -verbose
puts "global_route: [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_slack_summary "global route"

# electrical repair on the global route
# Placement's estimate runs straight over the SRAMs, where routes go round them: a net across the SRAM of
# stripe 2 came out of detailed routing with a slew of 8.8 ns, and 399 pins broke the slew limit at the
# slow corner (sign-off of run r10). repair_design runs again on the global-route parasitics.
# The resizer keeps the global route of the nets it changes up to date itself (its own incremental round,
# opened whenever parasitics come from the global route), so each repair runs outside any round of ours and
# only the legalization after it runs in one, as the installed flow's global-route script does. Wrapped in a
# round of ours as well, two incremental routers ripped up the same nets: a route lost its segments
# (GRT-0304), and the repair after it stopped on that net (RSZ-0074, run r21) or the router found an edge
# usage of 65535, a count taken below zero (GRT-0228, run r19).
set start [clock seconds]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
puts "repair_design on the global route: [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_slack_summary "after repair_design"

# setup repair on the global route, by sizing and pin swaps only
# On the CUGR route the resizer's own incremental round lost the segments of nets whose cells it had resized
# (GRT-0304) and then stopped on one of them (RSZ-0074, runs r21 and r22), with buffering and cloning on. On
# the global route of run x1 the worst misses were a size-1 gate driving 0.179 pF round an SRAM in the
# builders (1.27 ns), which a larger gate mends without new nets.
set start [clock seconds]
repair_timing -setup -setup_margin 0 -repair_tns $repair_endpoints -max_passes $repair_passes -skip_last_gasp \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_utilization $repair_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental
puts "repair_timing -setup: [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_slack_summary "after setup repair"

# hold repair on the global route
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental
puts "repair_timing -hold: [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_slack_summary "after hold repair"

# antenna diodes
set start [clock seconds]
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement
check_antennas -report_file $out/reports/7_1_antennas.txt
puts "repair_antennas: [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_slack_summary "after antenna repair"
# the worst endpoints and paths on this route, since a saved global route read in a later session misses
# the routes to some pins (EST-0026) and times far better than the stage did
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end \
  > $out/reports/7_1_ends.txt
report_checks -path_delay max -corner slow -group_path_count 6 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $out/reports/7_1_paths.txt
report_cell_counts $out/reports/7_1_cells.txt
save_stage $out/7_1_global_route.odb
