source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
source flow/lib/routing.tcl
source flow/lib/edits.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
load_stage $out/7_5_eco.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $routed_dont_use

# Hold on the ECO's extracted wires
# The ECO stage repairs hold before the nets that it has just buffered are routed, and judges them on
# estimates: run x4 kept -0.133 ns of hold at the slow corner on SRAM BIST inputs that the ECO had
# strengthened (sign-off run x4r). Here every net is routed and extracted, and only hold is repaired. With
# nothing to repair, the database goes on unchanged.
read_corner_parasitics $out/reports/7_5_eco.spef {slow fast}
read_repair_constraints
report_slack_summary "after the ECO, routed"
set worst [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
puts [format "worst hold slack: %.3f ns (margin %.3f ns)" $worst $hold_margin]
if {$worst >= $hold_margin} {
  save_stage $out/final.odb
  write_def $out/final.def
} else {
  set snapshot [snapshot_design]
  remove_fillers
  global_route -start_incremental
  set start [clock seconds]
  repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
  puts "repair_timing -hold: [expr {[clock seconds] - $start}] s"
  finish_routed_edit $out $snapshot final
}
