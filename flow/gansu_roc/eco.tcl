source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
source flow/lib/routing.tcl
source flow/lib/edits.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
load_stage $out/7_4_repair.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $routed_dont_use

# Timing ECO on the repaired, routed database
# On the extracted wires of the repair stage's result (a session of its own writes the SPEF of each
# corner), the drivers that the routed wires overload are strengthened, hold is repaired once more, and
# only the changed nets are routed again. repair_timing does not run here: the new nets have no parasitics
# until they are routed, and it would judge them on wire-load estimates (EST-0027).
# drivers over 0.6 ns of slew at the slow corner on paths within 0.3 ns of failing, or over 1.5 ns on any
# path, are strengthened towards 0.3 ns, outside bins whose cells cover more than 70% (1,059 drivers of run
# r12's repaired database before that limit)
set eco_slew_limit 0.6
set eco_slew_target 0.3
set eco_slack_margin 0.3
set eco_slew_always 1.5
set eco_crowded 0.7
set eco_clock_slew 0.1875
read_corner_parasitics $out/reports/7_4_repair.spef {slow fast}
read_repair_constraints
report_slack_summary "repaired and routed"

set snapshot [snapshot_design]
remove_fillers
global_route -start_incremental
# Clock pins over the typical corner's 150 ps on these wires get a leaf buffer of their own: the tree's
# leaf buffers stand up to 450 um from their registers, and at 9 pins of run x4 the routed leaf reached
# 297 ps at the typical corner (sign-off run x4r). Only the slow and fast corners are loaded here, so the
# slow corner's slew is judged against 1.25 times the limit, below the slow-to-typical ratio of the cells'
# output slews.
shorten_clock_leaves [ord::get_db_block] $eco_clock_slew [lindex $clock_buffers 0]
strengthen_drivers $eco_slew_limit $eco_slew_target $eco_slack_margin $eco_slew_always $eco_crowded
report_slack_summary "after strengthening (new nets unextracted)"
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
puts "repair_timing -hold: [expr {[clock seconds] - $start}] s"

finish_routed_edit $out $snapshot 7_5_eco
