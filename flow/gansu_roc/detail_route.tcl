source flow/lib/flow.tcl
source flow/gansu_roc/setup.tcl
set out $::env(FLOW_OUT)
load_stage $out/7_2_fill.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
if {![grt::have_routes]} {
  error "7_2_fill.odb has no global route"
}

set start [clock seconds]
detailed_route -output_drc $out/reports/final_route_drc.rpt -drc_report_iter_step 4 -droute_end_iter $route_iterations \
  -verbose 1
puts "detailed_route: [expr {[clock seconds] - $start}] s"

# antenna rounds on the final wires
# The router changes layers against the global guide, so nets that passed the antenna check at global
# route fail it on the final wires (82 nets in run r10). Diodes need free sites, so the fillers come out
# while every other cell is held, and decap and fill go back in around the diodes before the router
# connects them.
set round 0
while {[check_antennas] && $round < $antenna_iterations} {
  remove_fillers
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
  check_placement
  global_connect
  set start [clock seconds]
  detailed_route -output_drc $out/reports/final_route_drc.rpt -drc_report_iter_step 4 -droute_end_iter $route_iterations \
    -verbose 1
  puts "detailed_route after antenna round $round: [expr {[clock seconds] - $start}] s"
  incr round
}
check_antennas -report_file $out/reports/final_antennas.txt
if {![design_is_routed -verbose]} {
  save_stage $out/final_unrouted.odb
  error "the design has unrouted nets, kept as final_unrouted.odb"
}

# the database and its DEF come before any extraction, which drops the router's patches
save_stage $out/final.odb
write_def $out/final.def
